// Frame sequencer and input-ring reader.
module leq_ctl_seq (
  input  logic        clk,
  input  logic        core_rst,
  input  logic [9:0]  pair_count,
  output logic        ring_read_en,
  output logic [6:0]  ring_read_addr,
  input  logic [40:0] ring_read_data_low,    // words 0 to 63
  input  logic [40:0] ring_read_data_high,   // words 64 to 127
  output logic        adv,
  output logic [7:0]  frame_cycle,
  output logic [3:0]  frame_window,
  output logic        first_frame,
  output logic [4:0]  oldest_window,
  output logic [27:0] ring_sample,
  output logic        marker,
  output logic        underrun
);

  import leq_pkg::*;

  logic        last_cycle;
  logic        window_ready;
  logic        go;
  logic [7:0]  next_cycle;
  logic [4:0]  next_number;
  logic [4:0]  frame_number;                 // frame n modulo 32
  logic signed [9:0] surplus;
  logic        read_high;
  logic [40:0] read_word;
  logic [19:0] read_pair;

  // FRAME ADVANCE
  // Between frames and before frame 0 the sequencer waits with frame_cycle at 255, so go
  // needs no separate idle state.
  assign last_cycle = &frame_cycle;
  assign go = ~last_cycle | window_ready;
  assign next_cycle = frame_cycle + 8'd1;
  assign next_number = frame_number + {4'd0, last_cycle};

  // NEXT WINDOW COMPLETE
  // Frame n+1 needs pair 32(n+1)+79, so the pair count must reach 32(n+3)+16.
  assign surplus = pair_count - {frame_number + 5'd3, 5'(AlignOffset)};

  // OLDEST NEEDED WINDOW
  assign oldest_window = frame_number + {4'd0, frame_cycle[7] & frame_cycle[6]};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      adv <= 1'b0;
      frame_cycle <= 8'd255;
      frame_number <= 5'd31;
      first_frame <= 1'b1;
      window_ready <= 1'b0;
      underrun <= 1'b0;
    end else begin
      adv <= go;
      window_ready <= surplus >= 0;
      if (go) begin
        frame_cycle <= next_cycle;
        frame_number <= next_number;
      end
      if (go & last_cycle & (frame_number == 5'd0)) begin
        first_frame <= 1'b0;
      end
      if (adv & last_cycle & ~window_ready) begin
        underrun <= 1'b1;
      end
    end
  end

  // RING READ
  // The read for a frame cycle is issued at the edge that starts that cycle, so its data is
  // on the macro output during the cycle itself and no hold can fall between read and use.
  assign ring_read_en = go & ~next_cycle[6];
  assign ring_read_addr = {next_number[1:0], 5'(AlignOffset)} + {1'b0, next_cycle[5:0]};

  always_ff @(posedge clk) begin
    if (ring_read_en) begin
      read_high <= ring_read_addr[6];
    end
  end

  // SAMPLE FORMAT
  assign read_word = read_high ? ring_read_data_high : ring_read_data_low;
  assign read_pair = frame_cycle[7] ? read_word[39:20] : read_word[19:0];
  assign frame_window = frame_number[3:0];
  assign ring_sample = {read_pair[19], read_pair[19:10], 3'd0, read_pair[9], read_pair[9:0], 3'd0};
  assign marker = read_word[40];

endmodule
