// Wrapper of one fakeregfile_32x46 register file on the core clock.
module leq_rf32x46 (
  input  logic              clk,
  input  logic              write_en,
  input  logic [4:0]        write_addr,
  input  logic [45:0]       write_data,
  input  logic [45:0]       write_mask,
  input  logic              read_en,
  input  logic [4:0]        read_addr,
  output logic [45:0]       read_data
);

  fakeregfile_32x46 u_macro (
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
