// Butterfly: the per-bin 2x2 complex matrix between the forward and inverse passes.
module leq_bfly #(
  parameter int FftLatency = leq_pkg::FftLatency
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         adv,
  input  logic [7:0]   frame_cycle,
  input  logic [3:0]   frame_window,
  input  logic [27:0]  fft_out_data,
  input  logic [5:0]   fft_out_index,
  input  logic [7:0]   fft_out_tag,
  output logic [27:0]  bin_sample,
  output logic         pilot_write_en,
  output logic [6:0]   pilot_write_addr,
  output logic [63:0]  pilot_write_data,
  output logic [63:0]  pilot_write_mask,
  input  logic         coef_write_en,
  input  logic [5:0]   coef_write_bin,
  input  logic [127:0] coef_write_data,
  input  logic         eng_done
);

  // The inverse read of step p is requested at frame cycle 61+p (slot B) or 189+p (slot D),
  // issued one cycle later, and lands in bin_sample at 64+p or 192+p.
  localparam logic [7:0] ReadRequest = 8'(leq_pkg::SlotCycles - 3);

  // The slot D read at 190+r also fetches X of the bin whose Y leaves the FFT at 128+L+r.
  // Its Booth digits must meet those of Y at 130+L+r.
  localparam int DelayStages = FftLatency - 62;

  // CLOCK GATE
  logic gated_clk;

  leq_icg u_icg (
    .clk       (clk),
    .enable    (adv | core_rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // FFT OUTPUT CAPTURE
  logic        in_write_x;      // slot A: X into the bin RAM
  logic        in_butterfly;    // slot C: Y into the multipliers
  logic        in_pilot;
  logic        in_pass_y;
  logic        in_window_odd;
  logic        in_window_b;
  logic [5:0]  in_index;
  logic [27:0] in_data;
  logic [5:0]  in_step;         // FFT output order of the captured bin
  logic [5:0]  in_word;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      in_write_x <= 1'b0;
      in_butterfly <= 1'b0;
      in_pilot <= 1'b0;
    end else begin
      in_write_x <= fft_out_tag[7] && fft_out_tag[1:0] == 2'd0;
      in_butterfly <= fft_out_tag[7] && fft_out_tag[1:0] == 2'd2;
      in_pilot <= fft_out_tag[7] && fft_out_tag[6] && !fft_out_tag[0];
    end
    in_pass_y <= fft_out_tag[1];
    in_window_odd <= fft_out_tag[2];
    in_window_b <= fft_out_tag[5:2] != 4'd0;
    in_index <= fft_out_index;
    in_data <= fft_out_data;
  end

  // Even windows keep bin k in word k, odd windows in word bitrev(k).
  assign in_step = {in_index[0], in_index[1], in_index[2], in_index[3], in_index[4], in_index[5]};
  assign in_word = in_window_odd ? in_step : in_index;

  // PILOT RAM WRITE
  assign pilot_write_en = in_pilot && adv;
  assign pilot_write_addr = {in_window_b, in_index};
  assign pilot_write_data = {8'd0, in_data, in_data};
  assign pilot_write_mask = {8'd0, {28{in_pass_y}}, {28{!in_pass_y}}};

  // INVERSE READ SCHEDULE
  logic [7:0]  read_step;
  logic [5:0]  read_reversed;
  logic        read_pending;
  logic        read_slot_d;
  logic [5:0]  read_word;
  logic        sample_slot_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bin_read_data;    // bits 63:56 are unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_step = frame_cycle - ReadRequest;
  assign read_reversed = {read_step[0], read_step[1], read_step[2], read_step[3], read_step[4], read_step[5]};

  // The window read is n-1, so an even frame_window reads an odd window's map.
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= !read_step[6];
    end
    read_slot_d <= read_step[7];
    read_word <= frame_window[0] ? read_step[5:0] : read_reversed;
    sample_slot_d <= read_slot_d;
  end

  // Loaded every frame-time cycle, which is safe because read data holds between reads.
  always_ff @(posedge gated_clk) begin
    bin_sample <= sample_slot_d ? bin_read_data[55:28] : bin_read_data[27:0];
  end

  // X DELAY LINE
  logic [27:0] x_delay [DelayStages];

  always_ff @(posedge gated_clk) begin
    x_delay[0] <= bin_read_data[27:0];
    for (int i = 1; i < DelayStages; i++) begin
      x_delay[i] <= x_delay[i - 1];
    end
  end

  // BOOTH DIGITS
  logic [3:0][20:0] booth_next;
  logic [3:0][20:0] booth;        // X I, X Q, Y I, Y Q

  leq_bfly_booth u_booth_xi (.value(x_delay[DelayStages - 1][13:0]), .digits(booth_next[0]));
  leq_bfly_booth u_booth_xq (.value(x_delay[DelayStages - 1][27:14]), .digits(booth_next[1]));
  leq_bfly_booth u_booth_yi (.value(in_data[13:0]), .digits(booth_next[2]));
  leq_bfly_booth u_booth_yq (.value(in_data[27:14]), .digits(booth_next[3]));

  always_ff @(posedge gated_clk) begin
    booth <= booth_next;
  end

  // COEFFICIENTS
  logic [127:0] coef;

  leq_bfly_coef #(
    .FftLatency (FftLatency)
  ) u_coef (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .core_rst        (core_rst),
    .adv             (adv),
    .frame_cycle     (frame_cycle),
    .frame_window    (frame_window),
    .coef_write_en   (coef_write_en),
    .coef_write_bin  (coef_write_bin),
    .coef_write_data (coef_write_data),
    .eng_done        (eng_done),
    .coef            (coef)
  );

  // MULTIPLIERS
  // X' = W11 X + W12 Y and Y' = W21 X + W22 Y, one instance per real output.
  logic [83:0] real_digits;
  logic [83:0] imag_digits;
  logic [27:0] x_result;
  logic [27:0] y_result;

  assign real_digits = booth;
  assign imag_digits = {booth[2], booth[3], booth[0], booth[1]};

  leq_bfly_dot #(.Subtract(4'b1010)) u_x_real (
    .clk    (gated_clk),
    .digits (real_digits),
    .coef   (coef[63:0]),
    .result (x_result[13:0])
  );

  leq_bfly_dot u_x_imag (
    .clk    (gated_clk),
    .digits (imag_digits),
    .coef   (coef[63:0]),
    .result (x_result[27:14])
  );

  leq_bfly_dot #(.Subtract(4'b1010)) u_y_real (
    .clk    (gated_clk),
    .digits (real_digits),
    .coef   (coef[127:64]),
    .result (y_result[13:0])
  );

  leq_bfly_dot u_y_imag (
    .clk    (gated_clk),
    .digits (imag_digits),
    .coef   (coef[127:64]),
    .result (y_result[27:14])
  );

  // Word address and valid follow the digit, product, carry-save and result stages.
  logic [3:0] result_valid;
  logic [5:0] result_word [4];

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      result_valid <= 4'd0;
    end else begin
      result_valid <= {result_valid[2:0], in_butterfly};
    end
    result_word[0] <= in_word;
    for (int i = 1; i < 4; i++) begin
      result_word[i] <= result_word[i - 1];
    end
  end

  // BIN RAM
  logic        bin_write;
  logic        bin_write_en;
  logic [5:0]  bin_write_addr;
  logic [63:0] bin_write_data;
  logic [63:0] bin_write_mask;
  logic        bin_read_en;

  assign bin_write = result_valid[3];
  assign bin_write_en = (in_write_x || bin_write) && adv;
  assign bin_write_addr = bin_write ? result_word[3] : in_word;
  assign bin_write_data = {8'd0, y_result, bin_write ? x_result : in_data};
  assign bin_write_mask = {8'd0, {28{bin_write}}, {28{1'b1}}};
  assign bin_read_en = read_pending && adv;

  leq_rf64x64 u_bin_ram (
    .clk        (clk),
    .write_en   (bin_write_en),
    .write_addr (bin_write_addr),
    .write_data (bin_write_data),
    .write_mask (bin_write_mask),
    .read_en    (bin_read_en),
    .read_addr  (read_word),
    .read_data  (bin_read_data)
  );

  // ASSERTIONS
`ifndef SYNTHESIS
  // A simulation may start from random register values, so every check waits until a core
  // reset has acted.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || core_rst;
    checks_on <= reset_seen;
  end

  // Reads follow frame_cycle while writes follow the tags, so the margins hold only if every
  // forward output arrives in the cycle the schedule gives it.
  slot_a_on_schedule: assert property (
    @(posedge gated_clk) disable iff (core_rst || !checks_on)
    !in_write_x || frame_cycle == 8'(FftLatency + 1 + int'(in_step))
  );

  slot_c_on_schedule: assert property (
    @(posedge gated_clk) disable iff (core_rst || !checks_on)
    !in_butterfly || frame_cycle == 8'(2 * leq_pkg::SlotCycles + FftLatency + 1 + int'(in_step))
  );

  one_write_per_cycle: assert property (
    @(posedge gated_clk) disable iff (core_rst || !checks_on)
    !(in_write_x && bin_write)
  );

  // The bin RAM is read only for the inverse reads of slots B and D (issued at 62+p, 190+p).
  bin_reads_in_slots_b_d: assert property (
    @(posedge clk) disable iff (core_rst || !checks_on)
    !bin_read_en || (adv && 8'(frame_cycle - ReadRequest - 8'd1) < 8'd64)
    || (adv && 8'(frame_cycle - ReadRequest - 8'd129) < 8'd64)
  );
`endif

endmodule
