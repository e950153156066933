// Iterative vectoring CORDIC for one polarization, one micro-rotation per frame-time cycle.
module leq_dmp_cordic (
  input  logic               clk,
  input  logic               load,
  input  logic [11:0]        shift_select,
  input  logic [15:0]        step_angle,
  input  logic signed [13:0] sample_i,
  input  logic signed [13:0] sample_q,
  output logic [17:0]        magnitude,
  output logic [15:0]        angle
);

  logic signed [18:0] x;
  logic signed [18:0] y;
  logic [15:0]        z;

  // SHIFTED OPERANDS
  // The shift arrives one-hot from a flop, so the shifter is a single AND-OR level. The
  // bit below each shift is added as a carry, so every shifted term rounds half up.
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic               x_round;
  logic               y_round;

  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    x_round = 1'b0;
    y_round = 1'b0;
    for (int k = 0; k < 12; k++) begin
      if (shift_select[k]) begin
        x_shifted = x_shifted | (x >>> k);
        y_shifted = y_shifted | (y >>> k);
      end
    end
    for (int k = 1; k < 12; k++) begin
      x_round = x_round | (shift_select[k] && x[k - 1]);
      y_round = y_round | (shift_select[k] && y[k - 1]);
    end
  end

  // MICRO-ROTATION
  logic               clockwise;
  logic signed [18:0] x_next;
  logic signed [18:0] y_next;
  logic [15:0]        z_next;

  assign clockwise = !y[18];
  assign x_next = x + (clockwise ? y_shifted : ~y_shifted) + 19'(clockwise ? y_round : !y_round);
  assign y_next = y + (clockwise ? ~x_shifted : x_shifted) + 19'(clockwise ? !x_round : x_round);
  assign z_next = z + (clockwise ? step_angle : ~step_angle) + 16'(!clockwise);

  always_ff @(posedge clk) begin
    if (load) begin
      x <= {{3{sample_i[13]}}, sample_i, 2'b0};
      y <= {{3{sample_q[13]}}, sample_q, 2'b0};
      z <= '0;
    end else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // The vector ends on the positive I axis, so x is the scaled magnitude and never negative.
  assign magnitude = x[17:0];
  assign angle = z;

endmodule
