// Coefficient banks A and B, the bank switch and the coefficient register.
module leq_bfly_coef #(
  parameter int FftLatency = leq_pkg::FftLatency
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         core_rst,
  input  logic         adv,
  input  logic [7:0]   frame_cycle,
  input  logic [3:0]   frame_window,
  input  logic         coef_write_en,
  input  logic [5:0]   coef_write_bin,
  input  logic [127:0] coef_write_data,
  input  logic         eng_done,
  output logic [127:0] coef
);

  // The word for slot C step r is requested at frame cycle 127+L+r and read at 128+L+r. It sits
  // in the coefficient register from 130+L+r, next to the Booth digits of that bin's X and Y.
  localparam logic [7:0] ReadRequest = 8'(2 * leq_pkg::SlotCycles + FftLatency - 1);
  localparam logic [7:0] SwitchCycle = 8'(2 * leq_pkg::SlotCycles);
  localparam logic [3:0] SwitchWindow = 4'(leq_pkg::ActivateWindow);
  localparam logic [127:0] IdentityWord = {16'd0, 16'h2000, 64'd0, 16'd0, 16'h2000};

  // BANK SWITCH
  logic switch_pending;
  logic switch_now;
  logic bank_b_active;
  logic identity;

  assign switch_now = adv && switch_pending && frame_cycle == SwitchCycle
                      && frame_window == SwitchWindow;

  // eng_done is a wall-time pulse, so the pending flag sits on the free clock.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      switch_pending <= 1'b0;
    end else if (eng_done) begin
      switch_pending <= 1'b1;
    end else if (switch_now) begin
      switch_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      bank_b_active <= 1'b0;
      identity <= 1'b1;
    end else if (switch_now) begin
      bank_b_active <= !bank_b_active;
      identity <= 1'b0;
    end
  end

  // READ SCHEDULE
  logic [7:0] read_step;
  logic read_pending;
  logic [5:0] read_bin;
  logic read_a;
  logic read_b;

  assign read_step = frame_cycle - ReadRequest;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_step[7:6] == 2'd0;
    end
    read_bin <= {read_step[0], read_step[1], read_step[2], read_step[3], read_step[4], read_step[5]};
  end

  assign read_a = read_pending && adv && !identity && !bank_b_active;
  assign read_b = read_pending && adv && !identity && bank_b_active;

  // BANKS
  // The engine writes only the inactive bank, so its bank select also steers the address.
  logic write_a;
  logic write_b;
  // Bits 255:128 are written as zero and never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data_a;
  logic [255:0] read_data_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_a = coef_write_en && bank_b_active;
  assign write_b = coef_write_en && !bank_b_active;

  leq_sram64x256 u_bank_a (
    .clk        (clk),
    .enable     (write_a || read_a),
    .write_en   (write_a),
    .addr       (bank_b_active ? coef_write_bin : read_bin),
    .write_data ({128'd0, coef_write_data}),
    .read_data  (read_data_a)
  );

  leq_sram64x256 u_bank_b (
    .clk        (clk),
    .enable     (write_b || read_b),
    .write_en   (write_b),
    .addr       (bank_b_active ? read_bin : coef_write_bin),
    .write_data ({128'd0, coef_write_data}),
    .read_data  (read_data_b)
  );

  // COEFFICIENT REGISTER
  // Loaded every frame-time cycle, which is safe because read data holds between reads.
  always_ff @(posedge gated_clk) begin
    if (identity) begin
      coef <= IdentityWord;
    end else if (bank_b_active) begin
      coef <= read_data_b[127:0];
    end else begin
      coef <= read_data_a[127:0];
    end
  end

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

  // The setting changes only at a switch, so no switch inside the reads keeps it constant.
  window_setting_stable: assert property (
    @(posedge gated_clk) disable iff (core_rst || !checks_on)
    !(switch_now && read_pending)
  );

  engine_waits_for_switch: assert property (
    @(posedge clk) disable iff (core_rst || !checks_on)
    !(coef_write_en && switch_pending)
  );

  // A bank is written only by the engine's one write per bin, and only while it is inactive.
  bank_a_written_by_engine: assert property (
    @(posedge clk) disable iff (core_rst || !checks_on)
    !write_a || (coef_write_en && bank_b_active)
  );

  bank_b_written_by_engine: assert property (
    @(posedge clk) disable iff (core_rst || !checks_on)
    !write_b || (coef_write_en && !bank_b_active)
  );

  // The write bin moves only to the next carrier bin, to the alias of the last one or back to
  // bin 0 (0, 32, 1, 33, ... 16, 48, 49, 17, ... 63, 31).
  write_bins_in_order: assert property (
    @(posedge clk) disable iff (core_rst || !checks_on)
    coef_write_bin == $past(coef_write_bin) || coef_write_bin == $past(coef_write_bin) + 6'd1
    || coef_write_bin == ($past(coef_write_bin) ^ 6'd32)
    || coef_write_bin == ($past(coef_write_bin) ^ 6'd32) + 6'd1 || coef_write_bin == 6'd0
  );
`endif

endmodule
