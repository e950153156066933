// Lichen-EQ top level: control, register ring and the four datapath units.
module lichen_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [39:0] smp_data,
  input  logic        smp_pilot,
  output logic        llr_valid,
  output logic [49:0] llr_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,     // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import leq_pkg::*;

  // FRAME SCHEDULE
  logic          core_rst;
  logic          adv;
  logic [7:0]    frame_cycle;
  logic [3:0]    frame_window;
  cfg_t          cfg;

  // TRANSFORM
  logic [27:0]   ring_sample;
  logic [27:0]   bin_sample;
  logic [7:0]    fft_tag;
  logic [27:0]   fft_out_data;
  logic [5:0]    fft_out_index;
  logic [7:0]    fft_out_tag;
  logic          out_read_en;
  logic [5:0]    out_read_addr;
  logic [63:0]   out_read_data;

  // ENGINE
  logic          pilot_write_en;
  logic [6:0]    pilot_write_addr;
  logic [63:0]   pilot_write_data;
  logic [63:0]   pilot_write_mask;
  logic          coef_write_en;
  logic [5:0]    coef_write_bin;
  logic [127:0]  coef_write_data;
  logic          eng_start;
  logic          eng_chain;
  logic          eng_pass1_busy;
  logic          eng_done;
  logic [12:0]   eng_cycles;
  logic [15:0]   loop_reference;
  logic [15:0]   loop_frequency;
  logic          loop_freq_valid;

  // DEMAP
  logic          dmp_start;
  logic [3:0]    dmp_window;
  logic [15:0]   dmp_mask;
  logic          dmp_switch;

  // RING CROSSINGS
  cfg_t          cfg_bus;
  logic          cfg_toggle;
  logic          core_ready;
  status_t       status_bus;
  logic          status_toggle;

  assign scan_out = '0;

  // CONTROL
  leq_ctl u_ctl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_pilot      (smp_pilot),
    .core_rst       (core_rst),
    .adv            (adv),
    .frame_cycle    (frame_cycle),
    .frame_window   (frame_window),
    .ring_sample    (ring_sample),
    .fft_tag        (fft_tag),
    .eng_start      (eng_start),
    .eng_chain      (eng_chain),
    .eng_pass1_busy (eng_pass1_busy),
    .eng_done       (eng_done),
    .eng_cycles     (eng_cycles),
    .dmp_start      (dmp_start),
    .dmp_window     (dmp_window),
    .dmp_mask       (dmp_mask),
    .dmp_switch     (dmp_switch),
    .cfg            (cfg),
    .cfg_bus        (cfg_bus),
    .cfg_toggle     (cfg_toggle),
    .core_ready     (core_ready),
    .status_bus     (status_bus),
    .status_toggle  (status_toggle)
  );

  // REGISTER RING
  leq_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_sdi      (ring_sdi),
    .ring_sdo      (ring_sdo),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .core_ready    (core_ready),
    .cfg_bus       (cfg_bus),
    .cfg_toggle    (cfg_toggle),
    .status_bus    (status_bus),
    .status_toggle (status_toggle)
  );

  // TRANSFORM
  leq_fft u_fft (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .adv           (adv),
    .frame_cycle   (frame_cycle),
    .ring_sample   (ring_sample),
    .bin_sample    (bin_sample),
    .fft_tag       (fft_tag),
    .fft_out_data  (fft_out_data),
    .fft_out_index (fft_out_index),
    .fft_out_tag   (fft_out_tag),
    .out_read_en   (out_read_en),
    .out_read_addr (out_read_addr),
    .out_read_data (out_read_data)
  );

  // BUTTERFLY
  leq_bfly u_bfly (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .adv              (adv),
    .frame_cycle      (frame_cycle),
    .frame_window     (frame_window),
    .fft_out_data     (fft_out_data),
    .fft_out_index    (fft_out_index),
    .fft_out_tag      (fft_out_tag),
    .bin_sample       (bin_sample),
    .pilot_write_en   (pilot_write_en),
    .pilot_write_addr (pilot_write_addr),
    .pilot_write_data (pilot_write_data),
    .pilot_write_mask (pilot_write_mask),
    .coef_write_en    (coef_write_en),
    .coef_write_bin   (coef_write_bin),
    .coef_write_data  (coef_write_data),
    .eng_done         (eng_done)
  );

  // MATRIX ENGINE
  leq_eng #(
    .NumRegs (NumRegs)
  ) u_eng (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .eng_start        (eng_start),
    .eng_chain        (eng_chain),
    .pilot_write_en   (pilot_write_en),
    .pilot_write_addr (pilot_write_addr),
    .pilot_write_data (pilot_write_data),
    .pilot_write_mask (pilot_write_mask),
    .coef_write_en    (coef_write_en),
    .coef_write_bin   (coef_write_bin),
    .coef_write_data  (coef_write_data),
    .eng_pass1_busy   (eng_pass1_busy),
    .eng_done         (eng_done),
    .eng_cycles       (eng_cycles),
    .loop_reference   (loop_reference),
    .loop_frequency   (loop_frequency),
    .loop_freq_valid  (loop_freq_valid)
  );

  // PHASE AND DEMAP
  leq_dmp u_dmp (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .adv             (adv),
    .cfg             (cfg),
    .dmp_start       (dmp_start),
    .dmp_window      (dmp_window),
    .dmp_mask        (dmp_mask),
    .dmp_switch      (dmp_switch),
    .loop_reference  (loop_reference),
    .loop_frequency  (loop_frequency),
    .loop_freq_valid (loop_freq_valid),
    .out_read_en     (out_read_en),
    .out_read_addr   (out_read_addr),
    .out_read_data   (out_read_data),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data)
  );

  // ASSERTIONS
  // An update started from an accepted pair must be complete before slot C of window 12
  // enters the FFT, where the butterfly switches banks. update_open feeds only the checks
  // and is removed with them in synthesis.
  logic update_open;
  logic bank_switch;

  assign bank_switch = adv & (frame_window == 4'(ActivateWindow)) & (frame_cycle == 8'd128);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      update_open <= 1'b0;
    end else if (eng_start) begin
      update_open <= 1'b1;
    end else if (eng_done) begin
      update_open <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // A simulation may start from random register values, so every check waits until a core
  // reset has acted.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || core_rst;
    checks_on <= reset_seen;
  end

  always_ff @(posedge clk) begin
    if (checks_on && ~core_rst) begin
      assert (~(update_open & bank_switch));
      assert (~(update_open & eng_start));
      assert (~(eng_done & ~update_open));
    end
  end
`endif

endmodule
