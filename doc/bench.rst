Lichen-EQ testbench
===================

The top-level testbench ``lichen_eq_tb`` (``tb/lichen_eq_tb.sv``) holds one instance of
``lichen_eq``, named ``dut``, with its default parameters. It drives and observes the block
only at its ports, and replays one case of the Python model at a time. The case format and
the list of checks are given in *Lichen-EQ verification*. This note describes how the bench
carries them out.

Running a case
--------------

A run is selected with ``+test=NAME``, which reads the case folder ``tests/cases/NAME/``
relative to the working directory, so the bench is started from the project root. A case
without ``cycles.hex`` fails to load. The core clock period is given with ``+period_ns``
(0.909 if absent). We build and run with::

  verilator --binary --timing -Wno-fatal -Irtl rtl/leq_pkg.sv rtl/*.sv \
    models/*.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tb/lichen_eq_tb.sv --top-module lichen_eq_tb -Mdir build/tb/obj -o lichen_eq_tb
  build/tb/obj/lichen_eq_tb +test=workload +period_ns=0.909

Warnings are not fatal because the cell models raise many (unsupported specify blocks),
the RTL files carry no timescale while the bench and the cell models do, and the wildcard
names ``leq_pkg.sv`` a second time.

Sign-off runs the twelve cases of the default set, one run each, with phasor_reset as the last.
Sign-off takes twelve runs at most, so the cases align_offsets, signal_loss and
mixed_channel run with ``make bench-extra``, which builds the bench as above and passes a case
only when its last line is BENCH PASS. CI runs it.
*Lichen-EQ test plan*, *Cases*, lists what each one covers. phasor_reset asks nothing new of
the bench. Its core reset is an ordinary event that the model places inside the phasor's run
of an update, and the effect of that reset on the next updates is judged through their LLRs
like any other pair.

A run prints one ``ERROR`` line per failed check, a summary line, and finally
``BENCH PASS`` or ``BENCH FAIL``. Only the first 20 errors during the run are printed, but
the final checks always are. Every error line gives the time in ns and the core cycle
counted from the first clk edge after the initial reset. The summary gives the pairs seen
against the expected lines, the pairs off their cycle, the stretch intervals over 16 cycles,
the longest one, and the number of status reads. Verilator adds its own simulation report after ``$finish``.
An assertion that fails inside the design stops the run at once. The workload case
(flag bit 0 in ``meta.hex``) also prints::

  FIGURE update_cycles N
  FIGURE llr_interval_cycles N

The first is the ``update_cycles`` field (bits 39:27) of the last status read. The second
is the longest interval between consecutive pairs of one data stretch.

Stimulus
--------

Both clocks start at time zero. ``clk`` rises at half a period and every edge is placed at
its absolute time, so the 1 ps grid never accumulates drift. ``ring_clk`` has a 10 ns
period and its first rising edge at 5 ns. Both resets are low for the first 60 ns and are
released together. Cycle numbers follow the model: cycle k is the clk rising edge at
(k + 0.5) periods, and the first pair is ``gap`` cycles after the first edge past 60 ns.

All valid cycles and event cycles are computed from the case before time zero. This lets
the ring side start an operation at the first ``ring_clk`` edge at or after its event
without having to look back.

* Sample inputs are driven at the falling clk edge ahead of the edge that takes them.
  Between pairs ``smp_valid``, ``smp_pilot`` and ``smp_data`` are zero.
* Reset pins move 10 ps after the event's clk edge, so the core first samples a low
  ``rst_n`` at the next edge. A core reset holds ``rst_n`` low for ``length`` edges. A ring
  reset holds ``ring_rst_n`` low for ``length`` times 10 ns. Both resets fall and rise
  together after ``length`` clk cycles.
* Ring operations change ``ring_sdi``, ``ring_shift``, ``ring_update`` and
  ``ring_capture`` at the falling ``ring_clk`` edge. A write takes 75 shift edges with the
  payload bit 0 first and one update edge. A status read takes one capture edge and 45
  shift edges with ``ring_sdi`` low. An operation whose event comes while another is running
  waits for it to end.
* ``scan_en`` and ``scan_in`` are held at zero.

Checks
------

Outputs are sampled at the falling clk edge, half a period from the edges that drive them,
so a netlist with delays gives the same result. Nothing is judged before the first edge
after the initial reset.

======================= ================================================================
check                   how it works
======================= ================================================================
LLR data                every pair with ``llr_valid`` high is compared with the next
                        expected line. A mismatch prints both values and the ten LLRs
                        of each.
prefix at core resets   pairs are consumed line by line, and a line with bit 61 can be
                        consumed only after a core reset. When ``rst_n`` rises the bench
                        moves to the first line with bit 61 that has not been consumed.
                        Lines skipped this way were never sent, which the prefix rule
                        allows. Pairs sent before the reset acted count as before it.
missing pairs           at the end, every line of the last reset period must have been
                        seen.
cycle                   every pair must leave in the cycle that ``cycles.hex`` gives for
                        its line, counted from the first edge after the initial reset.
                        The generator takes it as frame time 35 after the symbol's
                        output-RAM read, mapped to wall time through the frame starts.
interval                a pair whose line has bit 60 clear, and whose previous line was
                        seen in the same reset period, is timed from that pair. The
                        interval must be at least 16 cycles. When every gap of the case
                        is 8 cycles it must be exactly 16. At other rates the summary
                        line counts the intervals over 16 without failing the run.
hold                    while ``llr_valid`` is low, ``llr_data`` keeps its last value.
core reset              from 8 cycles after ``rst_n`` falls until it rises, ``llr_valid``
                        and ``llr_data`` are zero. From then until the first pair,
                        ``llr_data`` stays zero.
unknown values          ``llr_valid`` and ``llr_data`` are never X or Z. Verilator is
                        two-state, so this check acts only in a four-state simulator.
status                  the 45 bits read from ``ring_sdo`` are compared with the payload
                        under the event's mask.
ring reset              from the fifth ``ring_clk`` edge of a ring reset until it ends,
                        ``ring_sdo`` is bit 0 of the default configuration.
watchdog                the run ends with ``BENCH FAIL`` if it goes 20 us past the
                        planned last cycle.
======================= ================================================================

The 8 cycles after a falling ``rst_n`` cover the three-stage synchronizer, the output
register and some margin. A pair sent in that window is still matched in the stream before
the reset. The 5 ``ring_clk`` edges cover the ring's own synchronizer in the same way.

The run ends at the last pair's valid cycle plus the idle cycles from ``meta.hex``, or
later if an event is still pending. It then runs the final checks.

Design assertions
-----------------

Some rules of the specification leave the ports unchanged when they are broken. They are
checked by concurrent assertions in the RTL of the unit concerned, which Verilator enables
by default. A failing assertion prints its name and stops the run, which then counts as
failed. Each assertion is qualified by its own unit's reset and clock, and the bench itself
only drives and observes the ports.

================================ ===================== ==========================================
assertion                        unit                  rule
================================ ===================== ==========================================
``send_has_cause``               ``leq_ring``          ``cfg_toggle`` flips only after an update
                                                       edge, the end of a ring reset or a rise of
                                                       the synchronized core-ready level
``reset_state``                  ``leq_ring``          after a ring reset edge ``sr`` holds the
                                                       defaults, the toggle and the status copy
                                                       are zero and ``cfg_bus`` has not loaded
``defaults_sent_after_reset``    ``leq_ring``          the first edge after a ring reset loads
                                                       the defaults and flips the toggle
``reset_state``                  ``leq_ctl_cross``     after a core reset edge ``cfg`` is the
                                                       defaults and ``core_ready`` and
                                                       ``status_toggle`` are low
``no_pair_in_reset``             ``leq_ctl_writer``    no pair is taken at an edge in core reset
``pass1_ends_before_window_a``   ``leq_ctl_frame``     ``eng_pass1_busy`` is low at frame cycle 0
                                                       of every window a
``bin_reads_in_slots_b_d``       ``leq_bfly``          the bin RAM read enable is high only in
                                                       frame-time cycles 62 to 125 and 190 to 253
``bank_a_written_by_engine``,    ``leq_bfly_coef``     a bank is written only at an engine write
``bank_b_written_by_engine``                           and only while the other bank is active
``write_bins_in_order``          ``leq_bfly_coef``     the engine's write bin moves only to the
                                                       next bin or back to bin 0
================================ ===================== ==========================================

Synthesis reads the RTL with assertions ignored, and sign-off's mutation check simulates the
RTL without them, so they act only in RTL simulation. The butterfly's schedule assertions are
listed in *Lichen-EQ specification*, *Butterfly schedule*.

Verilator starts the RTL from zeros. A simulation may instead start from random register
values, and then a check can fire before any reset has acted. Every assertion therefore waits
until two clock edges after its domain's reset was first seen high, through simulation-only
registers with an initial value (``reset_seen``, ``reset_done``) that synthesis never reads.
The checks of ``leq_ctl_frame`` and ``leq_dmp`` keep their earlier form, because moving them
into the simulation-only sections changed the synthesized netlist. With random initialization
(``+verilator+rand+reset+2``, seeds 1 to 10, cases workload, core_reset, ring_reset,
resets_min, align and missed_pilot) all 60 runs passed. Before this gating,
``send_has_cause``, ``write_bins_in_order``, ``engine_waits_for_switch``, ``reset_state`` of
the control crossing, ``no_pair_in_reset`` and ``defaults_sent_after_reset`` failed at the
first edges in such runs. Patched copies with the bin RAM read enable held high, or with the
ring sending while core-ready is low, still stop at ``bin_reads_in_slots_b_d`` and
``send_has_cause``.
