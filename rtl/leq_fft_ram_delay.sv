// The 32-point delay line of the first transform butterfly, in a register file.
module leq_fft_ram_delay (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        adv,
  input  logic [4:0]  frame_cycle,
  input  logic [29:0] data_in,
  output logic [29:0] data_out
);

  // ADDRESSES
  // With the write and read registers the loop is 32 cycles, so a word is read back
  // 29 cycles after its write and the read address leads the write address by 3.
  logic [4:0]  write_address;
  logic [4:0]  read_address;
  logic [29:0] write_data;

  always_ff @(posedge gated_clk) begin
    write_address <= frame_cycle + 5'd1;
    read_address <= frame_cycle + 5'd4;
    write_data <= data_in;
  end

  // REGISTER FILE
  // Bits 45:30 of the word are never written.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  leq_rf32x46 u_delay_ram (
    .clk        (clk),
    .write_en   (adv),
    .write_addr (write_address),
    .write_data ({16'h0, write_data}),
    .write_mask ({16'h0, {30{1'b1}}}),
    .read_en    (adv),
    .read_addr  (read_address),
    .read_data  (read_word)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= read_word[29:0];
  end

endmodule
