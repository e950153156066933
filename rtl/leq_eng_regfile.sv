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

  // writes and reads of the next cycle
  input  logic [1:0]          write0_en_next,
  input  logic [AddrBits-1:0] write0_addr_next,
  input  logic [1:0]          write1_en_next,
  input  logic [AddrBits-1:0] write1_addr_next,
  input  logic [AddrBits-1:0] read_addr_next [4],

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
  // Entry selects and bypass hits are decoded a cycle early from the next addresses, so a
  // read is one AND-OR level behind flops. Each half has its own copy of the selects to
  // halve their fanout.
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic               bypass1_next;
      logic               bypass0_next;
      logic [NumRegs-1:0] select;
      logic               bypass1;
      logic               bypass0;

      assign bypass1_next = write1_en_next[h] && (write1_addr_next == read_addr_next[p]);
      assign bypass0_next = write0_en_next[h] && (write0_addr_next == read_addr_next[p]) && !bypass1_next;

      always_ff @(posedge clk) begin
        for (int r = 0; r < NumRegs; r++) begin
          select[r] <= (read_addr_next[p] == AddrBits'(r)) && !bypass1_next && !bypass0_next;
        end
        bypass1 <= bypass1_next;
        bypass0 <= bypass0_next;
      end

      always_comb begin
        read_data[p][18*h +: 18] = (write1_data[18*h +: 18] & {18{bypass1}})
                                 | (write0_data[18*h +: 18] & {18{bypass0}});
        for (int r = 0; r < NumRegs; r++) begin
          read_data[p][18*h +: 18] = read_data[p][18*h +: 18] | (entries[r][18*h +: 18] & {18{select[r]}});
        end
      end
    end
  end

endmodule
