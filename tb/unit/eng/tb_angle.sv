// Unit bench of the engine's reference angle and phasor generator against the Python model.
module tb_angle;

  parameter int Sums = 1000;

  logic        clk = 1'b0;
  logic        core_rst = 1'b1;

  always #0.5 clk = !clk;

  // REFERENCE ANGLE
  logic        clear = 1'b0;
  logic        accumulate = 1'b0;
  logic [35:0] product = '0;
  logic        start = 1'b0;
  logic        smooth_bypass;
  logic [15:0] angle_a;
  logic [15:0] angle_b;
  logic [15:0] loop_reference;
  logic [15:0] loop_frequency;
  logic        loop_freq_valid;

  leq_eng_angle u_angle (
    .clk             (clk),
    .core_rst        (core_rst),
    .clear           (clear),
    .accumulate      (accumulate),
    .product         (product),
    .start           (start),
    .first_update    (1'b0),
    .chain           (1'b1),
    .smooth_bypass   (smooth_bypass),
    .angle_a         (angle_a),
    .angle_b         (angle_b),
    .loop_reference  (loop_reference),
    .loop_frequency  (loop_frequency),
    .loop_freq_valid (loop_freq_valid)
  );

  // PHASORS
  logic        phasor_start = 1'b0;
  logic [15:0] phase_a = '0;
  logic [15:0] phase_b = '0;
  logic        phasor_valid;
  logic        phasor_window;
  logic [35:0] phasor_data;
  logic        phasor_valid_next;
  logic        phasor_window_next;

  leq_eng_phasor u_phasor (
    .clk                (clk),
    .core_rst           (core_rst),
    .start              (phasor_start),
    .angle_a            (phase_a),
    .angle_b            (phase_b),
    .result_valid       (phasor_valid),
    .result_window      (phasor_window),
    .result_data        (phasor_data),
    .result_valid_next  (phasor_valid_next),
    .result_window_next (phasor_window_next)
  );

  // VECTORS
  logic [67:0] sums [Sums];
  logic [35:0] phasors [65536];
  string       vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/angles.hex"}, sums);
    $readmemh({vectors, "/phasors.hex"}, phasors);
  end

  // PHASOR CHECK
  int errors = 0;
  int phasor_checks = 0;
  int phase_expected;

  always @(posedge clk) begin
    if (phasor_valid && !core_rst) begin
      if (phasor_data !== phasors[phase_expected + int'(phasor_window)]) begin
        if (errors < 10) begin
          $display("phasor %0d: %h, expected %h", phase_expected + int'(phasor_window), phasor_data,
                   phasors[phase_expected + int'(phasor_window)]);
        end
        errors++;
      end
      phasor_checks++;
    end
  end

  // SEQUENCE
  initial begin
    logic [15:0] previous;
    logic        passed_before;
    logic        frequency_valid;

    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    previous = '0;
    passed_before = 1'b0;

    for (int index = 0; index < Sums; index++) begin
      logic [67:0] entry;
      logic [15:0] frequency;

      entry = sums[index];
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      product = {18'(entry[37:20]), 18'(entry[17:0])};
      for (int count = 0; count < int'(entry[47:40]); count++) begin
        accumulate = 1'b1;
        @(negedge clk);
      end
      accumulate = 1'b0;
      product = {$urandom, $urandom};
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (18) @(negedge clk);
      // a failed check after a failed one hands over a valid zero
      frequency = entry[64] ? entry[63:48] - previous : 16'd0;
      frequency_valid = entry[64] || !passed_before;
      if (loop_reference != entry[63:48] || loop_freq_valid != frequency_valid || loop_frequency != frequency) begin
        if (errors < 10) begin
          $display("sum %0d: reference %0d valid %0d frequency %0d, expected %0d %0d %0d", index,
                   loop_reference, loop_freq_valid, $signed(loop_frequency), entry[63:48], frequency_valid,
                   $signed(frequency));
        end
        errors++;
      end
      previous = entry[63:48];
      passed_before = entry[64];
    end

    for (int phase = 0; phase < 65536; phase += 2) begin
      phase_expected = phase;
      phase_a = 16'(phase);
      phase_b = 16'(phase + 1);
      phasor_start = 1'b1;
      @(negedge clk);
      phasor_start = 1'b0;
      phase_a = 16'($urandom);
      phase_b = 16'($urandom);
      repeat (38) @(negedge clk);
    end

    if (phasor_checks != 65536) begin
      $display("%0d phasors checked", phasor_checks);
      errors++;
    end
    $display("angle and phasors: %s, %0d sums, %0d phasors, %0d errors", errors == 0 ? "PASS" : "FAIL", Sums,
             phasor_checks, errors);
    $finish;
  end

endmodule
