// Radix-4 Booth digits of one 14-bit factor, three bits per digit.
module leq_bfly_booth (
  input  logic [13:0] value,
  output logic [20:0] digits    // digit d in bits 3d+2:3d as {negative, two, one}
);

  logic [14:0] bits;

  assign bits = {value, 1'b0};

  for (genvar d = 0; d < 7; d++) begin : g_digit
    logic [2:0] window;

    assign window = bits[2 * d +: 3];
    assign digits[3 * d] = window[1] ^ window[0];
    assign digits[3 * d + 1] = window == 3'b100 || window == 3'b011;
    assign digits[3 * d + 2] = window[2];
  end

endmodule
