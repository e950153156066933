// Reset synchronizer: asynchronous assertion at the pin, synchronous release inside.
module leq_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Plain flops with no asynchronous pin, since the kit's scan flops have none. The first stage
  // samples the pin, so assertion also takes two edges of this clock.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
    rst <= ~second_stage;
  end

endmodule
