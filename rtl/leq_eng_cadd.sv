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
  output logic [AddrBits-1:0] result_addr,
  output logic                result_valid_next,
  output logic [AddrBits-1:0] result_addr_next
);

  logic [1:0]          valid;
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

  // DIFFERENCE
  logic [18:0]         difference_re;
  logic [18:0]         difference_im;
  logic [35:0]         old1;
  logic [2:0]          shift1;
  logic [AddrBits-1:0] addr1;

  always_ff @(posedge clk) begin
    difference_re <= 19'($signed(fresh[17:0])) - 19'($signed(old[17:0]));
    difference_im <= 19'($signed(fresh[35:18])) - 19'($signed(old[35:18]));
    old1 <= old;
    shift1 <= shift;
    addr1 <= addr;
  end

  // STEP TOWARDS THE NEW VALUE
  // old + round(d >> s) is (2 old + d') >> 1 with d' = d >> (s - 1) and a carry in, so the
  // rounding shares the adder. A shift of 0 uses d' = 2 d. The result lies between old and
  // new, so it needs no saturation.
  function automatic logic [17:0] step(input logic signed [17:0] old_part,
                                       input logic signed [18:0] difference,
                                       input logic [2:0] amount);
    logic signed [20:0] scaled;
    logic signed [20:0] total;

    scaled = (amount == 3'd0) ? 21'(difference) <<< 1 : 21'(difference >>> (amount - 3'd1));
    total = (21'(old_part) <<< 1) + scaled + 21'sd1;
    return 18'(total >>> 1);
  endfunction

  assign result_valid_next = valid[1];
  assign result_addr_next = addr1;

  always_ff @(posedge clk) begin
    result_data <= {step(old1[35:18], difference_im, shift1), step(old1[17:0], difference_re, shift1)};
    result_addr <= addr1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
      result_valid <= 1'b0;
    end else begin
      valid <= {valid[0], issue_valid};
      result_valid <= valid[1];
    end
  end

endmodule
