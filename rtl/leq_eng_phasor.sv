// Engine phasor generator: iterative rotation CORDIC giving exp(-j angle) for both polarizations.
module leq_eng_phasor (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        start,
  input  logic [15:0] phase_x,
  input  logic [15:0] phase_y,

  output logic        result_valid,
  output logic        result_column,  // 0 for X, 1 for Y
  output logic [35:0] result_data,
  output logic        done
);

  localparam int Steps = 16;
  localparam logic signed [17:0] Gain = 18'sd39797;
  localparam logic signed [19:0] Angles [Steps] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753, 20'sd10417, 20'sd5213, 20'sd2607, 20'sd1304,
    20'sd652, 20'sd326, 20'sd163, 20'sd81, 20'sd41, 20'sd20, 20'sd10, 20'sd5
  };

  // CONTROL
  logic       running;
  logic       column;
  logic [3:0] step;
  logic       last;

  assign last = running && (step == 4'(Steps - 1));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
      column <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      result_valid <= last;
      done <= last && column;
      if (start) begin
        running <= 1'b1;
        column <= 1'b0;
        step <= '0;
      end else if (last) begin
        running <= !column;
        column <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 4'd1;
      end
    end
  end

  // ANGLE REDUCTION
  logic [15:0]        phase_y_held;
  logic [15:0]        angle;
  logic [1:0]         quadrant;
  logic [15:0]        residual;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_y_held <= phase_y;
    end
  end

  assign angle = -(start ? phase_x : phase_y_held);
  assign quadrant = 2'((angle + 16'h2000) >> 14);
  assign residual = angle - {quadrant, 14'd0};

  // ITERATION
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [19:0] z;
  logic        [1:0]  quadrant_held;
  logic signed [17:0] x_step;
  logic signed [17:0] y_step;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;

  // round half up on every shift
  assign x_step = (step == 4'd0) ? x : 18'(((x >>> (step - 4'd1)) + 18'sd1) >>> 1);
  assign y_step = (step == 4'd0) ? y : 18'(((y >>> (step - 4'd1)) + 18'sd1) >>> 1);
  assign x_next = z[19] ? x + y_step : x - y_step;
  assign y_next = z[19] ? y - x_step : y + x_step;

  always_ff @(posedge clk) begin
    if (start || last) begin
      x <= Gain;
      y <= '0;
      z <= $signed({residual, 4'd0});
      quadrant_held <= quadrant;
    end else if (running) begin
      x <= x_next;
      y <= y_next;
      z <= z[19] ? z + Angles[step] : z - Angles[step];
    end
  end

  // QUADRANT
  logic signed [17:0] x_final;
  logic signed [17:0] y_final;

  always_comb begin
    case (quadrant_held)
      2'd0: begin
        x_final = x_next;
        y_final = y_next;
      end
      2'd1: begin
        x_final = -y_next;
        y_final = x_next;
      end
      2'd2: begin
        x_final = -x_next;
        y_final = -y_next;
      end
      default: begin
        x_final = y_next;
        y_final = -x_next;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (last) begin
      result_data <= {y_final, x_final};
      result_column <= column;
    end
  end

endmodule
