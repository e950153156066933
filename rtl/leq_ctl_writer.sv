// Input-ring writer: input registers, alignment, pair numbering and the overrun rule.
module leq_ctl_writer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [39:0] smp_data,
  input  logic        smp_pilot,
  input  logic [4:0]  oldest_window,    // window whose first pair is the oldest still needed
  output logic [9:0]  pair_count,       // number of the next pair, modulo 1024
  output logic        ring_write_en,
  output logic [6:0]  ring_write_addr,
  output logic [63:0] ring_write_data,
  output logic        aligned,
  output logic        overrun
);

  import leq_pkg::*;

  logic        sample_valid;
  logic [39:0] sample_data;
  logic        sample_pilot;
  logic        writer_clk;
  logic        seen_low;
  logic        first_pair;
  logic        counted;
  logic signed [9:0] lead;            // pair_count less the oldest needed pair
  logic        drop;

  // INPUT REGISTERS
  // The sample pins are registered on the free clock before any logic, to keep the writer and
  // the macro's setup and hold off the input paths. Valid clears in reset, so nothing is
  // written in the first cycle after it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
    sample_pilot <= smp_pilot;
  end

  // GATED CLOCK
  leq_icg u_icg (
    .clk       (clk),
    .enable    (sample_valid | core_rst),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  // ALIGNMENT
  assign first_pair = ~aligned & seen_low & sample_pilot;
  assign counted = aligned | first_pair;

  // OVERRUN RULE
  // The lead over the oldest needed pair stays between -16 and 128 in operation. It is kept
  // modulo 1024, so an input more than 383 pairs past the first drop is no longer dropped.
  assign lead = pair_count - {oldest_window, 5'(AlignOffset)};
  assign drop = lead >= 10'sd128;

  // RING WRITE
  assign ring_write_en = sample_valid & ~core_rst & counted & ~drop;
  assign ring_write_addr = pair_count[6:0];
  assign ring_write_data = {23'd0, sample_pilot, sample_data};

  // WRITER STATE
  // The gate opens only for a valid pair or during reset, so no valid term is needed here.
  always_ff @(posedge writer_clk) begin
    if (core_rst) begin
      seen_low <= 1'b0;
      aligned <= 1'b0;
      pair_count <= '0;
      overrun <= 1'b0;
    end else begin
      if (~sample_pilot) begin
        seen_low <= 1'b1;
      end
      if (first_pair) begin
        aligned <= 1'b1;
      end
      if (counted) begin
        pair_count <= pair_count + 10'd1;
      end
      if (counted & drop) begin
        overrun <= 1'b1;
      end
    end
  end

  // ASSERTIONS
  logic core_rst_last;

  always_ff @(posedge clk) begin
    core_rst_last <= core_rst;
  end

`ifndef SYNTHESIS
  // A simulation may start from random register values, so every check waits until a core
  // reset has acted.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || core_rst;
    checks_on <= reset_seen;
  end

  always_ff @(posedge clk) begin
    if (checks_on && core_rst_last) begin
      no_pair_in_reset: assert (!sample_valid);
    end
  end
`endif

endmodule
