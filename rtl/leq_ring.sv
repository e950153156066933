// Register ring: shift register, configuration register and the ring side of both crossings.
module leq_ring (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_sdi,
  output logic              ring_sdo,
  input  logic              ring_shift,
  input  logic              ring_update,
  input  logic              ring_capture,
  input  logic              core_ready,
  output leq_pkg::cfg_t     cfg_bus,
  output logic              cfg_toggle,
  input  leq_pkg::status_t  status_bus,
  input  logic              status_toggle
);

  import leq_pkg::*;

  logic             ring_rst;
  logic             ring_rst_last;
  logic             ready_sync;
  logic             ready_seen;
  logic             status_toggle_sync;
  logic             status_toggle_seen;
  logic             load_cfg;
  logic             send;
  logic [CfgBits-1:0] sr;
  status_t          status;

  // SYNCHRONIZERS
  leq_reset_sync u_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  leq_sync u_ready_sync (
    .clk      (ring_clk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  leq_sync u_status_sync (
    .clk      (ring_clk),
    .async_in (status_toggle),
    .sync_out (status_toggle_sync)
  );

  // EDGE REGISTERS
  always_ff @(posedge ring_clk) begin
    ring_rst_last <= ring_rst;
    ready_seen <= ready_sync;
    status_toggle_seen <= status_toggle_sync;
  end

  // SHIFT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sr <= CfgDefault;
    end else if (ring_capture) begin
      sr[StatusBits-1:0] <= status;
    end else if (ring_shift & ~ring_update) begin
      sr <= {ring_sdi, sr[CfgBits-1:1]};
    end
  end

  assign ring_sdo = sr[0];

  // CONFIGURATION SEND
  // The configuration register holds through a ring reset and takes the defaults from sr at
  // the first edge after it. A reset that clears a toggle at one then resends the value the
  // core already has, and the defaults reach the core only when the reset ends.
  assign load_cfg = ~ring_rst & (ring_rst_last | (ring_update & ~ring_capture));
  assign send = load_cfg | (~ring_rst & ready_sync & ~ready_seen);

  always_ff @(posedge ring_clk) begin
    if (load_cfg) begin
      cfg_bus <= sr;
    end
    if (ring_rst) begin
      cfg_toggle <= 1'b0;
    end else if (send) begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  // STATUS CAPTURE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status <= '0;
    end else if (status_toggle_sync != status_toggle_seen) begin
      status <= status_bus;
    end
  end

  // ASSERTIONS
  // Written as immediate assertions on registered copies, so that four-state simulators that
  // lack concurrent properties run them too. Synthesis drops the copies with the assertions.
  logic               last_toggle;
  logic               last_cause;
  logic               last_reset_end;
  leq_pkg::cfg_t      last_cfg_bus;

  always_ff @(posedge ring_clk) begin
    last_toggle <= cfg_toggle;
    last_cause <= ring_rst_last || (ring_update && !ring_capture) || (ready_sync && !ready_seen);
    last_reset_end <= ring_rst_last && !ring_rst;
    last_cfg_bus <= cfg_bus;
  end

`ifndef SYNTHESIS
  // A simulation may start from random register values, so every check waits until a ring
  // reset has acted.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge ring_clk) begin
    reset_seen <= reset_seen || ring_rst_last;
    checks_on <= reset_seen;
  end

  // Each update, ring reset end and core-ready rise makes exactly one configuration transfer.
  always_ff @(posedge ring_clk) begin
    if (checks_on && !ring_rst_last && cfg_toggle != last_toggle) begin
      send_has_cause: assert (last_cause);
    end
    if (checks_on && ring_rst_last) begin
      reset_state: assert (!cfg_toggle && sr == CfgDefault && status == '0 && cfg_bus === last_cfg_bus);
    end
    if (checks_on && last_reset_end) begin
      defaults_sent_after_reset: assert (cfg_bus == CfgDefault && cfg_toggle != last_toggle);
    end
  end
`endif

endmodule
