// Engine complex multiplier: four real products a cycle, five stages from operands to result.
module leq_eng_cmul #(
  parameter int AddrBits = 4
) (
  input  logic                clk,
  input  logic                core_rst,

  // ISSUE
  input  logic                issue_valid,
  input  logic [3:0]          issue_form,
  input  logic [35:0]         issue_a,
  input  logic [35:0]         issue_b,
  input  logic                issue_accumulate,
  input  logic                issue_load,
  input  logic [1:0]          issue_shift,
  input  logic                issue_half,
  input  logic [3:0]          issue_exponent,    // e + 1 of the bin
  input  logic [5:0]          issue_det_exponent,
  input  logic                issue_det,
  input  logic [1:0]          issue_write_en,
  input  logic [AddrBits-1:0] issue_write_addr,
  input  logic                issue_coef,
  input  logic [1:0]          issue_field,
  input  logic [5:0]          issue_bin,
  input  logic [15:0]         noise_load,

  // RESULT
  output logic [35:0]         result_data,
  output logic [1:0]          result_write_en,
  output logic [AddrBits-1:0] result_addr,
  output logic                result_coef,
  output logic [1:0]          result_field,
  output logic [5:0]          result_bin,

  // DETERMINANT
  output logic                det_valid,
  output logic [37:0]         det_value,
  output logic [AddrBits-1:0] det_addr
);

  // FORMS (0 is the plain product)
  localparam logic [3:0] FormMulConj = 4'd1;
  localparam logic [3:0] FormNegMulConj = 4'd2;
  localparam logic [3:0] FormNegConjConj = 4'd3;
  localparam logic [3:0] FormScale = 4'd4;
  localparam logic [3:0] FormImagConj = 4'd5;
  localparam logic [3:0] FormRealConj = 4'd6;
  localparam logic [3:0] FormNorm = 4'd7;
  localparam logic [3:0] FormDet = 4'd8;

  localparam logic [1:0] ShiftRotate = 2'd0;
  localparam logic [1:0] ShiftScale = 2'd1;
  localparam logic [1:0] ShiftGram = 2'd2;

  // destination carried along the pipeline
  typedef struct packed {
    logic                det;
    logic [1:0]          write_en;
    logic [AddrBits-1:0] write_addr;
    logic                coef;
    logic [1:0]          field;
    logic [5:0]          bin;
  } tag_t;

  tag_t       tag0;
  tag_t       tag1;
  tag_t       tag2;
  tag_t       tag3;
  logic [3:0] valid;                  // per stage 0 to 3
  logic [3:0] form0;
  logic [3:0] form1;
  logic [2:0] accumulate;             // per stage 0 to 2
  logic [2:0] load;
  logic [5:0] shift1;
  logic [5:0] shift2;
  logic [5:0] shift3;

  logic [35:0] a;
  logic [35:0] b;
  logic [1:0]  shift_mode;
  logic        half;
  logic [3:0]  exponent;
  logic [5:0]  det_exponent;

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    a <= issue_a;
    b <= issue_b;
    shift_mode <= issue_shift;
    half <= issue_half;
    exponent <= issue_exponent;
    det_exponent <= issue_det_exponent;
    form0 <= issue_form;
    accumulate[0] <= issue_accumulate;
    load[0] <= issue_load;
    tag0.det <= issue_det;
    tag0.write_en <= issue_write_en;
    tag0.write_addr <= issue_write_addr;
    tag0.coef <= issue_coef;
    tag0.field <= issue_field;
    tag0.bin <= issue_bin;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], issue_valid};
    end
  end

  // STAGE 1: ROUTING AND HALF PRODUCTS
  logic signed [17:0] ar;
  logic signed [17:0] ai;
  logic signed [17:0] br;
  logic signed [17:0] bi;
  logic signed [17:0] x [4];
  logic signed [17:0] y [4];
  logic signed [27:0] low [4];
  logic signed [26:0] high [4];
  logic        [5:0]  gram_shift;
  logic signed [6:0]  out_shift;
  logic        [5:0]  shift;

  assign ar = a[17:0];
  assign ai = a[35:18];
  assign br = b[17:0];
  assign bi = b[35:18];

  always_comb begin
    x[0] = ar;
    y[0] = br;
    x[1] = ai;
    y[1] = bi;
    x[2] = ar;
    y[2] = bi;
    x[3] = ai;
    y[3] = br;
    if (form0 == FormNorm) begin
      y[0] = ar;
      y[1] = ai;
      x[2] = bi;
      x[3] = br;
    end
    if (form0 == FormDet) begin
      y[0] = ai;
      x[2] = bi;
      x[3] = br;
    end
  end

  assign gram_shift = 6'd19 - {1'b0, exponent, 1'b0};
  assign out_shift = $signed({1'b0, det_exponent}) - 7'sd5 - $signed({2'b00, exponent, 1'b0});

  always_comb begin
    case (shift_mode)
      ShiftRotate: shift = 6'd16;
      ShiftScale: shift = 6'd17;
      ShiftGram: shift = gram_shift;
      default: shift = (out_shift[6] ? 6'd0 : out_shift[5:0]) + {5'd0, half};
    endcase
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      low[k] <= x[k] * $signed({1'b0, y[k][8:0]});
      high[k] <= x[k] * $signed(y[k][17:9]);
    end
    form1 <= form0;
    accumulate[1] <= accumulate[0];
    load[1] <= load[0];
    tag1 <= tag0;
    shift1 <= shift;
  end

  // STAGE 2: PRODUCT SUMS
  // Every form is a signed sum of the four products, so one adder tree per half serves all.
  logic [1:0]         weight_real [4];   // 00 unused, 01 added, 11 subtracted
  logic [1:0]         weight_imag [4];
  logic signed [37:0] product [4];
  logic signed [37:0] partial_real;
  logic signed [37:0] partial_imag;

  always_comb begin
    weight_real = '{2'b01, 2'b11, 2'b00, 2'b00};
    weight_imag = '{2'b00, 2'b00, 2'b01, 2'b01};
    case (form1)
      FormMulConj: begin
        weight_real = '{2'b01, 2'b01, 2'b00, 2'b00};
        weight_imag = '{2'b00, 2'b00, 2'b11, 2'b01};
      end
      FormNegMulConj: begin
        weight_real = '{2'b11, 2'b11, 2'b00, 2'b00};
        weight_imag = '{2'b00, 2'b00, 2'b01, 2'b11};
      end
      FormNegConjConj: begin
        weight_real = '{2'b11, 2'b01, 2'b00, 2'b00};
      end
      FormScale: begin
        weight_real = '{2'b01, 2'b00, 2'b00, 2'b00};
        weight_imag = '{2'b00, 2'b00, 2'b00, 2'b01};
      end
      FormImagConj: begin
        weight_real = '{2'b00, 2'b00, 2'b00, 2'b01};
        weight_imag = '{2'b00, 2'b11, 2'b00, 2'b00};
      end
      FormRealConj: begin
        weight_real = '{2'b01, 2'b00, 2'b00, 2'b00};
        weight_imag = '{2'b00, 2'b00, 2'b11, 2'b00};
      end
      FormNorm: begin
        // copied to both halves, so either half of the register can take it
        weight_real = '{2'b01, 2'b01, 2'b01, 2'b01};
        weight_imag = '{2'b01, 2'b01, 2'b01, 2'b01};
      end
      FormDet: begin
        weight_real = '{2'b01, 2'b00, 2'b11, 2'b11};
        weight_imag = '{2'b00, 2'b00, 2'b00, 2'b00};
      end
      default: begin
      end
    endcase
  end

  function automatic logic signed [37:0] weighted_sum(input logic signed [37:0] terms [4],
                                                      input logic [1:0] weights [4]);
    logic signed [37:0] total;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      total = total + ((weights[k][0] ? terms[k] : 38'sd0) ^ {38{weights[k][1]}}) + 38'(weights[k][1]);
    end
    return total;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = (38'(high[k]) <<< 9) + 38'(low[k]);
    end
  end

  always_ff @(posedge clk) begin
    partial_real <= weighted_sum(product, weight_real);
    partial_imag <= weighted_sum(product, weight_imag);
    accumulate[2] <= accumulate[1];
    load[2] <= load[1];
    tag2 <= tag1;
    shift2 <= shift1;
  end

  // STAGE 3: ACCUMULATE AND NOISE LOAD
  logic signed [37:0] total_real;
  logic signed [37:0] total_imag;
  logic signed [37:0] load_term;

  assign load_term = load[2] ? $signed({14'd0, noise_load, 8'd0}) : '0;

  always_ff @(posedge clk) begin
    if (accumulate[2]) begin
      total_real <= partial_real + total_real + load_term;
      total_imag <= partial_imag + total_imag + load_term;
    end else begin
      total_real <= partial_real + load_term;
      total_imag <= partial_imag + load_term;
    end
    tag3 <= tag2;
    shift3 <= shift2;
  end

  assign det_valid = valid[3] && tag3.det;
  assign det_value = total_real;
  assign det_addr = tag3.write_addr;

  // STAGE 4: ROUND, SHIFT AND SATURATE
  // Shifting twice the value and halving after the increment rounds half up at every
  // shift, zero included.
  function automatic logic [17:0] narrow(input logic signed [37:0] value, input logic [5:0] amount,
                                         input logic coef);
    logic signed [39:0] shifted;
    logic               overflow;

    shifted = (((40'(value) <<< 1) >>> amount) + 40'sd1) >>> 1;
    if (coef) begin
      overflow = (shifted[39:15] != {25{shifted[39]}});
      return overflow ? {{3{shifted[39]}}, {15{!shifted[39]}}} : shifted[17:0];
    end
    overflow = (shifted[39:17] != {23{shifted[39]}});
    return overflow ? {shifted[39], {17{!shifted[39]}}} : shifted[17:0];
  endfunction

  always_ff @(posedge clk) begin
    result_data <= {narrow(total_imag, shift3, tag3.coef),
                    narrow(total_real, shift3, tag3.coef)};
    result_addr <= tag3.write_addr;
    result_field <= tag3.field;
    result_bin <= tag3.bin;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_write_en <= '0;
      result_coef <= 1'b0;
    end else begin
      result_write_en <= valid[3] && !tag3.det && !tag3.coef ? tag3.write_en : 2'b00;
      result_coef <= valid[3] && tag3.coef;
    end
  end

endmodule
