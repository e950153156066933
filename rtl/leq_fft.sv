// Transform unit: 64-point radix-2^2 delay-feedback FFT and the output RAM.
module leq_fft
  import leq_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        adv,
  input  logic [7:0]  frame_cycle,
  input  logic [27:0] ring_sample,
  input  logic [27:0] bin_sample,
  input  logic [7:0]  fft_tag,
  output logic [27:0] fft_out_data,
  output logic [5:0]  fft_out_index,
  output logic [7:0]  fft_out_tag,
  input  logic        out_read_en,
  input  logic [5:0]  out_read_addr,
  output logic [63:0] out_read_data
);

  // PIPELINE TIMING
  // Frame cycle in which each step's input holds point 0 of the slot A block. The last
  // butterfly delivers it in cycle Start6 + 3, which is FftLatency.
  localparam int ButterflyLatency = 2;
  localparam int MultiplierLatency = 4;
  localparam int Start1 = 1;
  localparam int Start2 = Start1 + 32 + ButterflyLatency;
  localparam int StartTwiddle1 = Start2 + 16 + ButterflyLatency;
  localparam int Start3 = StartTwiddle1 + MultiplierLatency;
  localparam int Start4 = Start3 + 8 + ButterflyLatency;
  localparam int StartTwiddle2 = Start4 + 4 + ButterflyLatency;
  localparam int Start5 = StartTwiddle2 + MultiplierLatency;
  localparam int Start6 = Start5 + 2 + ButterflyLatency;

  // FRAME-TIME CLOCK
  logic gated_clk;

  leq_icg u_gate (
    .clk       (clk),
    .enable    (adv || core_rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // INPUT SELECT
  // Slots B and D take the bins, slots A and C the ring samples.
  logic [27:0] point;

  always_ff @(posedge gated_clk) begin
    point <= frame_cycle[6] ? bin_sample : ring_sample;
  end

  // FIRST PAIR
  logic [29:0] delay1_in;
  logic [29:0] delay1_out;
  logic [27:0] stage1;
  logic [29:0] delay2_in;
  logic [29:0] delay2_out;
  logic [27:0] stage2;

  leq_fft_butterfly #(.DepthBits(5), .Rotate(1'b0), .Halve(1'b0), .Start(Start1)) u_stage1 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (point),
    .delay_out   (delay1_out),
    .delay_in    (delay1_in),
    .y           (stage1)
  );

  leq_fft_ram_delay u_delay1 (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .adv         (adv),
    .frame_cycle (frame_cycle[4:0]),
    .data_in     (delay1_in),
    .data_out    (delay1_out)
  );

  leq_fft_butterfly #(.DepthBits(4), .Rotate(1'b1), .Halve(1'b1), .Start(Start2)) u_stage2 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (stage1),
    .delay_out   (delay2_out),
    .delay_in    (delay2_in),
    .y           (stage2)
  );

  leq_fft_delay #(.Depth(16)) u_delay2 (
    .clk      (gated_clk),
    .data_in  (delay2_in),
    .data_out (delay2_out)
  );

  logic [27:0] twiddled1;

  leq_fft_multiplier #(.CountBits(4), .Start(StartTwiddle1)) u_twiddle1 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (stage2),
    .y           (twiddled1)
  );

  // SECOND PAIR
  logic [29:0] delay3_in;
  logic [29:0] delay3_out;
  logic [27:0] stage3;
  logic [29:0] delay4_in;
  logic [29:0] delay4_out;
  logic [27:0] stage4;

  leq_fft_butterfly #(.DepthBits(3), .Rotate(1'b0), .Halve(1'b0), .Start(Start3)) u_stage3 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (twiddled1),
    .delay_out   (delay3_out),
    .delay_in    (delay3_in),
    .y           (stage3)
  );

  leq_fft_delay #(.Depth(8)) u_delay3 (
    .clk      (gated_clk),
    .data_in  (delay3_in),
    .data_out (delay3_out)
  );

  leq_fft_butterfly #(.DepthBits(2), .Rotate(1'b1), .Halve(1'b1), .Start(Start4)) u_stage4 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (stage3),
    .delay_out   (delay4_out),
    .delay_in    (delay4_in),
    .y           (stage4)
  );

  leq_fft_delay #(.Depth(4)) u_delay4 (
    .clk      (gated_clk),
    .data_in  (delay4_in),
    .data_out (delay4_out)
  );

  logic [27:0] twiddled2;

  leq_fft_multiplier #(.CountBits(2), .Start(StartTwiddle2)) u_twiddle2 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (stage4),
    .y           (twiddled2)
  );

  // THIRD PAIR
  logic [29:0] delay5_in;
  logic [29:0] delay5_out;
  logic [27:0] stage5;
  logic [29:0] delay6_in;
  logic [29:0] delay6_out;

  leq_fft_butterfly #(.DepthBits(1), .Rotate(1'b0), .Halve(1'b0), .Start(Start5)) u_stage5 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (twiddled2),
    .delay_out   (delay5_out),
    .delay_in    (delay5_in),
    .y           (stage5)
  );

  leq_fft_delay #(.Depth(2)) u_delay5 (
    .clk      (gated_clk),
    .data_in  (delay5_in),
    .data_out (delay5_out)
  );

  leq_fft_butterfly #(.DepthBits(0), .Rotate(1'b1), .Halve(1'b1), .Start(Start6)) u_stage6 (
    .clk         (gated_clk),
    .frame_cycle (frame_cycle),
    .x           (stage5),
    .delay_out   (delay6_out),
    .delay_in    (delay6_in),
    .y           (fft_out_data)
  );

  leq_fft_delay #(.Depth(1)) u_delay6 (
    .clk      (gated_clk),
    .data_in  (delay6_in),
    .data_out (delay6_out)
  );

  // TAG AND INDEX
  // A block's tag is taken with its first point and handed on in the cycle before its
  // first output. That is 20 cycles into the next block, so a middle register keeps it
  // from being overwritten by the next block's tag.
  localparam logic [5:0] OutputPhase = 6'(FftLatency - 1);

  logic [7:0] input_tag;
  logic [7:0] middle_tag;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      input_tag <= 8'h0;
      middle_tag <= 8'h0;
      fft_out_tag <= 8'h0;
    end else begin
      if (frame_cycle[5:0] == 6'd0) begin
        input_tag <= fft_tag;
      end
      if (frame_cycle[5:0] == OutputPhase) begin
        middle_tag <= input_tag;
        fft_out_tag <= middle_tag;
      end
    end
  end

  logic [5:0] output_position;

  assign output_position = frame_cycle[5:0] - OutputPhase;

  always_ff @(posedge gated_clk) begin
    fft_out_index <= {output_position[0], output_position[1], output_position[2],
                      output_position[3], output_position[4], output_position[5]};
  end

  // OUTPUT RAM WRITE
  // Inverse blocks write their symbols, the even positions 16 to 46, at word
  // {window[1:0], symbol}, X from slot B in bits 27:0 and Y from slot D in bits 55:28.
  logic       symbol_position;
  logic       write_enable;
  logic [5:0] write_address;
  logic       write_y;
  logic [27:0] write_data;

  assign symbol_position = !fft_out_index[0] && (fft_out_index[5] != fft_out_index[4]);

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= fft_out_tag[7] && fft_out_tag[0] && symbol_position;
    end
    write_address <= {fft_out_tag[3:2], fft_out_index[5], fft_out_index[3:1]};
    write_y <= fft_out_tag[1];
    write_data <= fft_out_data;
  end

  leq_rf64x64 u_output_ram (
    .clk        (clk),
    .write_en   (write_enable && adv),
    .write_addr (write_address),
    .write_data ({8'h0, write_data, write_data}),
    .write_mask (write_y ? {8'h0, {28{1'b1}}, 28'h0} : {36'h0, {28{1'b1}}}),
    .read_en    (out_read_en && adv),
    .read_addr  (out_read_addr),
    .read_data  (out_read_data)
  );

endmodule
