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
  output logic        result_valid_next,
  output logic        result_column_next,
  output logic        ready           // pass 1 may start
);

  localparam int Steps = 16;
  localparam logic signed [17:0] Gain = 18'sd39797;
  localparam logic signed [19:0] Angles [Steps] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753, 20'sd10417, 20'sd5213, 20'sd2607, 20'sd1304,
    20'sd652, 20'sd326, 20'sd163, 20'sd81, 20'sd41, 20'sd20, 20'sd10, 20'sd5
  };

  // CONTROL
  // X is loaded the cycle after start, Y in the cycle that turns X into its quadrant.
  logic       begin_x;
  logic       running;
  logic       column;
  logic [3:0] step;
  logic       last;
  logic       finish;
  logic       load;

  assign last = running && (step == 4'(Steps - 1));
  assign load = begin_x || (finish && !column);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      begin_x <= 1'b0;
      running <= 1'b0;
      column <= 1'b0;
      step <= '0;
      finish <= 1'b0;
      result_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      begin_x <= start;
      finish <= last;
      result_valid <= finish;
      // Ready rises three cycles before the Y phasor is written. Pass 1 first reads Y eight
      // cycles after ready, so the early start is safe.
      ready <= running && column && (step == 4'(Steps - 3));
      if (start) begin
        column <= 1'b0;
      end else if (finish) begin
        column <= 1'b1;
      end
      if (load) begin
        running <= 1'b1;
        step <= '0;
      end else if (last) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 4'd1;
      end
    end
  end

  assign result_valid_next = finish;
  assign result_column_next = column;

  // ANGLE REDUCTION
  logic [15:0] phase_x_held;
  logic [15:0] phase_y_held;
  logic [15:0] angle;
  logic [1:0]  quadrant;
  logic [15:0] residual;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_x_held <= phase_x;
      phase_y_held <= phase_y;
    end
  end

  assign angle = -(finish ? phase_y_held : phase_x_held);
  assign quadrant = 2'((angle + 16'h2000) >> 14);
  assign residual = angle - {quadrant, 14'd0};

  // ITERATION
  // x -/+ round(y, i) is (2x + y') >> 1 with y' the shifted y, or its complement plus one,
  // so rounding needs no adder of its own. Step 0 uses y' = 2y.
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [19:0] z;
  logic        [1:0]  quadrant_held;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_sum;
  logic signed [19:0] y_sum;

  assign x_shifted = (step == 4'd0) ? 20'(x) <<< 1 : 20'(x >>> (step - 4'd1));
  assign y_shifted = (step == 4'd0) ? 20'(y) <<< 1 : 20'(y >>> (step - 4'd1));
  assign x_sum = (20'(x) <<< 1) + (z[19] ? y_shifted : ~y_shifted) + 20'sd1;
  assign y_sum = (20'(y) <<< 1) + (z[19] ? ~x_shifted : x_shifted) + 20'sd1;

  always_ff @(posedge clk) begin
    if (load) begin
      x <= Gain;
      y <= '0;
      z <= $signed({residual, 4'd0});
      quadrant_held <= quadrant;
    end else if (running) begin
      x <= 18'(x_sum >>> 1);
      y <= 18'(y_sum >>> 1);
      z <= z[19] ? z + Angles[step] : z - Angles[step];
    end
  end

  // QUADRANT
  logic signed [17:0] x_final;
  logic signed [17:0] y_final;

  always_comb begin
    case (quadrant_held)
      2'd0: begin
        x_final = x;
        y_final = y;
      end
      2'd1: begin
        x_final = -y;
        y_final = x;
      end
      2'd2: begin
        x_final = -x;
        y_final = -y;
      end
      default: begin
        x_final = y;
        y_final = -x;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result_data <= {y_final, x_final};
      result_column <= column;
    end
  end

endmodule
