// Engine reciprocal: normalized determinant, seed table and one Newton step, five stages.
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
  output logic [AddrBits-1:0] result_addr
);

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

  logic [4:0]          valid;
  logic [AddrBits-1:0] addr [5];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], det_valid};
    end
  end

  always_ff @(posedge clk) begin
    addr[0] <= det_addr;
    for (int s = 1; s < 5; s++) begin
      addr[s] <= addr[s-1];
    end
  end

  // STAGE 1: CLAMP AND LEADING ONE
  logic [36:0] clamped;
  logic [5:0]  leading;
  logic [36:0] magnitude1;
  logic [5:0]  exponent1;

  assign clamped = ($signed(det_value) < 38'sd1) ? 37'd1 : det_value[36:0];

  always_comb begin
    leading = '0;
    for (int i = 0; i < 37; i++) begin
      if (clamped[i]) begin
        leading = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    magnitude1 <= clamped;
    exponent1 <= leading;
  end

  // STAGE 2: MANTISSA
  logic [36:0] normalized;
  logic [18:0] rounded;
  logic [17:0] mantissa2;
  logic [5:0]  exponent2;

  assign normalized = magnitude1 << (6'd36 - exponent1);
  assign rounded = 19'(normalized[36:18]) + 19'd1;

  always_ff @(posedge clk) begin
    mantissa2 <= (rounded[18:1] == 18'd0) ? 18'h3FFFF : rounded[18:1];
    exponent2 <= exponent1;
  end

  // STAGE 3: SEED AND FIRST PRODUCT
  logic [9:0]  seed3;
  logic [27:0] product3;
  logic [5:0]  exponent3;

  always_ff @(posedge clk) begin
    seed3 <= Seeds[mantissa2[16:10]];
    product3 <= 28'(mantissa2 * Seeds[mantissa2[16:10]]);
    exponent3 <= exponent2;
  end

  // STAGE 4: ERROR AND CORRECTION PRODUCT
  logic signed [28:0] error;
  logic signed [11:0] error_rounded;
  logic signed [21:0] correction4;
  logic        [9:0]  seed4;
  logic        [5:0]  exponent4;

  assign error = 29'sd134217728 - $signed({1'b0, product3});
  assign error_rounded = 12'((error + 29'sd256) >>> 9);

  always_ff @(posedge clk) begin
    correction4 <= $signed({1'b0, seed3}) * error_rounded;
    seed4 <= seed3;
    exponent4 <= exponent3;
  end

  // STAGE 5: MANTISSA OF THE RECIPROCAL
  logic signed [17:0] sum;

  assign sum = $signed({1'b0, seed4, 7'd0}) + 18'(($signed(correction4) + 22'sd1024) >>> 11);

  always_ff @(posedge clk) begin
    result_data <= {12'd0, exponent4, sum[17] ? 18'h1FFFF : sum};
  end

  assign result_valid = valid[4];
  assign result_addr = addr[4];

endmodule
