Lichen-EQ design review
=======================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it. A second set of cases came later from a reading of the plan.
Each finding below has its fix and the test or run that covers it. The bench runs are
named by their ``+test`` argument (see *Lichen-EQ verification*); the coverage status
column says what has been run so far.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30 8

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - serious
     - Keeping the newest 32 inverse positions wraps the non-causal taps of W into the symbols (-14 dB at position 62).
     - Keep positions 16 to 47, symbols at the even positions, the pair map moved by 16.
     - ``workload`` (multipath channel with taps at negative delay, bit-exact); model symbol error in *Lichen-EQ test plan*
     - covered
   * - R2
     - serious
     - A bank switch or a demap parameter change at a frame start splits a window (11 identity bins).
     - Bank select and identity latched at slot C entry; demap parameters at the demap's window start; the model follows the same rule.
     - ``workload`` (switches at window 12), ``apsk16_config`` (change across windows); assertion in the butterfly
     - covered
   * - R3
     - serious
     - One pilot RAM and a 4,096-cycle update drop every second pair at NREG 12 to 15.
     - Two-pass update; pairs accepted or dropped whole.
     - ``workload`` FIGURE update_cycles; the assertion ``pass1_ends_before_window_a`` in control finds pass 1 ended at each window a start of every case
     - partly
   * - R4
     - serious
     - Flops behind closed clock gates miss the synchronous reset.
     - A synchronized reset forces every gate enable of its domain on.
     - ``core_reset``, ``resets_min``; gate-level runs from random starts
     - covered
   * - R5
     - serious
     - A toggle crossing carries no state across a reset.
     - Resend on reset end and on core-ready; capture only on synchronized edges; edge register loaded during reset.
     - ``ring_reset``, ``resets_min``, ``reset_sweep`` (each reset alone and both, at minimum length, in every cycle of both transfers); the reset and send assertions in the ring and the core crossing
     - covered
   * - R6
     - serious
     - Frame 0 inverts unwritten bin RAM; the first update smooths into power-up contents.
     - Frame 0 after its window is complete; window -1 sends nothing; first update unsmoothed.
     - ``core_reset``, ``align``; gate-level runs from random starts
     - covered
   * - R7
     - serious
     - scan_en held at 1 leaves gated flops untimed in shift.
     - func holds scan_en at 0, shift leaves it free with its input delay.
     - sign-off timing in mode shift; scan shift simulation of all chains
     - partly
   * - R8
     - serious
     - Saturating angle sums stop the phase loop.
     - Angles wrap; saturation only on magnitudes, the frequency term and LLRs.
     - ``workload`` (carrier offset wrapping the phase several times), ``apsk16_config`` (25 kHz), model run 5
     - covered
   * - R9
     - minor
     - A configuration captured mid-update mixes s2 over the bins.
     - s2 and the smoothing step copied at the update start.
     - ``apsk16_config`` (noise load changed during an update)
     - covered
   * - R10
     - serious
     - The bin-per-cycle butterfly is near 15,500 cells; the block near 59,500.
     - Butterfly budgeted at 12,000 to 15,500; NREG set from the first count; the planned size corrected.
     - first synthesis, cells by unit, in *Lichen-EQ runs*, r01
     - covered
   * - R11
     - serious
     - The north band cannot hold the multipliers and the engine.
     - Narrow coefficient channel; multipliers south of it; engine south of its RAMs.
     - placement run, layout picture, floorplan check and global route (*Lichen-EQ runs*, r08)
     - covered
   * - R12
     - minor
     - The size ceiling was taken from 50,000 cells.
     - None needed: the setting is 66,700, ceiling 100,050.
     - none
     - n/a
   * - R13
     - minor
     - The input ring leaves 49 pairs of slack, not a window.
     - The oldest window is released when its slot C ends, which lets a pair arrive up to 40 pairs ahead of the frame schedule as held (*Lichen-EQ specification*, *Input ring*).
     - ``jitter``, ``overrun``
     - covered

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30 8

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - S1
     - serious
     - Nothing aligns the transform windows with the pilot blocks; a reset in mid-traffic misaligns them for good.
     - Discard pairs after a core reset until the marker rises; window 0 starts 16 pairs later.
     - ``align``, ``core_reset``, ``align_offsets`` (32 offsets of the pilot period)
     - covered
   * - S2
     - serious
     - Each new coefficient set steps the carrier phase under the phase loop.
     - Rotate each column of the new H by minus its polarization's predicted loop phase.
     - ``workload`` (carrier offset, updates and bank switches, bit-exact)
     - partly
   * - S3
     - serious
     - Band-edge bins 16 and 48 both fold onto one symbol-rate bin (about -15 dB).
     - The engine writes bins 16 and 48 at half value, in the model too.
     - ``workload``; model symbol error on a shaped carrier in *Lichen-EQ test plan*
     - covered
   * - S4
     - serious
     - A pause in the samples leaves the ring reading old laps until a reset.
     - Every frame waits for its window; sticky underrun bit.
     - ``underrun``
     - covered
   * - S5
     - serious
     - Status from core to ring can be lost for good.
     - Status snapshot every 256 core cycles.
     - ``ring_reset``, ``overrun``, ``reset_sweep`` (``underrun`` set before a ring reset alone, read after it)
     - covered

Review of the changed specification
-----------------------------------

The pilot-aided phase and frequency reference changed the specification and the model. A
review of the changed specification gave the findings below. "Model" in the last column
means the model tests of *Lichen-EQ test plan*, *Symbol error*. None of them has run on
RTL yet, since the cases are regenerated from the RTL that implements the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30 8

   * - id
     - severity
     - finding
     - resolution
     - test or run
     - status
   * - C1
     - must
     - The +-22.4 kHz range was met with no margin. The budget left out the gain of the noise load, the pilot centre at symbol 39.75 and the phase error from data tails.
     - The first update that measures alpha writes its estimate unsmoothed, so the unrotated first estimate never reaches the second bank. A numeric budget in *Demap arithmetic*, *Tracked offset range*.
     - Model run 5 (both modulations, 0.6 rad mixing, +-22.4 and +-25 kHz, register defaults, no symbol error from the second bank) and run 7 (alpha error)
     - model
   * - C2
     - must
     - With a lost or zero input the correlation sum is 0, the CORDIC gives a gamma near 100 degrees and alpha jumps.
     - The CORDIC's final x is compared with 1024, 14 dB below the weakest sum at -6 dB. Below it the pair starts a new frame as after a reset (gamma 0, no alpha, unsmoothed write). The loops keep their own frequency (``loop_freq_valid`` 0) if the previous pair passed, and restart from a valid zero if it failed too, as at the first pair after a lost input returns, since they ran on empty symbols through the loss. Keeping the old reference instead would let a long loss shrink the estimate until no later pair correlates.
     - Engine-level test of a lost input in ``test_acquisition.py``, seen to fail with the threshold at 0; ``test_reference_check_at_minus_6_db``; ``signal_loss`` (one pilot period of zero input at -15 kHz, first bank after the return bit-exact, 179 errors with the frequency handed over invalid); engine unit bench updates 6 and 12 (second failed check in a row)
     - covered
   * - C3
     - should
     - A noise load of 1024 shrinks the symbols to 0.941 and leaves little margin at -6 dB input.
     - Reset value 288, above the no-saturation bound of 257. The covered input range (nominal to -6 dB) is stated in *Engine arithmetic*, *Noise load*.
     - ``test_defaults.py``; model run 7 at -6 dB, where 32APSK has 1 or 2 errors in one strongly mixed draw (listed miss)
     - partly
   * - C4
     - should
     - Alias copies add the out-of-band noise and fold adjacent-carrier residue.
     - The channelizer stopband assumption and the 3 dB noise penalty are stated in *Noise load* and listed in the test plan's observations.
     - none, an assumption on the input
     - listed
   * - C5
     - should
     - The requirements ask for a 64-bin update, the engine estimates 33 bins.
     - Recorded as a deviation in *Matrix engine* and *Sequence*. ``eng_cycles`` counts the whole update with its 64 coefficient writes.
     - Engine unit testbench counts of ``eng_cycles``
     - listed
   * - C6
     - should
     - After a missed pair the loops restart from their own frequency, although alpha could be measured over two periods.
     - Left out to keep the engine small, stated in *Loop hand-over* and listed in the test plan's observations.
     - ``missed_pilot`` after regeneration
     - listed
   * - C7
     - should
     - The windows were said to lie 32 symbols from the pair's centre.
     - 16 symbols (32 pairs), in *Phase reference of a new estimate* and *Channel estimate*.
     - text
     - done
   * - C8
     - should
     - h = r(alpha, 4) overflows 12 bits for alpha of 32,760 and more. The phasor CORDIC's widths were not given.
     - h is 13-bit signed (-2048 to 2048), the angles are taken mod 65536. x, y and z of the phasor CORDIC are 18-bit signed, checked over all 65,536 angles.
     - Model (the model's arithmetic is unbounded, so these widths are exact)
     - done
   * - C9
     - should
     - No unit forms H_new or holds the rotated values, and the adder's R source in pass 1b was wrong.
     - A pilot-removal unit with its registers, stages and outputs in *Datapath units*. R comes from its stage 2 register.
     - Engine unit testbench after the RTL change
     - open
   * - C10
     - should
     - The first-update state and the cycles of ``eng_pass1_busy`` were not defined, and the accumulators read unwritten RAM.
     - Flag ``first`` set by ``core_rst``, cleared at ``eng_done``; accumulators held at zero while it is set. ``eng_pass1_busy`` is high in update cycles -1 to 389.
     - Engine unit testbench after the RTL change
     - open
   * - C11
     - note
     - When ``dmp_switch`` acts and where 21 F is formed.
     - Period 0, ticks 4 to 7. r(21 F, 5) is formed before tick 4 and held.
     - Demap unit testbench after the RTL change
     - open
   * - C12
     - note
     - Correlation precision falls with the square of the level, the Noise load text carried change history, and the cell estimate missed the CORDICs and accumulators.
     - Level range and rounding stated in *Channel estimate*, history removed from *Noise load*. The cell estimate waits for synthesis of the changed engine.
     - Synthesis of the changed engine
     - partly

Spare-cell plan review
----------------------

The plan for the spare cells of release 1.2 was reviewed against the requirements, the
released flow and the sign-off command's help before the flow was changed. Its findings S1
to S5 appear here as SP1 to SP5, since S1 to S5 name the second review's findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30 8

   * - id
     - severity
     - finding
     - resolution
     - test or run
     - status
   * - SP1
     - serious
     - Spares created after global placement are missing from the floorplan database, on which the starting utilization is judged, so the figure would leave them out.
     - The groups are created unplaced in the floorplan, and the utilization script fails on a floorplan whose spare cells are not all there.
     - Utilization script on run r20's floorplan: 53.8% with the 1,024 spare cells counted; the same floorplan with the spares removed (fault ``spares_lost``, also in the own checks' fault run) fails
     - covered
   * - SP2
     - serious
     - A dont_touch flop stops the tree builder, and a spare flop off a chain fails the floorplan check and the chain view.
     - Gates, ties and tie nets dont_touch and fixed; spare registers fixed only, scan flops with a tied data input on a clk leaf and on a chain.
     - Spare-cell view checked against the final database and against the list written at placement; clock report (skew within 60 ps); floorplan check; scan shift simulation through all 16 chains. Run r19: floorplan check passed with the spares unchanged after detailed placement. Run r22 (release 1.2, ``make signoff`` from an empty build): SIGNOFF PASS, clock report 53.5 ps at SS, scan shift through all 16 chains of 572 (clk) and 206 flops, spare-cell view check 1,024 cells as placed and fixed
     - covered
   * - SP3
     - serious
     - A trial judged by the release's configuration has no frozen table, so it judges nothing and a damaged trial cannot fail.
     - The trial has its own configuration with the locked limits, its own database and GDS, and a frozen table that starts from the release's final database and keeps base layers, pins and outline.
     - ``make trial`` with frozen's figures; ``make trial-fault``, the routed trial with one spare cell moved by the trial script, failing the frozen check. Run r23 on release 1.2's database: frozen 3 of 3 (0 cells moved, 110 nets rerouted), routing, DRC, LVS and timing pass; the moved-cell variant fails frozen (runs r21 and r23)
     - covered
   * - SP4
     - serious
     - A trial that connects only gate inputs never reaches a spare register, and the incremental router also moves neighbouring wires and clock trunks.
     - The trial connects the group's register too, is timed by sign-off, and the own clock report runs on its database.
     - Trial record: setup, hold and clk skew beside the release's. Run r23: the register's data input and the 29 gate inputs connected; setup +6.8 ps (release +6.9), hold 2.7 ps at FF (2.8), clk skew 54.0 ps in the clock report (53.5), sign-off's timing passes
     - covered
   * - SP5
     - minor
     - Telling the structure check about tied spares with open outputs would need an allow entry with no true reason if they raise nothing.
     - The structure check is run verbosely on the release build; an entry is added only for an item that is raised.
     - ``signoff run --only structure -v`` on the builds of runs r20 and r22: no item raised, no allow entry
     - covered

Coverage
--------

The bench runs named above pass bit-exactly on the RTL (``signoff run --only bench``). Where
a row reads "partly", this is what is still missing:

* R3: the workload shows an update of 1,027 cycles at NREG 12, and the assertion on pass 1
  finds it ended at every window a start of every case. A refused pair cannot be forced
  from the ports, so the refusal path itself is not exercised at the top level.
* R8, S2: the workload's loop phases cross the wrap 6 and 14 times at 5 kHz;
  ``apsk16_config`` runs at 25 kHz, the edge of the tracked range, and the model's run 5
  covers +-22.4 and +-25 kHz over eight channel draws (*Lichen-EQ test plan*, *Symbol
  error*). The top-level bench runs one channel draw at the range's edge.
* R5, S1: ``reset_sweep`` runs in the default set, ``align_offsets`` (223,972 cycles) only
  when asked for. The sweep leaves out the offsets within 0.5 ns of a ``ring_clk`` edge
  (*Lichen-EQ test plan*). The assertions of the ring and the core side act only in RTL
  simulation. Sign-off's mutation check simulates without them, and a ring send at every
  edge while core-ready is low changes no port, so that mutant remains a listed survivor.
* R7: the routed design is timed in mode shift, where every gated flop is timed, and the scan
  shift simulation passes through all 16 chains. In run r13 hold in shift is met at every
  corner (15.1 ps at SS), and in run r18, release 1.1, too (15.0 ps at SS).

R4 and R6 are covered by sign-off's gate-level runs of the bench on the final netlist of run
r08, from three random starts and from all ones. R11 is covered by the same run, whose global
route had no overflow on any layer.
