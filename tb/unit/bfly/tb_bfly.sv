// Unit testbench of leq_bfly against vectors from the Python model.
module tb_bfly #(
  parameter int FftLatency = leq_pkg::FftLatency
);

  localparam int MaxCycles = 65536;

  logic         clk;
  logic         core_rst;
  logic         adv;
  logic [7:0]   frame_cycle;
  logic [3:0]   frame_window;
  logic [27:0]  fft_out_data;
  logic [5:0]   fft_out_index;
  logic [7:0]   fft_out_tag;
  logic [27:0]  bin_sample;
  logic         pilot_write_en;
  logic [6:0]   pilot_write_addr;
  logic [63:0]  pilot_write_data;
  logic [63:0]  pilot_write_mask;
  logic         coef_write_en;
  logic [5:0]   coef_write_bin;
  logic [127:0] coef_write_data;
  logic         eng_done;

  leq_bfly #(
    .FftLatency (FftLatency)
  ) u_dut (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (1'b0),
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

  bind leq_bfly bfly_field_check u_field_check (
    .clk         (clk),
    .core_rst    (core_rst),
    .write_en    (bin_write_en),
    .write_addr  (bin_write_addr),
    .write_y     (bin_write_mask[28]),
    .read_en     (bin_read_en),
    .read_addr   (read_word),
    .read_slot_d (read_slot_d)
  );

  // VECTORS
  logic [191:0] stimulus [MaxCycles];
  logic [67:0]  expected [MaxCycles];
  logic [31:0]  meta [1];

  int cycles;
  int errors;
  int bin_checks;
  int pilot_checks;

  task automatic check(input int cycle);
    logic [67:0] want;
    logic [63:0] mask;

    want = expected[cycle];
    if (want[0]) begin
      bin_checks++;
      if (bin_sample !== want[28:1]) begin
        errors++;
        if (errors < 20) $display("cycle %0d: bin_sample %h, expected %h", cycle, bin_sample, want[28:1]);
      end
    end

    if (want[29]) begin
      if (pilot_write_en !== want[30]) begin
        errors++;
        if (errors < 20) $display("cycle %0d: pilot_write_en %b, expected %b", cycle, pilot_write_en, want[30]);
      end else if (want[30]) begin
        pilot_checks++;
        mask = want[38] ? {8'd0, {28{1'b1}}, 28'd0} : {36'd0, {28{1'b1}}};
        if (pilot_write_addr !== want[37:31] || pilot_write_mask !== mask
            || (pilot_write_data & mask) !== (want[38] ? {8'd0, want[66:39], 28'd0} : {36'd0, want[66:39]})) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: pilot write %h %h %h, expected address %h field %b value %h", cycle,
                     pilot_write_addr, pilot_write_data, pilot_write_mask, want[37:31], want[38], want[66:39]);
          end
        end
      end
    end
  endtask

  // RUN
  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=<folder>");
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycles = int'(meta[0]);
    errors = 0;
    bin_checks = 0;
    pilot_checks = 0;

    clk = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      {coef_write_data, eng_done, coef_write_bin, coef_write_en, fft_out_tag, fft_out_index, fft_out_data,
       frame_window, frame_cycle, adv, core_rst} = stimulus[i];
      #1;
      check(i);
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end

    $display("%0d cycles, %0d bin samples and %0d pilot writes checked, %0d errors",
             cycles, bin_checks, pilot_checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
