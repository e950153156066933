// Engine reference angle: correlation sum, vectoring CORDIC and the loop hand-over registers.
module leq_eng_angle (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        clear,            // update start
  input  logic        accumulate,       // product holds a pass 1a product
  input  logic [35:0] product,
  input  logic        start,            // fold the sum into the CORDIC
  input  logic        first_update,
  input  logic        chain,

  output logic        smooth_bypass,    // pass 1b writes the new estimate unsmoothed
  output logic [15:0] angle_a,          // gamma - h, window a
  output logic [15:0] angle_b,          // gamma + h, window b
  output logic [15:0] loop_reference,
  output logic [15:0] loop_frequency,
  output logic        loop_freq_valid
);

  localparam int Steps = 16;
  localparam logic signed [20:0] Angles [Steps] = '{
    21'sd131072, 21'sd77376, 21'sd40884, 21'sd20753, 21'sd10417, 21'sd5213, 21'sd2607, 21'sd1304,
    21'sd652, 21'sd326, 21'sd163, 21'sd81, 21'sd41, 21'sd20, 21'sd10, 21'sd5
  };

  // CORRELATION SUM
  // The sum stays at zero in the first update after a reset, whose estimate RAM is unwritten.
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (accumulate && !first_update) begin
      sum_re <= sum_re + 26'($signed(product[17:0]));
      sum_im <= sum_im + 26'($signed(product[35:18]));
    end
  end

  // CONTROL
  // The shifters take their own copies of the step count, and the step's angle is looked up
  // a cycle ahead, to keep the count's fanout off the adders.
  logic              running;
  logic [3:0]        step;
  (* keep *) logic [3:0] shift_x;
  (* keep *) logic [3:0] shift_y;
  logic signed [20:0] atan;
  logic              finish;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
      step <= '0;
      finish <= 1'b0;
    end else begin
      finish <= running && (step == 4'(Steps - 1));
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        running <= (step != 4'(Steps - 1));
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift_x <= '0;
      shift_y <= '0;
      atan <= Angles[0];
    end else if (running) begin
      shift_x <= shift_x + 4'd1;
      shift_y <= shift_y + 4'd1;
      atan <= Angles[step + 4'd1];
    end
  end

  // FOLD AND ITERATION
  // A negative real part is turned by half a turn first. The sum is scaled by 4 for two
  // guard bits. x + r(y, i) is the top of {x, 1} + (2y >>> i), and x - r(y, i) the top of
  // {x, 1} + ~(2y >>> i), so the rounding shares the adder. The sign of y is registered
  // once more for each adder, to keep its fanout small.
  logic signed [28:0] x;
  logic signed [28:0] y;
  logic signed [20:0] z;
  logic signed [28:0] x_next;
  logic signed [28:0] y_next;
  (* keep *) logic    negative_x;
  (* keep *) logic    negative_y;
  (* keep *) logic    negative_z;
  logic signed [29:0] x_shifted;
  logic signed [29:0] y_shifted;
  logic        [29:0] x_sum;
  logic        [29:0] y_sum;

  assign x_shifted = $signed({x, 1'b0}) >>> shift_x;
  assign y_shifted = $signed({y, 1'b0}) >>> shift_y;
  assign x_sum = {x, 1'b1} + (negative_x ? ~y_shifted : y_shifted);
  assign y_sum = {y, 1'b1} + (negative_y ? x_shifted : ~x_shifted);

  always_comb begin
    if (start) begin
      x_next = sum_re[25] ? -(29'(sum_re) <<< 2) : 29'(sum_re) <<< 2;
      y_next = sum_re[25] ? -(29'(sum_im) <<< 2) : 29'(sum_im) <<< 2;
    end else begin
      x_next = x_sum[29:1];
      y_next = y_sum[29:1];
    end
  end

  always_ff @(posedge clk) begin
    if (start || running) begin
      x <= x_next;
      y <= y_next;
      negative_x <= y_next[28];
      negative_y <= y_next[28];
      negative_z <= y_next[28];
    end
    if (start) begin
      z <= sum_re[25] ? 21'sd524288 : 21'sd0;
    end else if (running) begin
      z <= negative_z ? z - atan : z + atan;
    end
  end

  // REFERENCE AND FREQUENCY
  // The reference register is both gamma_prev and the hand-over reference. A final x below
  // 1024 starts a new frame at this pair with gamma = 0, and so does the first update after a
  // reset, whose sum is zero. x is never negative. A failed check right after another one (or
  // after a reset) means the stored estimate held no signal and the loops ran on empty
  // symbols, so the hand-over restarts them from a frequency of zero.
  logic [15:0] z_rounded;
  logic        reference_valid;
  logic        passed_before;    // the previous update passed its check
  logic [15:0] gamma;
  logic [15:0] advance;
  logic        loads_alpha;
  logic [15:0] alpha;
  logic        alpha_known;

  assign z_rounded = 16'((z + 21'sd8) >>> 4);
  assign reference_valid = |x[27:10];
  assign gamma = reference_valid ? z_rounded : 16'd0;
  assign advance = gamma - loop_reference;
  assign loads_alpha = reference_valid && chain;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      loop_reference <= '0;
      alpha <= '0;
      alpha_known <= 1'b0;
      smooth_bypass <= 1'b1;
      loop_frequency <= '0;
      loop_freq_valid <= 1'b0;
      passed_before <= 1'b0;
    end else if (finish) begin
      loop_reference <= gamma;
      passed_before <= reference_valid;
      if (loads_alpha) begin
        alpha <= advance;
      end
      alpha_known <= alpha_known || loads_alpha;
      smooth_bypass <= !(reference_valid && alpha_known);
      loop_frequency <= loads_alpha ? advance : 16'd0;
      loop_freq_valid <= loads_alpha || !(reference_valid || passed_before);
    end
  end

  // WINDOW ANGLES
  // h is r(alpha, 4), which reaches 2048, so the rounding takes a seventeenth bit.
  logic [16:0] alpha_rounded;
  logic [15:0] half;

  assign alpha_rounded = 17'($signed(alpha)) + 17'd8;
  assign half = 16'($signed(alpha_rounded) >>> 4);
  assign angle_a = loop_reference - half;
  assign angle_b = loop_reference + half;

endmodule
