// Twiddle multiplier between the radix-2^2 butterfly pairs of the transform.
module leq_fft_multiplier #(
  parameter int CountBits = 4,    // 4 after the first pair, 2 after the second
  parameter int Start = 53        // frame cycle in which x holds point 0 of the slot A block
) (
  input  logic        clk,
  input  logic [7:0]  frame_cycle,
  input  logic [27:0] x,
  output logic [27:0] y
);

  // TWIDDLE
  // The exponent is count times the bit-reversed column, scaled to W64. The position
  // register runs one point ahead, so the twiddle register lines up with x.
  localparam int Scale = 4 - CountBits;

  logic [7:0]  position_next;
  logic [7:0]  position;
  logic [3:0]  count;
  logic [1:0]  column;
  logic [5:0]  exponent;
  logic [15:0] rom_cosine;
  logic [15:0] rom_sine;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic        twiddle_inverse;

  assign position_next = frame_cycle - 8'(Start - 2);

  always_ff @(posedge clk) begin
    position <= position_next;
  end

  assign count = 4'(position[CountBits - 1:0]);
  assign column = {position[CountBits], position[CountBits + 1]};
  assign exponent = 6'((count * column) << Scale);

  leq_fft_twiddle u_twiddle (
    .exponent (exponent),
    .cosine   (rom_cosine),
    .sine     (rom_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= rom_cosine;
    sine <= rom_sine;
    twiddle_inverse <= position[6];
  end

  // PARTIAL PRODUCTS
  // Each 14x16 product is split at bit 8 of the twiddle into a signed high and an
  // unsigned low half, so a stage holds one 14x8 multiplier per half.
  logic signed [13:0] x_real;
  logic signed [13:0] x_imag;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;

  assign x_real = x[13:0];
  assign x_imag = x[27:14];
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_high = sine[15:8];
  assign sine_low = {1'b0, sine[7:0]};

  logic signed [20:0] real_cosine_high;
  logic signed [21:0] real_cosine_low;
  logic signed [20:0] real_sine_high;
  logic signed [21:0] real_sine_low;
  logic signed [20:0] imag_cosine_high;
  logic signed [21:0] imag_cosine_low;
  logic signed [20:0] imag_sine_high;
  logic signed [21:0] imag_sine_low;
  logic               product_inverse;

  always_ff @(posedge clk) begin
    real_cosine_high <= 21'(x_real) * 21'(cosine_high);
    real_cosine_low <= 22'(x_real) * 22'(cosine_low);
    real_sine_high <= 21'(x_real) * 21'(sine_high);
    real_sine_low <= 22'(x_real) * 22'(sine_low);
    imag_cosine_high <= 21'(x_imag) * 21'(cosine_high);
    imag_cosine_low <= 22'(x_imag) * 22'(cosine_low);
    imag_sine_high <= 21'(x_imag) * 21'(sine_high);
    imag_sine_low <= 22'(x_imag) * 22'(sine_low);
    product_inverse <= twiddle_inverse;
  end

  // HALF SUMS
  // Forward multiplies by cosine - j sine, inverse by cosine + j sine. A product sum
  // stays within +-2^28, so the high half fits 21 bits. Bits 7:0 of the low half cannot
  // reach the rounding point at bit 14 and are dropped here.
  logic signed [20:0] sum_real_high;
  logic signed [14:0] sum_real_low;
  logic signed [20:0] sum_imag_high;
  logic signed [14:0] sum_imag_low;

  always_ff @(posedge clk) begin
    if (product_inverse) begin
      sum_real_high <= real_cosine_high - imag_sine_high;
      sum_real_low <= 15'((23'(real_cosine_low) - 23'(imag_sine_low)) >>> 8);
      sum_imag_high <= imag_cosine_high + real_sine_high;
      sum_imag_low <= 15'((23'(imag_cosine_low) + 23'(real_sine_low)) >>> 8);
    end else begin
      sum_real_high <= real_cosine_high + imag_sine_high;
      sum_real_low <= 15'((23'(real_cosine_low) + 23'(imag_sine_low)) >>> 8);
      sum_imag_high <= imag_cosine_high - real_sine_high;
      sum_imag_low <= 15'((23'(imag_cosine_low) - 23'(real_sine_low)) >>> 8);
    end
  end

  // FULL SUM WITH ROUNDING
  // The rounding constant 2^13 enters as 32 at bit 8.
  logic signed [14:0] rounded_real;
  logic signed [14:0] rounded_imag;

  always_ff @(posedge clk) begin
    rounded_real <= 15'((sum_real_high + 21'(sum_real_low) + 21'sd32) >>> 6);
    rounded_imag <= 15'((sum_imag_high + 21'(sum_imag_low) + 21'sd32) >>> 6);
  end

  // SATURATE
  function automatic logic [13:0] saturate(input logic [14:0] value);
    if (value[14] != value[13]) begin
      saturate = {value[14], {13{!value[14]}}};
    end else begin
      saturate = value[13:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    y <= {saturate(rounded_imag), saturate(rounded_real)};
  end

endmodule
