// Engine register file: complex words in flops, four read ports, two write ports with bypass.
module leq_eng_regfile #(
  parameter int NumRegs = leq_pkg::NumRegs,
  parameter int AddrBits = $clog2(NumRegs)
) (
  input  logic                clk,

  input  logic [1:0]          write0_en,      // {im, re}
  input  logic [AddrBits-1:0] write0_addr,
  input  logic [35:0]         write0_data,
  input  logic [1:0]          write1_en,
  input  logic [AddrBits-1:0] write1_addr,
  input  logic [35:0]         write1_data,

  input  logic [AddrBits-1:0] read_addr [4],
  output logic [35:0]         read_data [4]
);

  logic [35:0] entries [NumRegs];

  // STORAGE
  // The sequence never has both ports write one half in the same cycle. Port 1 would win.
  for (genvar r = 0; r < NumRegs; r++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic hit0;
      logic hit1;

      assign hit0 = write0_en[h] && (write0_addr == AddrBits'(r));
      assign hit1 = write1_en[h] && (write1_addr == AddrBits'(r));

      always_ff @(posedge clk) begin
        if (hit1) begin
          entries[r][18*h +: 18] <= write1_data[18*h +: 18];
        end else if (hit0) begin
          entries[r][18*h +: 18] <= write0_data[18*h +: 18];
        end
      end
    end
  end

  // READ PORTS WITH BYPASS
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [35:0] stored;

    assign stored = entries[read_addr[p]];

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_comb begin
        if (write1_en[h] && (write1_addr == read_addr[p])) begin
          read_data[p][18*h +: 18] = write1_data[18*h +: 18];
        end else if (write0_en[h] && (write0_addr == read_addr[p])) begin
          read_data[p][18*h +: 18] = write0_data[18*h +: 18];
        end else begin
          read_data[p][18*h +: 18] = stored[18*h +: 18];
        end
      end
    end
  end

endmodule
