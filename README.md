# Lichen-EQ

Lichen-EQ is the dual-polarization frequency-domain equalizer and APSK demapper of one
72 MHz carrier of a feeder-link gateway receiver. It takes X and Y samples at 137.5 MS/s,
transforms them in 64-point windows at 50% overlap, multiplies each bin by a 2x2 complex
matrix that a matrix engine refreshes from pilot blocks, transforms back, tracks the carrier
phase of each polarization from a pilot-aided reference and sends 5-bit max-log LLRs for
16APSK or 32APSK. It is one flat ASAP7 block, `lichen_eq`, with nine SRAM macros, for
1.1 GHz at the slow corner (0.63 V, 100 C).

![Routed block](runs/layout.png)

Routed block of run r24: macros dark, the process-monitor keep-out pink, registers coloured
by unit (transform blue, butterfly orange, engine green, phase and demap red, control
purple, ring brown), the 64 spare-cell groups framed in black, other cells and fill grey.

**Status: signed off, release 1.3.** Run r24 is `make signoff` at commit 3612a52 on a fresh
clone with an empty build folder, in one go (3 h 33 min at 8 threads on a replacement
machine, detailed routing 95 minutes). It gave `SIGNOFF PASS` for `lichen_eq`, and the
project's own scripts (5 of 5) and view checks (14 of 14) passed on the same database.
Release 1.3 is the commit that records run r24. It differs from commit 3612a52 in documents
and in checks that `make signoff` runs after the layout, and those were run again on r24's
build at the release commit: `signoff run --release` passed (28 checks, record 17 of 17),
the view checks passed 16 of 16 (the two SDC load checks among them), `make
check-views-faults` caught 21 of 21 damaged views, `make check-own-faults` caught 20 of 20
damaged inputs, and `signoff lock` passes in the project. The figures below come from run r24 unless a row
names another source (run record *r24: release 1.3 from an empty build folder*). Commits on
main after release 1.3 change documents, the model's precision search and the model test of
the exponent only; RTL, constraints and flow are release 1.3's.

Release 1.3 is a new layout of four mends, each with a test that fails on release 1.2 and
passes now (run record *r24*):

* A status snapshot taken in the `eng_done` cycle counts that update, so its count and
  length belong together (control bench scenario `snapshot`).
* No Gram word can saturate: the normalizing exponent takes one from e when a bound on a
  column's power and the noise load could reach 2^17 (*Engine arithmetic*, *Normalizing
  exponent*), and *Precision* gives the measured differences from a floating-point
  inverse (model test `test_exponent`, engine unit bench, case `mixed_channel`).
* A failed reference check after a failed one, as at the first pilot pair after a lost
  input returns, restarts the demap loops from zero frequency as after a reset; a single
  failed check leaves them their own (*Engine arithmetic*, *Loop hand-over*; case
  `signal_loss`).
* The hand-off SDC files source their common part from their own folder, and a view check
  reads each from a scratch folder.

Release 1.3 also holds CI's floorplan check to the 54% starting utilization on the floorplan
database (53.9% in run r24), and corrects seven statements of *Lichen-EQ interface* and the
specification. The layout is new: the synthesized netlist has 116 more cells than release
1.2's. The routed threshold-swap ECO stays in the flow; in run r24 it swapped no cell for
setup and one driver for slew. The spare-cell trial (`make trial`, outside `make signoff` and
CI) last ran on release 1.2's database at commit 7a41ff8 (run r23) and was not repeated on
release 1.3's.

Release 1.2 (the commit that records runs r22 and r23; sign-off run r22 at commit 2377117)
added 64 groups of spare cells (16 RVT cells each, a scan register among them) for
metal-only changes, created in the floorplan, placed and fixed after global placement, and
held through every repair; the spare-cell list is a checked view. Its metal-only trial (run
r23, `make trial`) connected all 30 inputs of spare group 06 to nets nearby, rerouted 110
nets and moved no cell; frozen, routing, DRC, LVS and timing passed, and the same trial with
one spare cell moved fails the frozen check (`make trial-fault`).

Release 1.1 (commit 32cb9d5, run r18) recovered standard-cell area on the outline of release
1.0.1 without changing what the block does: synthesis maps the xp5 and xp67 cell sizes (run
r15), repair may swap and size them (run r17), and the scan chains are reordered along the
clock tree. It started at 53.5% utilization against release 1.0.1's 58.0%, inserted 1,417
hold buffers instead of 3,291, and drew 106.4 mW instead of 110.6 mW.

Releases are named by commit; the repository carries no tags. Release 1.0 is commit d523624
(figures of run r13 at commit 8d36302). Release 1.0.1 is commit 330bd49 (run r14); it changes
no layout against release 1.0, corrects the hand-off views, gates the RTL assertions on
their reset and adds the bench case phasor_reset. Release 1.1 is commit 32cb9d5 (run r18 at
commit 16a8d84), and release 1.2 commit 48292a8 (run r22 at commit 2377117). Each release
stays buildable from its commit.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.1 GHz (0.909 ns) at SS | met, setup +7.2 ps at SS in func, extracted (release 1.2: +6.9 ps) | sign-off |
| hold | every corner, both modes | met, worst 4.0 ps at FF on a register-file write address (release 1.2: 2.8 ps); 14.4 ps at SS | sign-off |
| register ring clock | 100 MHz, asynchronous | met in func and shift; crossings bounded to 1.8 ns | sign-off |
| scan shift | 100 MHz, 16 chains | timed in shift; all 16 chains shift a pattern end to end in gate simulation | sign-off, own script |
| sample input delay | 410 ps | met; inputs registered at the west edge | sign-off |
| LLR output delay | 500 ps | met | sign-off |
| port registers' clock | near the mean arrival | met, port skew 12.1 ps at SS in func, 27.2 ps in shift (release 1.2: 20.2 ps) | sign-off clocks check |
| outline | rectangle 1.3:1, 54% starting utilization | 199.152 x 153.360 um (30,542 um2); met, 53.9% at the floorplan on the specification's definition (standard cells with taps and macros over the core less the keep-out), the 1,024 spare cells counted, 53.2% of the whole core; release 1.2: 53.8%, release 1.0.1: 58.0% | floorplan report, own script, CI floorplan check |
| keep-out | 20 x 20 um, centred, 40% up, no cells, no M1-M5 | placement and M1-M5 routing blockage; M6 and M7 gaps left to the chip | CI, sign-off |
| signal layers | M1 to M7 | routed on M2 to M7, no router violation, no open or short | sign-off |
| slew and load | Liberty limits | met; worst slew 0.289 ns against 0.32 ns at SS | sign-off |
| clock slew | 60 ps | met, 35.4 ps at TT | sign-off clocks check |
| static IR drop | 3% per rail | 2.35% VDD, 2.39% VSS, map in `runs/ir_drop.png` | sign-off |
| SLVT share | at most 32% of cells | 22.1% | own script |
| clock skew | 60 ps at the registers | clk 46.3 ps at SS, 29.9 ps at FF (macros counted as sinks; sign-off's clocks check 46.3 ps); mean insertion 477.1 ps at SS (release 1.2: 53.5 ps, 458.4 ps) | own script |
| power | | 106.5 mW on the workload (release 1.2: 106.6 mW; macros by stated power, an estimate); by group in the r24 record, by unit in the r18 record | sign-off, `scripts/power_table.py` |
| cells | about 50,000 (ceiling 100,050) | 76,579 standard cells and 9 macros in the synthesized netlist (sign-off's synth_cells); 83,883 placed and routed with the spares; engine register file at 12 entries | sign-off, synthesis report |
| spare cells | room for metal-only changes | 64 groups of 16 cells (1,024 cells, 95.2 um2) counted in the starting utilization; every standard cell within 29.4 um of a group, each unit's within 17.0 um (run r24); a metal-only trial through one group passed frozen, routing, DRC, LVS and timing on release 1.2's database (run r23) | own scripts, spare-cell view check, `make trial` |
| 64-bin update | within 4,096 cycles at 12 entries | 1,027 cycles | bench, `FIGURE update_cycles` |
| LLR rate | one X/Y pair per 16 cycles | 16 cycles | bench, `FIGURE llr_interval_cycles` |
| carrier offset | tracked range stated | +-25 kHz; the model locks by the second bank at 0, +-22.4 and +-25 kHz, eight channel draws, both modulations | model tests |
| bit-exact to the model | every narrowing rounds half up, then saturates | 12 of 12 default bench cases pass, on the RTL and on the synthesized and final netlists; signal_loss, mixed_channel and align_offsets pass on the RTL | sign-off, `make bench-extra` |

The design is one flat level, so there is no hierarchy to time flat. Figures that touch the
register files and SRAMs rest on their typical-only timing views and stated power, and are
estimates.

## Closed and open

Closed:

* Specification, interface notes, design review table, Python model and RTL of every unit,
  at full size. The RTL froze at commit 05f189a and changed after that only for the faults
  named in the commit messages (registers that synthesis merged, the default noise load, the
  pilot-aided carrier reference, a refused-pair counter that no input could raise, and in
  release 1.3 the status snapshot of an update's last cycle, the Gram exponent and the loop
  hand-over after a lost input). Commit d3df56d changed only simulation-only code, and
  synthesis gives the same netlist byte for byte.
* Self-checking top-level testbench, written from the interface notes, with twelve cases in
  the default set, which sign-off runs (twelve runs at most), and three more that `make
  bench-extra` runs in CI: the sweep of all 32 alignment offsets, a lost pilot period
  (signal_loss) and a strongly mixed channel at a high noise load (mixed_channel). All pass
  bit-exactly and to the exact LLR cycle. Sign-off's design, bench, coverage (97.3% of lines,
  92.8% of branches) and mutation checks (28 of 30, 19 of 20) pass, and CI runs them.
* Every RTL assertion waits until its domain's reset has acted, so simulations that start
  from random register values pass (60 runs, ten seeds).
* Constraints for modes func and shift, and the flow from synthesis to GDS: scan
  replacement and stitching, floorplan, power grid, placement, a clock tree with one leaf for
  each clock gate and macro and balancing across them, hold repair in both modes, routing,
  fill, the threshold-swap ECO for setup and slew on the routed database, extraction and GDS.
* Sign-off: `SIGNOFF PASS` in run r24 (release 1.3), and `signoff run --release` passes on
  its build; release 1.2 passed the same in run r22, release 1.1 in run r18 and release 1.0.1
  in run r14.
* Own scripts on the routed netlist: scan shift through all 16 chains, four-state reset,
  SLVT share, clock skew and insertion delay; and the starting utilization on the floorplan,
  judged against 54% (53.9% in run r24, the spares counted), also by CI's floorplan check.
* Area recovery: the xp5 and xp67 sizes in mapping and repair and the scan order along the
  clock tree (runs r15 to r18). The other levers measured, ABC's load and delay target,
  moved area by less than 0.2% (run r15); the register lever was not needed.
* Spare cells for metal-only changes, specified in *Lichen-EQ specification*, section Spare
  cells, and built by the flow: 64 groups of 16 RVT cells with a scan register each,
  created in the floorplan, placed and fixed after global placement, held through every
  repair (runs r19, r20, r22 and r24). The starting utilization counts them (53.9% in run r24)
  and the script fails on a floorplan without them. The spare-cell list is a checked view,
  and the metal-only trial passed on release 1.2's database (run r23).
* Hand-off views by `make views`. Each corner and mode has a late timing model for setup and
  an early one for hold, both equal to the block's own port timing within 0.01 ps at its port
  loads. `make check-views` checks every view against its database, the models one-sided
  (at most 1 ps optimistic, 0.5 ps pessimistic), and `make check-views-faults` catches every
  damaged copy, optimistic models among them. The SDC views load whole from any working
  directory, which a view check shows by reading each from a scratch folder.

Open and known weaknesses of release 1.3, none of them a sign-off miss:

* Setup has 7.2 ps and hold at FF 4.0 ps, the latter on a register-file write address
  (`u_ctl.u_writer.pair_count[2]` to `u_ctl.u_ring_high` `waddr_in[2]`) with a 50 ps hold
  requirement; met, but thin, and a metal-only change has little room.
* The Gram bound of the exponent uses one bit of each part, because finer bounds cost more
  area than the 54% starting utilization left (54.7% with six bits, 54.2% with three). A
  column with all four parts in the upper half of their range then takes the smaller
  exponent at any load, and one with two or three when the load is large, which costs those
  bins two bits of their Gram words. The
  precision of *Engine arithmetic* is measured, not derived, and no bound is claimed: below
  Gram condition 10 the coefficients differ from a floating-point inverse by 0.66 LSB on
  average over random bins, and searches have found single coefficients 31.4 LSB off there
  (a bin with the reduced exponent, 1.6 LSB off at the full one) and 182.1 LSB off below
  condition 100.
* signal_loss and mixed_channel run on the RTL only: sign-off's bench takes twelve runs, so
  its gate simulations, coverage and mutants see the twelve default cases, and the new logic
  reaches the netlists through sign-off's equivalence and RTL comparison. The status snapshot
  of the `eng_done` cycle is tested in the control unit bench only, because no top-level case
  can aim an update's end at a snapshot cycle.
* The spare-cell trial last ran on release 1.2's database (run r23). It needs about 30 GB in
  its incremental detailed route, can stop on a pin without an access point (DRT-1231) of an
  untouched net, and only group 06 was tried.
* Detailed routing took 95 minutes in run r24 (64 in run r22 on the earlier machine); the
  first pass left 22,057 markers and the router cleared them in six passes.
* Three mutants survive in every draw. Two (a ring send while core-ready is low, a bin RAM
  read enable held high) are caught by RTL assertions, but sign-off's mutation check runs
  without assertions and the bench may not reach inside the design to check macro pins or
  crossing signals. The third, the phasor's running flag left set at reset, changes no port:
  the case phasor_reset resets the core inside the phasor's run and passes with the flag's
  reset removed. The test plan gives the argument for each.
* 32APSK at -6 dB input has one or two symbol errors in 448 on one strongly mixed channel
  draw. The first bank after a core reset starts up to 19.7 degrees off at 22.4 kHz.
* The reset sweep leaves out the 29 of 210 offsets that fall within 0.5 ns of a `ring_clk`
  edge.
* Release 1.3 inserted 1,267 hold buffers (719 for shift), release 1.2 1,358 (798) and
  release 1.0.1 3,291 (1,919). On release 1.0.1's placement, every same-leaf scan hop that
  still needed hold repair started at a flop that setup repair had moved to SLVT or LVT;
  that was not addressed.
* Sign-off's RTL comparison rests 595 of 8,837 registers' next states on 64 random runs of
  20,000 cycles (run r24) rather than a proof.

## Running

The project needs the machine's tools: Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed
off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutation checks, the bench cases outside sign-off's set, the flow to detailed placement without timing repair, `signoff --early` on the placed database, the floorplan check (the starting utilization on the floorplan database among it), the model tests |
| `make bench-extra` | builds the top-level bench and runs align_offsets, signal_loss and mixed_channel, which sign-off's twelve-run bench leaves out |
| `make place` | synthesis, scan replacement, floorplan, power grid, global placement, scan stitching, detailed placement with timing repair, into `build/flow/` |
| `make final` | the flow on to the clock tree, routing, fill, the threshold-swap ECO on the routed database, extraction and `build/flow/final.gds` |
| `make views` | hand-off views into `build/flow/views`: GDS, abstract LEF, late (setup) and early (hold) Liberty for SS and FF in func and shift, netlist, chain list, spare-cell list, SPEF, SDC |
| `make check-views` | checks each view against the database it came from; `make check-views-faults` requires each check to fail on a damaged copy |
| `make signoff` | the whole flow to GDS with the ECO, the views, `signoff run --record`, the own scripts and the view checks (hours; outside CI) |
| `make trial` | the metal-only trial on a finished build: one spare group connected to nets nearby on the final database, the touched nets rerouted, then `signoff run signoff/lichen_eq_trial.toml --only frozen,routing,drc,lvs,timing` and the clock report on the trial database |
| `make trial-fault` | the routed trial with one spare cell moved; its frozen check must fail |
| `make record-reports` | worst paths, the clk tree's levels and insertion, and the spare groups' reach, on the final database |
| `make picture` | the layout picture `runs/layout.png` from the final database, spare groups framed |
| `python3 scripts/ir_map.py --vdd V --vss V out.png` | the static drop map from sign-off's `ir/VDD.voltage.csv` and `ir/VSS.voltage.csv` |
| `make check-own-faults` | runs the own scripts on damaged inputs and requires each to fail |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 model/exponent_sweep.py` | the engine's coefficient precision against a floating-point inverse, the figures of *Engine arithmetic*, *Precision* (about 7 minutes with its 14 worker processes) |
| `signoff run signoff/lichen_eq.toml` | the whole sign-off run |
| `signoff run signoff/lichen_eq.toml --release` | the release bars, on a finished build |

`build/` is expected to be a link to a folder outside the checkout; the flow rebuilds a
stage when the content of its inputs changes.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the SRAM macros with the pins of their LEF |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | top-level testbench and unit benches |
| `tests/` | generated bench cases, model tests, floorplan-check tests |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks (floorplan, scan shift, four-state reset, SLVT share, utilization, clock skew), view checks, picture and drop-map generators |
| `signoff/` | sign-off configurations (the block, and the spare-cell trial), their shared part, locked limits |
| `doc/` | specification, interface, integration notes, review, verification and test plan |
| `runs/` | run table, run records, sign-off figures (`signoff.csv`), the layout picture and the drop map |
