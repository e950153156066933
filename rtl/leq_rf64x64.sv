// Wrapper of one fakeregfile_64x64 register file on the core clock.
module leq_rf64x64 (
  input  logic              clk,
  input  logic              write_en,
  input  logic [5:0]        write_addr,
  input  logic [63:0]       write_data,
  input  logic [63:0]       write_mask,
  input  logic              read_en,
  input  logic [5:0]        read_addr,
  output logic [63:0]       read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
