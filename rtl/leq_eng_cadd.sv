// Engine complex adder: moves an estimate towards a new value by a power-of-two step.
module leq_eng_cadd #(
  parameter int AddrBits = 4
) (
  input  logic                clk,
  input  logic                core_rst,

  input  logic                issue_valid,
  input  logic [35:0]         issue_new,
  input  logic [35:0]         issue_old,
  input  logic [2:0]          issue_shift,
  input  logic [AddrBits-1:0] issue_addr,

  output logic                result_valid,
  output logic [35:0]         result_data,
  output logic [AddrBits-1:0] result_addr
);

  logic                valid;
  logic [35:0]         fresh;
  logic [35:0]         old;
  logic [2:0]          shift;
  logic [AddrBits-1:0] addr;

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    fresh <= issue_new;
    old <= issue_old;
    shift <= issue_shift;
    addr <= issue_addr;
  end

  // STEP TOWARDS THE NEW VALUE
  // The result lies between old and new, so it needs no saturation.
  function automatic logic [17:0] step(input logic signed [17:0] old_part,
                                       input logic signed [17:0] new_part,
                                       input logic [2:0] amount);
    logic signed [18:0] difference;
    logic signed [18:0] moved;

    difference = 19'(new_part) - 19'(old_part);
    if (amount == 3'd0) begin
      moved = difference;
    end else begin
      moved = ((difference >>> (amount - 3'd1)) + 19'sd1) >>> 1;
    end
    return 18'(19'(old_part) + moved);
  endfunction

  always_ff @(posedge clk) begin
    result_data <= {step(old[35:18], fresh[35:18], shift), step(old[17:0], fresh[17:0], shift)};
    result_addr <= addr;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid <= issue_valid;
      result_valid <= valid;
    end
  end

endmodule
