// Engine reciprocal: normalized determinant, seed table and one Newton step, seven stages.
module leq_eng_recip #(
  parameter int AddrBits = 4
) (
  input  logic                clk,
  input  logic                core_rst,

  input  logic                det_valid,
  input  logic [37:0]         det_value,
  input  logic [AddrBits-1:0] det_addr,

  output logic                result_valid,
  output logic [35:0]         result_data,    // {exponent k, mantissa q}
  output logic [AddrBits-1:0] result_addr,
  output logic                result_valid_next,
  output logic [AddrBits-1:0] result_addr_next
);

  localparam int Stages = 7;

  // SEED TABLE
  typedef logic [9:0] seed_table_t [128];

  function automatic seed_table_t seed_table();
    seed_table_t table_values;
    for (int i = 0; i < 128; i++) begin
      int middle;
      middle = (1 << 17) + (i << 10) + (1 << 9);
      table_values[i] = 10'(((1 << 28) + middle) / (2 * middle));
    end
    return table_values;
  endfunction

  localparam seed_table_t Seeds = seed_table();

  logic [Stages-1:0]   valid;
  logic [AddrBits-1:0] addr [Stages];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[Stages-2:0], det_valid};
    end
  end

  always_ff @(posedge clk) begin
    addr[0] <= det_addr;
    for (int s = 1; s < Stages; s++) begin
      addr[s] <= addr[s-1];
    end
  end

  // STAGE 1: CLAMP AND LEADING ONE
  // Prefix OR from the top, then the one-hot leading bit encoded, all in log depth.
  function automatic logic [5:0] leading_one(input logic [36:0] value);
    logic [36:0] seen;
    logic [36:0] first;
    logic [5:0]  position;

    seen = value;
    for (int distance = 1; distance < 37; distance = distance * 2) begin
      seen = seen | (seen >> distance);
    end
    first = seen & ~(seen >> 1);
    position = '0;
    for (int i = 0; i < 37; i++) begin
      position = position | (first[i] ? 6'(i) : 6'd0);
    end
    return position;
  endfunction

  logic        clamp;
  logic [36:0] magnitude1;
  logic [5:0]  exponent1;

  assign clamp = det_value[37] || (det_value == '0);

  always_ff @(posedge clk) begin
    magnitude1 <= clamp ? 37'd1 : det_value[36:0];
    exponent1 <= clamp ? 6'd0 : leading_one(det_value[36:0]);
  end

  // STAGE 2: NORMALIZING SHIFT
  logic [36:0] normalized;
  logic [18:0] top2;
  logic [5:0]  exponent2;

  assign normalized = magnitude1 << (6'd36 - exponent1);

  always_ff @(posedge clk) begin
    top2 <= normalized[36:18];
    exponent2 <= exponent1;
  end

  // STAGE 3: ROUNDED MANTISSA AND SEED
  logic [18:0] rounded;
  logic [17:0] mantissa;
  logic [17:0] mantissa3;
  logic [9:0]  seed3;
  logic [5:0]  exponent3;

  assign rounded = top2 + 19'd1;
  assign mantissa = (rounded[18:1] == 18'd0) ? 18'h3FFFF : rounded[18:1];

  always_ff @(posedge clk) begin
    mantissa3 <= mantissa;
    seed3 <= Seeds[mantissa[16:10]];
    exponent3 <= exponent2;
  end

  // STAGE 4: FIRST PRODUCT
  logic [27:0] product4;
  logic [9:0]  seed4;
  logic [5:0]  exponent4;

  always_ff @(posedge clk) begin
    product4 <= 28'(mantissa3 * seed3);
    seed4 <= seed3;
    exponent4 <= exponent3;
  end

  // STAGE 5: ROUNDED ERROR
  // 2^27 - m y and the rounding constant 2^8 in one subtraction from 2^27 + 2^8
  logic signed [28:0] error;
  logic signed [11:0] error5;
  logic        [9:0]  seed5;
  logic        [5:0]  exponent5;

  assign error = 29'sd134217984 - $signed({1'b0, product4});

  always_ff @(posedge clk) begin
    error5 <= 12'(error >>> 9);
    seed5 <= seed4;
    exponent5 <= exponent4;
  end

  // STAGE 6: CORRECTION PRODUCT
  logic signed [21:0] correction6;
  logic        [9:0]  seed6;
  logic        [5:0]  exponent6;

  always_ff @(posedge clk) begin
    correction6 <= $signed({1'b0, seed5}) * error5;
    seed6 <= seed5;
    exponent6 <= exponent5;
  end

  // STAGE 7: MANTISSA OF THE RECIPROCAL
  // 128 y + narrow(y t, 11) as one sum, since 128 y is a multiple of the rounding step
  logic [17:0] sum;

  assign sum = 18'(($signed({2'b00, seed6, 18'd0}) + 30'(correction6) + 30'sd1024) >>> 11);

  always_ff @(posedge clk) begin
    result_data <= {12'd0, exponent6, sum[17] ? 18'h1FFFF : sum};
  end

  assign result_valid = valid[Stages-1];
  assign result_addr = addr[Stages-1];
  assign result_valid_next = valid[Stages-2];
  assign result_addr_next = addr[Stages-2];

endmodule
