// Flop delay line of a transform butterfly.
module leq_fft_delay #(
  parameter int Depth = 16
) (
  input  logic        clk,
  input  logic [29:0] data_in,
  output logic [29:0] data_out
);

  logic [29:0] word [Depth];

  always_ff @(posedge clk) begin
    word[0] <= data_in;
    for (int i = 1; i < Depth; i++) begin
      word[i] <= word[i - 1];
    end
  end

  assign data_out = word[Depth - 1];

endmodule
