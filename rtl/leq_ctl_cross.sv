// Core side of the register ring crossings: configuration capture and status snapshots.
module leq_ctl_cross (
  input  logic              clk,
  input  logic              core_rst,
  input  leq_pkg::cfg_t     cfg_bus,
  input  logic              cfg_toggle,
  output leq_pkg::cfg_t     cfg,
  output logic              core_ready,
  input  logic              eng_done,
  input  logic [12:0]       eng_cycles,
  input  logic              aligned,
  input  logic              overrun,
  input  logic              underrun,
  input  logic [7:0]        pairs_missed,
  output leq_pkg::status_t  status_bus,
  output logic              status_toggle
);

  import leq_pkg::*;

  logic        cfg_toggle_sync;
  logic        cfg_toggle_seen;
  logic [7:0]  updates_done;
  logic [7:0]  status_count;
  logic [31:0] snapshot;

  // CONFIGURATION CAPTURE
  leq_sync u_cfg_sync (
    .clk      (clk),
    .async_in (cfg_toggle),
    .sync_out (cfg_toggle_sync)
  );

  // The edge register follows the synchronizer in reset too, so a reset neither makes nor
  // hides a transfer.
  always_ff @(posedge clk) begin
    cfg_toggle_seen <= cfg_toggle_sync;
    core_ready <= ~core_rst;
    if (core_rst) begin
      cfg <= CfgDefault;
    end else if (cfg_toggle_sync != cfg_toggle_seen) begin
      cfg <= cfg_bus;
    end
  end

  // UPDATE COUNT
  always_ff @(posedge clk) begin
    if (core_rst) begin
      updates_done <= '0;
    end else if (eng_done) begin
      updates_done <= updates_done + 8'd1;
    end
  end

  // STATUS SNAPSHOT
  // The snapshot itself has no reset. A reset may flip the toggle back to zero, and the ring
  // then recaptures the unchanged snapshot.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_count <= '0;
      status_toggle <= 1'b0;
    end else begin
      status_count <= status_count + 8'd1;
      if (status_count == 8'd0) begin
        status_toggle <= ~status_toggle;
      end
    end
  end

  // The engine loads eng_cycles at the edge that raises eng_done, a cycle before the count
  // follows, so a snapshot in the eng_done cycle counts that update itself.
  always_ff @(posedge clk) begin
    if (~core_rst & (status_count == 8'd0)) begin
      snapshot <= {eng_cycles, pairs_missed, updates_done + 8'(eng_done), underrun, overrun, aligned};
    end
  end

  // Bits 26:19 are reserved and read zero.
  assign status_bus = {5'(NumRegs), snapshot[31:19], 8'd0, snapshot[18:0]};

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
      reset_state: assert (cfg == CfgDefault && !core_ready && !status_toggle);
    end
  end
`endif

endmodule
