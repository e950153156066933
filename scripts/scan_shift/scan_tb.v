// Scan shift through all sixteen chains of the gate netlist.
`timescale 1ns/1ps
module scan_tb;

  localparam CHAINS = 16;
  localparam EXTRA = 128;         // bits judged after each chain's fill
  localparam LIMIT = 8192;        // longest run the pattern store holds

  // SHIFT CLOCKS
  // Chain 15 shifts on ring_clk and the others on clk, both at 100 MHz.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // PORTS
  // The resets are held inactive. The scan flops have no reset pin, and a reset reaches the
  // registers only through its synchronizer, whose stages shift like any other in scan.
  reg                rst_n = 1'b1;
  reg                ring_rst_n = 1'b1;
  reg                scan_en = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;
  wire               llr_valid;
  wire [49:0]        llr_data;
  wire               ring_sdo;

  lichen_eq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (1'b0),
    .smp_data     (40'd0),
    .smp_pilot    (1'b0),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (1'b0),
    .ring_sdo     (ring_sdo),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN LENGTHS
  reg [8*512-1:0] lengths_file;
  reg [15:0]      length [0:CHAINS-1];
  integer         longest;
  integer         total;
  integer         chain;

  // PATTERN
  // One 32-bit Galois LFSR for each chain, each from its own seed.
  reg [LIMIT-1:0] pattern [0:CHAINS-1];
  reg [LIMIT-1:0] seen [0:CHAINS-1];
  reg [31:0]      lfsr;
  integer         cycle;

  // COMPARISON
  integer errors [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer failed;
  integer offset;
  integer found;
  integer flip;
  integer match;
  reg     polarity;
  reg     expected;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, length);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^length[chain] === 1'bx || length[chain] == 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    total = longest + EXTRA;
    if (total > LIMIT) begin
      $display("SCAN SHIFT FAIL: chains of %0d exceed the pattern store", longest);
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (cycle = 0; cycle < LIMIT; cycle = cycle + 1) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      end
      seen[chain] = {LIMIT{1'bx}};
    end

    // SHIFT
    // Before rising edge j the output is sampled and the next bit applied, so sample j holds
    // the bit applied before edge j - length.
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      @(negedge clk);
      #2;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // CHECK
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      polarity = length[chain] % 2;
      errors[chain] = 0;
      unknown[chain] = 0;
      for (cycle = length[chain]; cycle < total; cycle = cycle + 1) begin
        expected = pattern[chain][cycle - length[chain]] ^ polarity;
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) begin
          unknown[chain] = unknown[chain] + 1;
        end else if (seen[chain][cycle] !== expected) begin
          errors[chain] = errors[chain] + 1;
        end
      end
      if (errors[chain] == 0 && unknown[chain] == 0) begin
        $display("chain %2d: %0d flops, %0s, %0d bits matched", chain, length[chain],
                 polarity ? "inverted" : "true", total - length[chain]);
      end else begin
        failed = failed + 1;
        found = 0;
        for (offset = 1; offset < total - 32 && !found; offset = offset + 1) begin
          for (flip = 0; flip < 2 && !found; flip = flip + 1) begin
            match = 0;
            for (cycle = offset; cycle < total; cycle = cycle + 1) begin
              if (seen[chain][cycle] === (pattern[chain][cycle - offset] ^ flip[0])) match = match + 1;
            end
            if (match == total - offset) begin
              found = offset;
              polarity = flip[0];
            end
          end
        end
        if (found) begin
          $display("chain %2d: %0d flops expected, %0d unknown and %0d wrong bits; the pattern comes out %0s after %0d",
                   chain, length[chain], unknown[chain], errors[chain], polarity ? "inverted" : "true", found);
        end else begin
          $display("chain %2d: %0d flops expected, %0d unknown and %0d wrong bits; the pattern does not come out",
                   chain, length[chain], unknown[chain], errors[chain]);
        end
      end
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, total);
    end
    $finish;
  end

endmodule
