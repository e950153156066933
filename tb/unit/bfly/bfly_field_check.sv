// Bin RAM field life checker, bound into leq_bfly.
module bfly_field_check (
  input logic       clk,
  input logic       core_rst,
  input logic       write_en,
  input logic [5:0] write_addr,
  input logic       write_y,      // the write also covers the Y' field
  input logic       read_en,
  input logic [5:0] read_addr,
  input logic       read_slot_d   // the read serves slot D and the butterfly's X
);

  logic [63:0] x_unread;
  logic [63:0] y_unread;
  logic [63:0] x_written;
  logic [63:0] y_written;

  // A read sees the word before a write in the same cycle, so reads are applied first.
  always_ff @(posedge clk) begin
    logic [63:0] x_next;
    logic [63:0] y_next;

    x_next = x_unread;
    y_next = y_unread;

    if (core_rst) begin
      x_unread <= '0;
      y_unread <= '0;
      x_written <= '0;
      y_written <= '0;
    end else begin
      if (read_en) begin
        x_read_fresh: assert (!x_written[read_addr] || x_next[read_addr])
          else $error("bin RAM word %0d: X field read twice or before it was written", read_addr);
        x_next[read_addr] = 1'b0;
        if (read_slot_d) begin
          y_read_fresh: assert (!y_written[read_addr] || y_next[read_addr])
            else $error("bin RAM word %0d: Y' field read twice or before it was written", read_addr);
          y_next[read_addr] = 1'b0;
        end
      end

      if (write_en) begin
        x_kept: assert (!x_next[write_addr])
          else $error("bin RAM word %0d: X field overwritten before it was read", write_addr);
        x_next[write_addr] = 1'b1;
        x_written[write_addr] <= 1'b1;
        if (write_y) begin
          y_kept: assert (!y_next[write_addr])
            else $error("bin RAM word %0d: Y' field overwritten before it was read", write_addr);
          y_next[write_addr] = 1'b1;
          y_written[write_addr] <= 1'b1;
        end
      end

      x_unread <= x_next;
      y_unread <= y_next;
    end
  end

endmodule
