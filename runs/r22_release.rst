r22: release 1.2 from an empty build folder
============================================

Run r22 is ``make signoff`` at commit 2377117 on a fresh clone with an empty build folder,
8 threads, in one go. It took 2 h 41 min (GDS after 2 h 06 min, sign-off 22 minutes, then
the project's own scripts and the view checks), and make returned 0::

    SIGNOFF PASS lichen_eq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own scripts: 5 passed, 0 failed
    view checks: 14 passed, 0 failed

Commit 2377117 differs from run r20's commit 928b9db in two ways that reach the layout or
its judgement:

* Commit c2aec25: the global-route stage repairs slew a second time on the final global
  routes, then legalizes and routes globally once more. In run r20 setup and hold repair and
  the new routes after legalization had left net ``u_eng.read_data[106]`` (an OAI21xp5
  driving 48 um) at 296 ps on global routes, above the 256 ps that the first repair aims at,
  and it reached 341.5 ps after detailed routing against the 320 ps limit. The second repair
  found 5 slew violations over 256 ps, sized 2 cells up (that driver to OAI21x1) and put 6 buffers on
  3 nets; setup and hold at global route stayed as in run r20 (-26.7 ps before the routed
  ECO, 8.7 ps of hold at FF). Tried first on run r20's tree database, the stage gave a worst
  pin of 253.7 ps on global routes.
* Commit 2377117: the pending row for that slew item is removed, so the run is judged with
  nothing pending.

The synthesized netlist is byte for byte that of runs r18 (release 1.1) and r20, and so is
the scan netlist. ``signoff run --only structure -v`` on this build raised nothing (6 of 6
items, no unlisted constant output, unread input or undriven pin), so the spares need no
``[[allow]]`` entry.

Release run
-----------

On the same build, ``signoff run signoff/lichen_eq.toml --release --out
build/signoff/release`` passed in 21 minutes (peak 9.3 GB), its record check comparing the
figures that the run had written into ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lichen_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check reads not applicable in both runs, because the clone stands outside the
project's work folder; ``signoff lock`` passes in the project (67 locked files unchanged,
no pending row).

``make check-views-faults`` on the build passed the undamaged views (14 of 14) and caught
20 of 20 damaged copies, the three spare-cell faults among them (a moved line, a dropped
line, a database with one spare gate moved and one resized)::

    undamaged views pass: 14 passed, 0 failed
    20 caught, 0 missed

Figures beside release 1.1
--------------------------

=================================== ================== ==================
figure                              release 1.1 r18    release 1.2 r22
=================================== ================== ==================
starting utilization                53.5%              53.8%
standard cells with taps, floorplan 9,332.4 um2        9,427.5 um2
cells after synthesis (netlist)     76,463             76,463
standard-cell area, routed          9,943.4 um2        10,010.7 um2
cells, routed                       82,887             83,562
setup SS, func                      +8.6 ps            +6.9 ps
hold FF (both modes)                6.7 ps             2.8 ps
hold SS, shift                      15.0 ps            18.8 ps
hold SS, func                       18.9 ps            18.8 ps
hold buffers, func after the tree   656                558
hold buffers, shift                 757                798
hold buffers, global route          4                  2
hold buffers, all                   1,417              1,358
ECO threshold swaps                 0                  22
clk skew SS, sign-off clocks check  45.4 ps            52.3 ps
clk skew SS / FF, own clock report  55.8 / 36.3 ps     53.5 / 42.9 ps
clk mean insertion SS / FF          522.5 / 293.4 ps   458.4 / 257.2 ps
clock slew TT, worst pin            29.1 ps            32.6 ps
port skew SS, func                  13.0 ps            20.2 ps
worst signal slew SS                0.3047 ns          0.2818 ns
SLVT share                          22.71%             22.01%
wire length                         352,886 um         356,344 um
static drop VDD / VSS               2.36% / 2.40%      2.35% / 2.39%
power on the workload               106.4 mW           106.6 mW
detailed routing                    76 min             64 min
=================================== ================== ==================

Slack, hold, clock slew, port skew, signal slew, drop and power are sign-off's; the skew and
insertion of the own clock report are ``scripts/clock_report.tcl`` on the final database and
its SPEF. Power by group, in mW, release 1.1 in brackets: registers 9.573 (9.504), clock
5.397 (5.251), logic 10.032 (10.077), macros 81.580 (81.580); leakage 1.309.

What the spares changed: 1,024 cells and 95.2 um2 at the floorplan (0.3 points of starting
utilization); the routed standard-cell area is 67.3 um2 above release 1.1's. 64 more clk
sinks take most of the 0.15 mW more clock power, and every clk chain holds four or five
flops more (572 against 567 or 568). The latest clk sink is a spare register
(``spare_50_flop``) at both corners. The mean insertion fell from 522.5 to 458.4 ps at SS;
its cause was not analysed in this run. Hold at FF fell from 6.7 to 2.8 ps, on a register-file
write address (``u_ctl.u_writer.pair_count[3]`` to ``u_ctl.u_ring_high`` ``waddr_in[3]``,
50 ps hold requirement); it is met but thin. Setup is 1.7 ps below release 1.1's.

Spare groups on the final database
----------------------------------

``scripts/spare_report.tcl`` (``make record-reports``): 64 groups, 1,024 cells, the worst
standard cell 32.3 um from a group (``wire16183``, a port buffer on the die edge); the worst
cell of a unit 17.5 um (phase and demap).

================== ======== ========= =========
cells              count    mean um   worst um
================== ======== ========= =========
added by the flow  10,223   6.9       32.3
u_bfly             16,991   6.5       14.6
u_ctl              1,327    6.4       14.8
u_dmp              8,038    7.2       17.5
u_eng              29,793   6.9       15.0
u_fft              15,440   7.4       15.9
u_ring             726      5.6       13.9
================== ======== ========= =========

The weighted registers (control and narrowing) stand 5.5 um from a group on average, the
others 7.3 um. Setup repair after the tree sized four spare registers and repair at global
route one; each was restored before legalization, and the spare-cell view check found every
spare cell as placed. The chains hold 572 flops each in the clk domain and 206 in chain 15.

Worst paths
-----------

``scripts/path_report.tcl`` on the final database (ps):

=================== =============================== ============================== ===== ===== ===== ====== ======= ====== =======
check               start                           end                            depth cells wires skew   uncert. CRPR   margin
=================== =============================== ============================== ===== ===== ===== ====== ======= ====== =======
setup SS func +6.9  u_bfly.booth[60]                u_bfly.u_x_real.partial[3][16] 15    758.7 63.5  -75.7  -27.0   +59.1  -36.3
hold FF func +2.8   u_ctl.u_writer.pair_count[3]    u_ctl.u_ring_high waddr_in[3]  3     60.0  15.1  +26.9  8.0     +12.6  50.0
hold SS shift +18.8 u_eng.u_angle.loop_frequency[3] u_dmp.u_loop.restart_freq[3]  4     95.7  0.9   +75.7  8.0     +13.3  7.5
=================== =============================== ============================== ===== ===== ===== ====== ======= ====== =======

Depth counts clock-to-output as a stage. Skew is capture minus launch clock arrival; the
margin is the library's setup or hold time. The setup path loses 76 ps to skew between the
butterfly's booth registers and its partial-product registers; the FF hold path is a write
address that reaches the register file 26.9 ps after its launch against a 50 ps hold
requirement; the SS shift path is the worst hold of shift and func alike.

Clock tree
----------

``scripts/clock_tree_report.tcl`` at SS: 8,595 clk sinks (8,580 register and 15 macro clock
pins) behind 857 cells, in 18 levels; 8,068 of the registers sit at levels 13 and 14. The
mean insertion of 458.4 ps lies in:

================================ =========== ============== ===========
part                             all sinks   register sinks macro sinks
================================ =========== ============== ===========
port drive                       23.5        23.5           23.5
wires                            38.2        38.2           35.3
clock buffers                    234.0       234.2          114.5
clock gates                      24.6        24.7           0.0
balance delay cells              113.0       112.9          129.3
builder's delay buffers          25.2        25.0           142.6
total                            458.4       458.5          445.3
================================ =========== ============== ===========

Buffers take half of the insertion, and the delay cells that the balance adds to the early
branches and that the builder puts ahead of the macros another 138 ps on average. That is
the base for a later clock-power job; no change was made here.

Stage times
-----------

From the start: synthesis and floorplan 2 minutes, global placement 17, detailed placement
25, the tree and shift hold 40, global routing 50, detailed routing 120 (64 minutes in the
router, seven passes: 21,277, 2,912, 2,043, 39, 4, 4, 0; peak 27.8 GB), the ECO 123, the GDS
126. Sign-off took 22 minutes.

The ECO swapped 22 cells to SLVT for setup and found no pin over 300 ps of slew.

The metal-only trial on this build is run r23 (record *r23: metal-only trial on release
1.2's database*).
