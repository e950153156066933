// Matrix engine: channel estimate from each pilot pair and its noise-loaded inverse per bin.
module leq_eng #(
  parameter int NumRegs = leq_pkg::NumRegs
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  leq_pkg::cfg_t        cfg,

  input  logic                 eng_start,
  input  logic                 eng_chain,

  input  logic                 pilot_write_en,
  input  logic [6:0]           pilot_write_addr,
  input  logic [63:0]          pilot_write_data,
  input  logic [63:0]          pilot_write_mask,

  output logic                 coef_write_en,
  output logic [5:0]           coef_write_bin,
  output logic [127:0]         coef_write_data,

  output logic                 eng_pass1_busy,
  output logic                 eng_done,
  output logic [12:0]          eng_cycles,

  output logic [15:0]          loop_reference,
  output logic [15:0]          loop_frequency,
  output logic                 loop_freq_valid
);

  localparam int AddrBits = $clog2(NumRegs);

  initial begin
    assert (NumRegs >= 12 && NumRegs <= 24);
  end

  // CLOCK GATE
  logic running;
  logic gated_clk;

  leq_icg u_icg (
    .clk       (clk),
    .enable    (running || eng_start || eng_done || core_rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SEQUENCER
  logic                begin_update;
  logic                last_write;
  logic [15:0]         noise_load;
  logic [2:0]          smooth_shift;
  logic                chain;
  logic                first_update;
  logic                smooth_bypass;
  logic                correlation_add;
  logic                angle_start;
  logic                phasor_start;
  logic                pilot_read_en;
  logic [6:0]          pilot_read_addr;
  logic                pilot_capture_a;
  logic                pilot_capture_pair;
  logic [5:0]          sign_bin;
  logic                sign_load;
  logic                sign_load_late;
  logic [1:0]          pilot_select;
  logic                rotation_hold;
  logic [1:0]          hold_select;
  logic [1:0]          removal_select;
  logic                estimate_enable;
  logic                estimate_write;
  logic [5:0]          estimate_addr;
  logic [1:0]          estimate_field_a;
  logic [1:0]          estimate_field_b;
  logic [AddrBits-1:0] read_addr_next [4];
  logic [35:0]         read_data [4];
  logic                mul_valid;
  logic [3:0]          mul_form;
  logic [1:0]          mul_source_a;
  logic                mul_source_b;
  logic                mul_accumulate;
  logic                mul_load;
  logic [1:0]          mul_shift;
  logic                mul_half;
  logic                mul_det;
  logic [1:0]          mul_write_en;
  logic [AddrBits-1:0] mul_write_addr;
  logic                mul_coef;
  logic [1:0]          mul_field;
  logic [5:0]          mul_bin;
  logic                add_valid;
  logic [AddrBits-1:0] add_addr;

  leq_eng_seq #(
    .NumRegs  (NumRegs),
    .AddrBits (AddrBits)
  ) u_seq (
    .clk                (gated_clk),
    .core_rst           (core_rst),
    .eng_start          (eng_start),
    .eng_chain          (eng_chain),
    .cfg_noise_load     (cfg.noise_load),
    .cfg_smooth_shift   (cfg.smooth_shift),
    .last_write         (last_write),
    .eng_done           (eng_done),
    .begin_update       (begin_update),
    .running            (running),
    .pass1_busy         (eng_pass1_busy),
    .noise_load         (noise_load),
    .smooth_shift       (smooth_shift),
    .chain              (chain),
    .first_update       (first_update),
    .correlation_add    (correlation_add),
    .angle_start        (angle_start),
    .phasor_start       (phasor_start),
    .pilot_read_en      (pilot_read_en),
    .pilot_read_addr    (pilot_read_addr),
    .pilot_capture_a    (pilot_capture_a),
    .pilot_capture_pair (pilot_capture_pair),
    .sign_bin           (sign_bin),
    .sign_load          (sign_load),
    .sign_load_late     (sign_load_late),
    .pilot_select       (pilot_select),
    .rotation_hold      (rotation_hold),
    .hold_select        (hold_select),
    .removal_select     (removal_select),
    .estimate_enable    (estimate_enable),
    .estimate_write     (estimate_write),
    .estimate_addr      (estimate_addr),
    .estimate_field_a   (estimate_field_a),
    .estimate_field_b   (estimate_field_b),
    .read_addr_next     (read_addr_next),
    .mul_valid          (mul_valid),
    .mul_form           (mul_form),
    .mul_source_a       (mul_source_a),
    .mul_source_b       (mul_source_b),
    .mul_accumulate     (mul_accumulate),
    .mul_load           (mul_load),
    .mul_shift          (mul_shift),
    .mul_half           (mul_half),
    .mul_det            (mul_det),
    .mul_write_en       (mul_write_en),
    .mul_write_addr     (mul_write_addr),
    .mul_coef           (mul_coef),
    .mul_field          (mul_field),
    .mul_bin            (mul_bin),
    .add_valid          (add_valid),
    .add_addr           (add_addr)
  );

  // PILOT RAM
  logic [63:0] pilot_read_data;

  leq_rf128x64 u_pilot_ram (
    .clk        (clk),
    .write_en   (pilot_write_en),
    .write_addr (pilot_write_addr),
    .write_data (pilot_write_data),
    .write_mask (pilot_write_mask),
    .read_en    (pilot_read_en),
    .read_addr  (pilot_read_addr),
    .read_data  (pilot_read_data)
  );

  logic [35:0] pilot_estimate;
  logic [35:0] pilot_word;
  logic [35:0] pilot_removal;
  logic [35:0] result_data;

  leq_eng_pilot u_pilot (
    .clk            (gated_clk),
    .read_data      (pilot_read_data),
    .capture_a      (pilot_capture_a),
    .capture_pair   (pilot_capture_pair),
    .sign_bin       (sign_bin),
    .sign_load      (sign_load),
    .sign_load_late (sign_load_late),
    .select         (pilot_select),
    .estimate       (pilot_estimate),
    .word_select    (estimate_field_a),
    .word           (pilot_word),
    .hold           (rotation_hold),
    .hold_select    (hold_select),
    .rotated        (result_data),
    .removal_select (removal_select),
    .removal        (pilot_removal)
  );

  // ESTIMATE RAM
  logic [255:0] estimate_read_data;
  logic [255:0] estimate_write_data;
  logic [35:0]  estimate_a;
  logic [35:0]  estimate_b;

  leq_sram64x256 u_estimate_ram (
    .clk        (clk),
    .enable     (estimate_enable),
    .write_en   (estimate_write),
    .addr       (estimate_addr),
    .write_data (estimate_write_data),
    .read_data  (estimate_read_data)
  );

  assign estimate_a = estimate_read_data[36*estimate_field_a +: 36];
  assign estimate_b = estimate_read_data[36*estimate_field_b +: 36];

  // NORMALIZING EXPONENT
  // The estimate word and the spread of its parts are registered on their way to the RAM,
  // and e + 1 = min(leading zeros of the spread, noise limit) and the reduction by the Gram
  // bound below are formed behind the register.
  function automatic logic [4:0] bit_length(input logic [16:0] value);
    logic [16:0] seen;
    logic [16:0] first;
    logic [4:0]  length;

    seen = value;
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      seen = seen | (seen >> distance);
    end
    first = seen & ~(seen >> 1);
    length = '0;
    for (int i = 0; i < 17; i++) begin
      length = length | (first[i] ? 5'(i + 1) : 5'd0);
    end
    return length;
  endfunction

  logic [16:0]  spread;
  logic [16:0]  spread_held;
  logic [143:0] estimate_word;
  logic [4:0]   noise_length;
  logic [3:0]   noise_limit;      // e_max + 1
  logic [4:0]   spread_length;
  logic [4:0]   leading_zeros;
  logic [3:0]   exponent_code;
  logic         spread_limited;   // the largest part sets e
  logic [7:0]   part_high;        // bit L - 1 of each part's magnitude
  logic [4:0]   column_bound [2];
  logic [15:0]  load_bound;       // n 2^(2e - 9), rounded down
  logic [17:0]  column_total [2];
  logic         exponent_reduced;

  always_comb begin
    spread = '0;
    for (int p = 0; p < 4; p++) begin
      for (int h = 0; h < 2; h++) begin
        logic [17:0] part;
        part = read_data[p][18*h +: 18];
        spread = spread | (part[16:0] ^ {17{part[17]}});
      end
    end
  end

  assign noise_length = bit_length({1'b0, noise_load});

  always_ff @(posedge gated_clk) begin
    spread_held <= spread;
    estimate_word <= {read_data[3], read_data[2], read_data[1], read_data[0]};
    noise_limit <= (noise_length <= 5'd9) ? 4'd9 : 4'((5'd27 - noise_length) >> 1);
  end

  assign spread_length = bit_length(spread_held);
  assign leading_zeros = 5'd17 - spread_length;
  assign spread_limited = (leading_zeros <= {1'b0, noise_limit});
  assign exponent_code = spread_limited ? leading_zeros[3:0] : noise_limit;

  // GRAM BOUND
  // A bin whose largest part sets e can reach 2^17 in a Gram diagonal when both entries of a
  // column are large. Each magnitude lies below 2^L, or below 2^(L - 1) when that bit is
  // clear, so 8192 S bounds a column's power in Gram units, S being the sum over its four
  // parts of 4 or 1. L is at least 8 whenever the largest part sets e.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [17:0] part;
      logic [16:0] magnitude;
      part = estimate_word[18*p +: 18];
      magnitude = part[16:0] ^ {17{part[17]}};
      part_high[p] = magnitude[spread_length - 5'd1];
    end
  end

  // H11 and H21 form the first column, H12 and H22 the second
  assign column_bound[0] = 5'd4 + 5'd3 * (5'(part_high[0]) + 5'(part_high[1]) + 5'(part_high[4]) + 5'(part_high[5]));
  assign column_bound[1] = 5'd4 + 5'd3 * (5'(part_high[2]) + 5'(part_high[3]) + 5'(part_high[6]) + 5'(part_high[7]));
  assign load_bound = 16'((27'(noise_load) << {leading_zeros, 1'b0}) >> 11);
  assign column_total[0] = {column_bound[0], 13'd0} + 18'(load_bound);
  assign column_total[1] = {column_bound[1], 13'd0} + 18'(load_bound);
  assign exponent_reduced = spread_limited && (column_total[0] >= 18'h1ffff || column_total[1] >= 18'h1ffff);

  assign estimate_write_data = {107'd0, exponent_reduced, exponent_code, estimate_word};

  // REGISTER FILE
  logic [1:0]          write1_en;
  logic [AddrBits-1:0] write1_addr;
  logic [35:0]         write1_data;
  logic [1:0]          write1_en_next;
  logic [AddrBits-1:0] write1_addr_next;
  logic [1:0]          result_write_en;
  logic [AddrBits-1:0] result_addr;
  logic [1:0]          result_write_en_next;
  logic [AddrBits-1:0] result_addr_next;

  leq_eng_regfile #(
    .NumRegs  (NumRegs),
    .AddrBits (AddrBits)
  ) u_regfile (
    .clk              (gated_clk),
    .write0_en        (result_write_en),
    .write0_addr      (result_addr),
    .write0_data      (result_data),
    .write1_en        (write1_en),
    .write1_addr      (write1_addr),
    .write1_data      (write1_data),
    .write0_en_next   (result_write_en_next),
    .write0_addr_next (result_addr_next),
    .write1_en_next   (write1_en_next),
    .write1_addr_next (write1_addr_next),
    .read_addr_next   (read_addr_next),
    .read_data        (read_data)
  );

  // MULTIPLIER
  logic [35:0]         operand_a;
  logic [35:0]         operand_b;
  logic                result_coef;
  logic [1:0]          result_field;
  logic [5:0]          result_bin;
  logic                det_valid;
  logic [37:0]         det_value;
  logic [AddrBits-1:0] det_addr;

  always_comb begin
    case (mul_source_a)
      2'd1: operand_a = pilot_estimate;
      2'd2: operand_a = estimate_a;
      2'd3: operand_a = pilot_word;
      default: operand_a = read_data[0];
    endcase
  end

  assign operand_b = mul_source_b ? estimate_b : read_data[1];

  // The determinant exponent is bits 23:18 of read port 1, which the estimate word register
  // already holds, so the multiplier takes it from there instead of a second register.
  leq_eng_cmul #(
    .AddrBits (AddrBits)
  ) u_cmul (
    .clk                  (gated_clk),
    .core_rst             (core_rst),
    .issue_valid          (mul_valid),
    .issue_form           (mul_form),
    .issue_a              (operand_a),
    .issue_b              (operand_b),
    .issue_accumulate     (mul_accumulate),
    .issue_load           (mul_load),
    .issue_shift          (mul_shift),
    .issue_half           (mul_half),
    .issue_exponent       (estimate_read_data[147:144]),
    .issue_reduced        (estimate_read_data[148]),
    .det_exponent         (estimate_word[59:54]),
    .issue_det            (mul_det),
    .issue_write_en       (mul_write_en),
    .issue_write_addr     (mul_write_addr),
    .issue_coef           (mul_coef),
    .issue_field          (mul_field),
    .issue_bin            (mul_bin),
    .noise_load           (noise_load),
    .result_data          (result_data),
    .result_write_en      (result_write_en),
    .result_addr          (result_addr),
    .result_coef          (result_coef),
    .result_field         (result_field),
    .result_bin           (result_bin),
    .result_write_en_next (result_write_en_next),
    .result_addr_next     (result_addr_next),
    .det_valid            (det_valid),
    .det_value            (det_value),
    .det_addr             (det_addr)
  );

  // RECIPROCAL
  logic                reciprocal_valid;
  logic [35:0]         reciprocal_data;
  logic [AddrBits-1:0] reciprocal_addr;
  logic                reciprocal_valid_next;
  logic [AddrBits-1:0] reciprocal_addr_next;

  leq_eng_recip #(
    .AddrBits (AddrBits)
  ) u_recip (
    .clk               (gated_clk),
    .core_rst          (core_rst),
    .det_valid         (det_valid),
    .det_value         (det_value),
    .det_addr          (det_addr),
    .result_valid      (reciprocal_valid),
    .result_data       (reciprocal_data),
    .result_addr       (reciprocal_addr),
    .result_valid_next (reciprocal_valid_next),
    .result_addr_next  (reciprocal_addr_next)
  );

  // SMOOTHING ADDER
  logic                smooth_valid;
  logic [35:0]         smooth_data;
  logic [AddrBits-1:0] smooth_addr;
  logic                smooth_valid_next;
  logic [AddrBits-1:0] smooth_addr_next;

  leq_eng_cadd #(
    .AddrBits (AddrBits)
  ) u_cadd (
    .clk               (gated_clk),
    .core_rst          (core_rst),
    .issue_valid       (add_valid),
    .issue_new         (pilot_removal),
    .issue_old         (smooth_bypass ? 36'd0 : estimate_b),
    .issue_shift       (smooth_bypass ? 3'd0 : smooth_shift),
    .issue_addr        (add_addr),
    .result_valid      (smooth_valid),
    .result_data       (smooth_data),
    .result_addr       (smooth_addr),
    .result_valid_next (smooth_valid_next),
    .result_addr_next  (smooth_addr_next)
  );

  // REFERENCE ANGLE
  logic [15:0] angle_a;
  logic [15:0] angle_b;

  leq_eng_angle u_angle (
    .clk             (gated_clk),
    .core_rst        (core_rst),
    .clear           (begin_update),
    .accumulate      (correlation_add),
    .product         (result_data),
    .start           (angle_start),
    .first_update    (first_update),
    .chain           (chain),
    .smooth_bypass   (smooth_bypass),
    .angle_a         (angle_a),
    .angle_b         (angle_b),
    .loop_reference  (loop_reference),
    .loop_frequency  (loop_frequency),
    .loop_freq_valid (loop_freq_valid)
  );

  // PHASORS
  logic        phasor_valid;
  logic        phasor_window;
  logic [35:0] phasor_data;
  logic        phasor_valid_next;
  logic        phasor_window_next;

  leq_eng_phasor u_phasor (
    .clk                (gated_clk),
    .core_rst           (core_rst),
    .start              (phasor_start),
    .angle_a            (angle_a),
    .angle_b            (angle_b),
    .result_valid       (phasor_valid),
    .result_window      (phasor_window),
    .result_data        (phasor_data),
    .result_valid_next  (phasor_valid_next),
    .result_window_next (phasor_window_next)
  );

  // SECOND WRITE PORT
  // The adder, the reciprocal and the phasors never write in the same cycle.
  always_comb begin
    write1_en = 2'b00;
    write1_addr = smooth_addr;
    write1_data = smooth_data;
    if (smooth_valid) begin
      write1_en = 2'b11;
    end
    if (reciprocal_valid) begin
      write1_en = 2'b11;
      write1_addr = reciprocal_addr;
      write1_data = reciprocal_data;
    end
    if (phasor_valid) begin
      write1_en = 2'b11;
      write1_addr = AddrBits'(phasor_window);
      write1_data = phasor_data;
    end
  end

  always_comb begin
    write1_en_next = {2{smooth_valid_next || reciprocal_valid_next || phasor_valid_next}};
    write1_addr_next = smooth_addr_next;
    if (reciprocal_valid_next) begin
      write1_addr_next = reciprocal_addr_next;
    end
    if (phasor_valid_next) begin
      write1_addr_next = AddrBits'(phasor_window_next);
    end
  end

  // COEFFICIENT WRITE
  // Every carrier bin but 16 and 48 is written again at bin ^ 32 in the next cycle.
  logic word_ready;
  logic copy_pending;

  assign word_ready = result_coef && (result_field == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (result_coef) begin
      // One explicit slice a field: Yosys reads the indexed part-select write as field 0 alone.
      case (result_field)
        2'd0: coef_write_data[31:0] <= {result_data[33:18], result_data[15:0]};
        2'd1: coef_write_data[63:32] <= {result_data[33:18], result_data[15:0]};
        2'd2: coef_write_data[95:64] <= {result_data[33:18], result_data[15:0]};
        default: coef_write_data[127:96] <= {result_data[33:18], result_data[15:0]};
      endcase
    end
    if (word_ready) begin
      coef_write_bin <= result_bin;
    end else if (copy_pending) begin
      coef_write_bin <= coef_write_bin ^ 6'd32;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      coef_write_en <= 1'b0;
      copy_pending <= 1'b0;
      eng_done <= 1'b0;
    end else begin
      coef_write_en <= word_ready || copy_pending;
      copy_pending <= word_ready && (result_bin[4:0] != 5'd16);
      eng_done <= last_write;
    end
  end

  assign last_write = coef_write_en && (coef_write_bin == 6'd31);

  // UPDATE LENGTH
  logic        counting;
  logic [12:0] count;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      counting <= 1'b0;
      count <= '0;
      eng_cycles <= '0;
    end else begin
      if (begin_update) begin
        counting <= 1'b1;
        count <= '0;
      end else if (counting && count != 13'h1FFF) begin
        count <= count + 13'd1;
      end
      if (last_write) begin
        counting <= 1'b0;
        eng_cycles <= count;
      end
    end
  end

endmodule
