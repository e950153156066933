# Lichen-EQ

Lichen-EQ is the dual-polarization frequency-domain equalizer and APSK demapper of one
72 MHz carrier of a feeder-link gateway receiver. It takes X and Y samples at 137.5 MS/s,
transforms them in 64-point windows at 50% overlap, multiplies each bin by a 2x2 complex
matrix that a matrix engine refreshes from pilot blocks, transforms back, tracks the carrier
phase of each polarization from a pilot-aided reference and sends 5-bit max-log LLRs for
16APSK or 32APSK. It is one flat ASAP7 block, `lichen_eq`, with nine SRAM macros, for
1.1 GHz at the slow corner (0.63 V, 100 C).

![Routed block](runs/layout.png)

Routed block of run r22: macros dark, the process-monitor keep-out pink, registers coloured
by unit (transform blue, butterfly orange, engine green, phase and demap red, control
purple, ring brown), the 64 spare-cell groups framed in black, other cells and fill grey.

**Status: signed off, release 1.2.** Run r22 is `make signoff` at commit 2377117 on a fresh
clone with an empty build folder, in one go (2 h 41 min at 8 threads). It gave
`SIGNOFF PASS` for `lichen_eq`, the project's own scripts (5 of 5) and view checks (14 of
14) passed on the same database, `signoff run --release` on that build passed (28 checks),
`make check-views-faults` caught 20 of 20 damaged views, and `signoff lock` passes in the
project. Release 1.2 is the commit that records runs r22 and r23; it differs from commit
2377117 only in documents and in the spare-cell trial (its script and its make recipe),
which `make signoff` does not run. The figures below come from run r22 unless a row names
another source (run record *r22: release 1.2 from an empty build folder*).

Release 1.2 adds 64 groups of spare cells (16 RVT cells each, a scan register among them)
for metal-only changes, without changing what the block does: the synthesized netlist is
byte for byte release 1.1's, and the starting utilization is 53.8% with the spares counted.
The groups are created in the floorplan, placed and fixed after global placement, and held
through every repair; the spare-cell list is a checked view.
The metal-only trial on release 1.2's database (run r23, `make trial`) connected all 30
inputs of spare group 06 to nets nearby, rerouted 110 nets and moved no cell; frozen,
routing, DRC, LVS and timing passed, with setup +6.8 ps, hold 2.7 ps and clk skew 54.0 ps,
and the same trial with one spare cell moved fails the frozen check (`make trial-fault`).
Its first run, on run r20's database (run r21), missed setup by 1.2 ps through the way its
script then chose nets.

Release 1.1 (commit 32cb9d5, run r18) recovered standard-cell area on the outline of release
1.0.1 without changing what the block does: synthesis maps the xp5 and xp67 cell sizes (run
r15), repair may swap and size them (run r17), and the scan chains are reordered along the
clock tree. It started at 53.5% utilization against release 1.0.1's 58.0%, inserted 1,417
hold buffers instead of 3,291, and drew 106.4 mW instead of 110.6 mW.

Releases are named by commit; the repository carries no tags. Release 1.0 is commit d523624
(figures of run r13 at commit 8d36302). Release 1.0.1 is commit 330bd49 (run r14); it changes
no layout against release 1.0, corrects the hand-off views, gates the RTL assertions on
their reset and adds the bench case phasor_reset. Release 1.1 is commit 32cb9d5 (run r18 at
commit 16a8d84). Each release stays buildable from its commit.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.1 GHz (0.909 ns) at SS | met, setup +6.9 ps at SS in func, extracted (release 1.1: +8.6 ps) | sign-off |
| hold | every corner, both modes | met, worst 2.8 ps at FF on a register-file write address (release 1.1: 6.7 ps); 18.8 ps in shift at SS | sign-off |
| register ring clock | 100 MHz, asynchronous | met in func and shift; crossings bounded to 1.8 ns | sign-off |
| scan shift | 100 MHz, 16 chains | timed in shift; all 16 chains shift a pattern end to end in gate simulation | sign-off, own script |
| sample input delay | 410 ps | met; inputs registered at the west edge | sign-off |
| LLR output delay | 500 ps | met | sign-off |
| port registers' clock | near the mean arrival | met, port skew 20.2 ps at SS | sign-off clocks check |
| outline | rectangle 1.3:1, 54% starting utilization | 199.152 x 153.360 um (30,542 um2); met, 53.8% at the floorplan on the specification's definition (standard cells with taps and macros over the core less the keep-out), the 1,024 spare cells counted, 53.1% of the whole core; release 1.1: 53.5%, release 1.0.1: 58.0% | floorplan report, own script |
| keep-out | 20 x 20 um, centred, 40% up, no cells, no M1-M5 | placement and M1-M5 routing blockage; M6 and M7 gaps left to the chip | CI, sign-off |
| signal layers | M1 to M7 | routed on M2 to M7, no router violation, no open or short | sign-off |
| slew and load | Liberty limits | met; worst slew 0.282 ns against 0.32 ns at SS | sign-off |
| clock slew | 60 ps | met, 32.6 ps at TT | sign-off clocks check |
| static IR drop | 3% per rail | 2.35% VDD, 2.39% VSS, map in `runs/ir_drop.png` | sign-off |
| SLVT share | at most 32% of cells | 22.0% | own script |
| clock skew | 60 ps at the registers | clk 53.5 ps at SS, 42.9 ps at FF (macros counted as sinks; sign-off's clocks check 52.3 ps); mean insertion 458.4 ps at SS (release 1.1: 55.8 ps, 522.5 ps) | own script |
| power | | 106.6 mW on the workload (release 1.1: 106.4 mW; macros by stated power, an estimate); by group in the r22 record, by unit in the r18 record | sign-off, `scripts/power_table.py` |
| cells | about 50,000 (ceiling 100,050) | 76,463 standard cells and 9 macros in the synthesized netlist (sign-off's synth_cells; Yosys's statistics count 76,464 standard cells, one more than the netlist it writes); 83,562 placed and routed with the spares (sign-off's placement check); engine register file at 12 entries | sign-off, synthesis report |
| spare cells | room for metal-only changes | 64 groups of 16 cells (1,024 cells, 95.2 um2) counted in the starting utilization; every standard cell within 32.3 um of a group, each unit's within 17.5 um; a metal-only trial through one group passes frozen, routing, DRC, LVS and timing (run r23) | own scripts, spare-cell view check, `make trial` |
| 64-bin update | within 4,096 cycles at 12 entries | 1,027 cycles | bench, `FIGURE update_cycles` |
| LLR rate | one X/Y pair per 16 cycles | 16 cycles | bench, `FIGURE llr_interval_cycles` |
| carrier offset | tracked range stated | +-25 kHz; the model locks by the second bank at 0, +-22.4 and +-25 kHz, eight channel draws, both modulations | model tests |
| bit-exact to the model | every narrowing rounds half up, then saturates | 12 of 12 default bench cases pass, on the RTL and on the synthesized and final netlists | sign-off |

The design is one flat level, so there is no hierarchy to time flat. Figures that touch the
register files and SRAMs rest on their typical-only timing views and stated power, and are
estimates.

## Closed and open

Closed:

* Specification, interface notes, design review table, Python model and RTL of every unit,
  at full size. The RTL froze at commit 05f189a and changed after that only for the faults
  named in the commit messages (registers that synthesis merged, the default noise load, the
  pilot-aided carrier reference, a refused-pair counter that no input could raise). Commit
  d3df56d changed only simulation-only code, and synthesis gives the same netlist byte for
  byte.
* Self-checking top-level testbench, written from the interface notes, with twelve cases in
  the default set and a sweep of all 32 alignment offsets when asked for. All pass
  bit-exactly and to the exact LLR cycle. Sign-off's design, bench, coverage (97.2% of lines,
  92.8% of branches) and mutation checks (28 of 30, 19 of 20) pass, and CI runs them.
* Every RTL assertion waits until its domain's reset has acted, so simulations that start
  from random register values pass (60 runs, ten seeds).
* Constraints for modes func and shift, and the flow from synthesis to GDS: scan
  replacement and stitching, floorplan, power grid, placement, a clock tree with one leaf for
  each clock gate and macro and balancing across them, hold repair in both modes, routing,
  fill, the threshold-swap ECO for setup and slew on the routed database, extraction and GDS.
* Sign-off: `SIGNOFF PASS` in run r22 (release 1.2), and `signoff run --release` passes on
  its build; release 1.1 passed the same in run r18 and release 1.0.1 in run r14.
* Own scripts on the routed netlist: scan shift through all 16 chains, four-state reset,
  SLVT share, clock skew and insertion delay; and the starting utilization on the floorplan,
  judged against 54% since commit 1bc0f45 (53.8% in run r22, the spares counted).
* Area recovery: the xp5 and xp67 sizes in mapping and repair and the scan order along the
  clock tree (runs r15 to r18). The other levers measured, ABC's load and delay target,
  moved area by less than 0.2% (run r15); the register lever was not needed.
* Spare cells for metal-only changes, specified in *Lichen-EQ specification*, section Spare
  cells, and built by the flow: 64 groups of 16 RVT cells with a scan register each,
  created in the floorplan, placed and fixed after global placement, held through every
  repair (runs r19, r20 and r22). The starting utilization counts them (53.8% in run r22)
  and the script fails on a floorplan without them. The spare-cell list is a checked view,
  and the metal-only trial passes on the release database (run r23).
* Hand-off views by `make views`. Each corner and mode has a late timing model for setup and
  an early one for hold, both equal to the block's own port timing within 0.01 ps at its port
  loads. `make check-views` checks every view against its database, the models one-sided
  (at most 1 ps optimistic, 0.5 ps pessimistic), and `make check-views-faults` catches every
  damaged copy, optimistic models among them.

Open for release 1.2 (spare cells):

* The metal-only trial needs about 30 GB in its incremental detailed route and can stop on
  a pin without an access point (DRT-1231) of an untouched net; `make trial` then starts a
  new session with that net's wires destroyed too (one such stop in run r23). Only group 06
  was tried.
* Setup has 6.9 ps and hold at FF 2.8 ps in release 1.2; a metal-only change has little
  room, and the trial's script keeps to nets with at least 150 ps of setup slack.

Open and known weaknesses of release 1.2, none of them a sign-off miss:

* The clk skew of release 1.2 is 53.5 ps at SS against the 60 ps limit (release 1.1:
  55.8 ps). The earliest sink is a macro clock pin, aimed 10 ps ahead of the registers, and
  the latest a spare register; the balance works on placement estimates, and the margin was
  not tightened further.
* Hold at FF is 2.8 ps in run r22 (release 1.1: 6.7 ps), on a register-file write address
  with a 50 ps hold requirement; met, but thin.
* The mapped xp cells draw more first-pass routing markers per um2 than other logic (21,277
  after the first pass in run r22, 16,806 in release 1.0.1); the router clears them in
  seven passes and 64 minutes at 8 threads.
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
* Release 1.2 inserted 1,358 hold buffers (798 for shift), release 1.1 1,417 (757) and
  release 1.0.1 3,291 (1,919). On
  release 1.0.1's placement with the new order, every same-leaf scan hop that still needed
  hold repair started at a flop that setup repair had moved to SLVT or LVT; that was not
  addressed.
* Sign-off's RTL comparison rests 595 of 27,967 compare points on random cycles (run r22) rather than
  a proof.

## Running

The project needs the machine's tools: Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed
off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutation checks, the flow to detailed placement without timing repair, `signoff --early` on the placed database, the floorplan check, the model tests |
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
