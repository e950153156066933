// Four-state reset run of the gate netlist with idle inputs.
`timescale 1ns/1ps
module reset_tb;

  // CLOCKS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  always #5 ring_clk = ~ring_clk;

  // IDLE INPUTS
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         smp_valid = 1'b0;
  reg  [39:0] smp_data = 40'd0;
  reg         smp_pilot = 1'b0;
  reg         ring_sdi = 1'b0;
  reg         ring_shift = 1'b0;
  reg         ring_update = 1'b0;
  reg         ring_capture = 1'b0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'd0;

  wire        llr_valid;
  wire [49:0] llr_data;
  wire        ring_sdo;
  wire [15:0] scan_out;

  lichen_eq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_pilot    (smp_pilot),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // WATCHES
  // Each output is watched from the first edge of its own clock after its reset is released.
  reg     core_watch = 1'b0;
  reg     ring_watch = 1'b0;
  integer faults = 0;
  integer core_cycles = 0;
  integer ring_cycles = 0;

  task check_core;
    begin
      if (^{llr_valid, llr_data} === 1'bx) begin
        faults = faults + 1;
        if (faults <= 10) $display("unknown at %0t ps: llr_valid %b, llr_data %b", $time, llr_valid, llr_data);
      end
    end
  endtask

  task check_ring;
    begin
      if (ring_sdo !== 1'b0 && ring_sdo !== 1'b1) begin
        faults = faults + 1;
        if (faults <= 10) $display("unknown at %0t ps: ring_sdo %b", $time, ring_sdo);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      core_watch <= 1'b1;
      core_cycles = core_cycles + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_watch <= 1'b1;
      ring_cycles = ring_cycles + 1;
    end
  end

  always @(negedge clk) if (core_watch) check_core;
  always @(llr_valid or llr_data) if (core_watch) #0 check_core;
  always @(negedge ring_clk) if (ring_watch) check_ring;
  always @(ring_sdo) if (ring_watch) #0 check_ring;

  // SEQUENCE
  // Both resets are held for the minimum low time of the interface, 40 ns, which spans 44 clk
  // and 4 ring_clk edges. The plusargs reset_ns and cycles change it and the idle run after it.
  real    reset_ns;
  integer cycles;
  integer unknown_scan;
  integer index;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 40.0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    #(reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %0t ps", $time);

    repeat (cycles) @(posedge clk);
    #0.2;

    // scan_out follows the last flop of each chain, which need not be reset, and carries nothing
    // in functional operation, so it is only counted.
    unknown_scan = 0;
    for (index = 0; index < 16; index = index + 1) begin
      if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) unknown_scan = unknown_scan + 1;
    end
    $display("core cycles watched %0d, ring cycles watched %0d", core_cycles, ring_cycles);
    $display("last values: llr_valid %b, llr_data %h, ring_sdo %b", llr_valid, llr_data, ring_sdo);
    $display("scan_out bits unknown in functional mode (not judged): %0d", unknown_scan);
    if (core_cycles == 0 || ring_cycles == 0) begin
      $display("RESET SIM FAIL: a clock did not run after reset");
    end else if (faults > 0) begin
      $display("RESET SIM FAIL: %0d unknown control or data output samples", faults);
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
