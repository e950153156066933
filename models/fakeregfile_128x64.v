// Simulation model of the fakeregfile_128x64 register file, with the pins of its LEF.
module fakeregfile_128x64 (
  input              wclk,
  input              wen_in,
  input  [6:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in,
  input              rclk,
  input              ren_in,
  input  [6:0]       raddr_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data holds between reads. A read of the word being written returns the old contents.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
