// Engine complex multiplier: four real products a cycle, six stages from operands to result.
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
  input  logic [3:0]          issue_exponent,    // e + 1 of the bin before its reduction
  input  logic                issue_reduced,     // e is one less
  input  logic [5:0]          det_exponent,      // already registered, a cycle after issue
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
  output logic [1:0]          result_write_en_next,
  output logic [AddrBits-1:0] result_addr_next,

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
  tag_t       tag4;
  logic [4:0] valid;                  // per stage 0 to 4
  logic [3:0] form0;
  logic [2:0] accumulate;             // per stage 0 to 2
  logic [2:0] load;
  logic [5:0] shift1;
  logic [5:0] shift2;
  logic [5:0] shift3;

  (* keep *) logic [17:0] x_low [4];       // one copy of each multiplicand per partial product
  (* keep *) logic [17:0] x_middle [4];
  (* keep *) logic [17:0] x_high [4];
  logic [17:0] y [4];
  logic [1:0]  shift_mode;
  logic        half;
  logic [3:0]  exponent;
  logic        reduced;

  // OPERAND ROUTING
  // The factors of the four products are routed before the operand registers, to keep the
  // form decode and its fanout out of the product stage.
  logic        issue_norm;
  logic        issue_det_form;
  logic [17:0] issue_ar;
  logic [17:0] issue_ai;
  logic [17:0] issue_br;
  logic [17:0] issue_bi;

  assign issue_norm = (issue_form == FormNorm);
  assign issue_det_form = (issue_form == FormDet);
  logic [17:0] issue_x [4];

  assign issue_ar = issue_a[17:0];
  assign issue_ai = issue_a[35:18];
  assign issue_br = issue_b[17:0];
  assign issue_bi = issue_b[35:18];
  assign issue_x[0] = issue_ar;
  assign issue_x[1] = issue_ai;
  assign issue_x[2] = (issue_norm || issue_det_form) ? issue_bi : issue_ar;
  assign issue_x[3] = (issue_norm || issue_det_form) ? issue_br : issue_ai;

  // OPERAND REGISTERS
  // Each multiplicand is registered three times, once beside each of its partial products. With
  // a single register fanning out to all three, this was the slowest stage after placement.
  always_ff @(posedge clk) begin
    x_low <= issue_x;
    x_middle <= issue_x;
    x_high <= issue_x;
    y[0] <= issue_norm ? issue_ar : issue_det_form ? issue_ai : issue_br;
    y[1] <= issue_norm ? issue_ai : issue_bi;
    y[2] <= issue_bi;
    y[3] <= issue_br;
    shift_mode <= issue_shift;
    half <= issue_half;
    exponent <= issue_exponent;
    reduced <= issue_reduced;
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
      valid <= {valid[3:0], issue_valid};
    end
  end

  // STAGE 1: PARTIAL PRODUCTS
  logic signed [24:0] low [4];       // x times bits 5 to 0 of y
  logic signed [24:0] middle [4];    // bits 11 to 6
  logic signed [23:0] high [4];      // bits 17 to 12, signed
  logic        [5:0]  gram_shift;
  logic signed [6:0]  out_shift;
  logic        [5:0]  shift;

  assign gram_shift = 6'd19 - {1'b0, exponent, 1'b0} + {4'd0, reduced, 1'b0};
  assign out_shift = $signed({1'b0, det_exponent}) - 7'sd5 - $signed({2'b00, exponent, 1'b0})
                   + $signed({5'd0, reduced, 1'b0});

  always_comb begin
    case (shift_mode)
      ShiftRotate: shift = 6'd16;
      ShiftScale: shift = 6'd17;
      ShiftGram: shift = gram_shift;
      default: shift = (out_shift[6] ? 6'd0 : out_shift[5:0]) + {5'd0, half};
    endcase
  end

  // Every form is a signed sum of the four products, so one adder tree per half serves all.
  logic [1:0] weight_real [4];        // 00 unused, 01 added, 11 subtracted
  logic [1:0] weight_imag [4];
  logic [1:0] weight_real1 [4];
  logic [1:0] weight_imag1 [4];

  always_comb begin
    weight_real = '{2'b01, 2'b11, 2'b00, 2'b00};
    weight_imag = '{2'b00, 2'b00, 2'b01, 2'b01};
    case (form0)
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

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      low[k] <= $signed(x_low[k]) * $signed({1'b0, y[k][5:0]});
      middle[k] <= $signed(x_middle[k]) * $signed({1'b0, y[k][11:6]});
      high[k] <= $signed(x_high[k]) * $signed(y[k][17:12]);
    end
    weight_real1 <= weight_real;
    weight_imag1 <= weight_imag;
    accumulate[1] <= accumulate[0];
    load[1] <= load[0];
    tag1 <= tag0;
    shift1 <= shift;
  end

  // STAGE 2: CARRY-SAVE SUM OF THE PARTIAL PRODUCTS
  // A subtracted product enters as the complement of its three parts, and the three missing
  // ones per product come back in a correction term.
  function automatic logic [75:0] compress(input logic [37:0] first, input logic [37:0] second,
                                           input logic [37:0] third);
    logic [36:0] carry;
    carry = (first[36:0] & second[36:0]) | (first[36:0] & third[36:0]) | (second[36:0] & third[36:0]);
    return {carry, 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [75:0] weighted_sum(input logic signed [24:0] lows [4],
                                               input logic signed [24:0] middles [4],
                                               input logic signed [23:0] highs [4],
                                               input logic [1:0] weights [4]);
    logic [37:0] terms [13];
    logic [75:0] level [11];
    logic [3:0]  missing;

    missing = '0;
    for (int k = 0; k < 4; k++) begin
      terms[3*k] = (weights[k][0] ? 38'(lows[k]) : 38'd0) ^ {38{weights[k][1]}};
      terms[3*k+1] = (weights[k][0] ? (38'(middles[k]) << 6) : 38'd0) ^ {38{weights[k][1]}};
      terms[3*k+2] = (weights[k][0] ? (38'(highs[k]) << 12) : 38'd0) ^ {38{weights[k][1]}};
      missing = missing + (weights[k][1] ? 4'd3 : 4'd0);
    end
    terms[12] = {34'd0, missing};

    level[0] = compress(terms[0], terms[1], terms[2]);
    level[1] = compress(terms[3], terms[4], terms[5]);
    level[2] = compress(terms[6], terms[7], terms[8]);
    level[3] = compress(terms[9], terms[10], terms[11]);
    level[4] = compress(level[0][37:0], level[0][75:38], level[1][37:0]);
    level[5] = compress(level[1][75:38], level[2][37:0], level[2][75:38]);
    level[6] = compress(level[3][37:0], level[3][75:38], terms[12]);
    level[7] = compress(level[4][37:0], level[4][75:38], level[5][37:0]);
    level[8] = compress(level[5][75:38], level[6][37:0], level[6][75:38]);
    level[9] = compress(level[7][37:0], level[7][75:38], level[8][37:0]);
    level[10] = compress(level[9][37:0], level[9][75:38], level[8][75:38]);
    return level[10];
  endfunction

  logic [75:0] partial_real;          // {carry, sum}
  logic [75:0] partial_imag;

  always_ff @(posedge clk) begin
    partial_real <= weighted_sum(low, middle, high, weight_real1);
    partial_imag <= weighted_sum(low, middle, high, weight_imag1);
    accumulate[2] <= accumulate[1];
    load[2] <= load[1];
    tag2 <= tag1;
    shift2 <= shift1;
  end

  // STAGE 3: ACCUMULATE AND NOISE LOAD
  logic signed [37:0] total_real;
  logic signed [37:0] total_imag;
  logic        [37:0] load_term;
  logic        [75:0] merged_real;
  logic        [75:0] merged_imag;
  logic        [75:0] loaded_real;
  logic        [75:0] loaded_imag;

  assign load_term = load[2] ? {14'd0, noise_load, 8'd0} : '0;
  assign merged_real = compress(partial_real[37:0], partial_real[75:38], accumulate[2] ? total_real : '0);
  assign merged_imag = compress(partial_imag[37:0], partial_imag[75:38], accumulate[2] ? total_imag : '0);
  assign loaded_real = compress(merged_real[37:0], merged_real[75:38], load_term);
  assign loaded_imag = compress(merged_imag[37:0], merged_imag[75:38], load_term);

  always_ff @(posedge clk) begin
    total_real <= loaded_real[37:0] + loaded_real[75:38];
    total_imag <= loaded_imag[37:0] + loaded_imag[75:38];
    tag3 <= tag2;
    shift3 <= shift2;
  end

  assign det_valid = valid[3] && tag3.det;
  assign det_value = total_real;
  assign det_addr = tag3.write_addr;

  // STAGE 4: SHIFT
  // Shifting twice the value and halving after the increment rounds half up at every
  // shift, zero included.
  logic signed [39:0] shifted_real;
  logic signed [39:0] shifted_imag;

  always_ff @(posedge clk) begin
    shifted_real <= (40'(total_real) <<< 1) >>> shift3;
    shifted_imag <= (40'(total_imag) <<< 1) >>> shift3;
    tag4 <= tag3;
  end

  // STAGE 5: ROUND AND SATURATE
  // The shifted value is twice the floored quotient plus the rounding bit, so the rounded result
  // is the quotient plus that bit. Only the low 18 bits are incremented: the range test reads
  // the quotient itself, where the one value that the increment carries out of range is the
  // largest in range with the rounding bit set. On the negative side that carry lands exactly on
  // the saturation value, so it needs no case of its own.
  function automatic logic [17:0] narrow(input logic signed [39:0] shifted_value, input logic coef);
    logic [38:0] quotient;
    logic        round_bit;
    logic [17:0] rounded;
    logic        negative;
    logic        in_range;
    logic        at_top;

    quotient = shifted_value[39:1];
    round_bit = shifted_value[0];
    rounded = quotient[17:0] + {17'd0, round_bit};
    negative = quotient[38];
    if (coef) begin
      in_range = (quotient[38:15] == {24{negative}});
      at_top = !negative && (quotient[14:0] == '1) && round_bit;
      return (in_range && !at_top) ? rounded : {{3{negative}}, {15{!negative}}};
    end
    in_range = (quotient[38:17] == {22{negative}});
    at_top = !negative && (quotient[16:0] == '1) && round_bit;
    return (in_range && !at_top) ? rounded : {negative, {17{!negative}}};
  endfunction

  assign result_write_en_next = valid[4] && !tag4.det && !tag4.coef ? tag4.write_en : 2'b00;
  assign result_addr_next = tag4.write_addr;

  always_ff @(posedge clk) begin
    result_data <= {narrow(shifted_imag, tag4.coef), narrow(shifted_real, tag4.coef)};
    result_addr <= tag4.write_addr;
    result_field <= tag4.field;
    result_bin <= tag4.bin;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_write_en <= '0;
      result_coef <= 1'b0;
    end else begin
      result_write_en <= result_write_en_next;
      result_coef <= valid[4] && tag4.coef;
    end
  end

endmodule
