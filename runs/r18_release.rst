r18: release 1.1 from an empty build folder
===========================================

Run r18 is ``make signoff`` at commit 16a8d84 on a fresh clone with an empty build folder,
8 threads, in one go: 3 h 23 min of wall time and 28.3 GB of peak memory. A CI dry run
(4 threads, 37 minutes) and a few clock analyses of runs r16 and r18 (up to 4 threads)
shared the machine during placement, the tree and global routing. make returned 0::

    SIGNOFF PASS lichen_eq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own scripts: 5 passed, 0 failed
    view checks: 13 passed, 0 failed

On the same build, ``signoff run signoff/lichen_eq.toml --release --out
build/signoff/release`` passed, with its record check comparing the figures that the run
had written, and ``make check-views-faults`` caught 17 of 17 damaged views::

    SIGNOFF PASS lichen_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    17 caught, 0 missed The lock check reads not applicable in both runs, because the clone stands outside
the project's work folder; ``signoff lock`` passes in the project.

The synthesized netlist is byte for byte that of run r16. Three changes since r16 reach the
layout:

* Commit dcea955: the ECO stage swaps no cell that drives a clock net. In run r16 its setup
  swaps had moved five of the free-running tree's delay buffers (``clock_delay_*``, whose
  names carry no ``clk``) to SLVT, since a path's pins include its clock path. The
  free-running registers then arrived about 35 ps early and the routed clk skew read
  66.4 ps at SS. The fixed ECO stage, run again on r16's routed database and extraction,
  gave 49.2 ps at SS and 39.6 ps at FF (own clock report), with the stage's worst setup
  (+7.3 ps) and hold (4.0 ps) as before.
* Commit b739181 (in r16's source but after its run): a register more than 40 um from its
  leaf buffer moves to a copy of that buffer placed halfway. Three moved in r18.
* Commit b45e72e: a register leaf with more than 16 registers is cut into groups of at most
  16, each further group on a copy of the leaf buffer at its centre. In r16 one such leaf
  drove 21 crossing registers over 28 um and read up to 79 ps of clock slew at TT routed
  (67 ps at SS on placement estimates). On r16's placement the tree stage with both mends
  put the worst register clock pin at 40.6 ps at SS on estimates, with skew 48.4 ps and
  setup +0.3 ps after the tree. In r18 four leaves were split; the worst clock pin read
  41.7 ps at SS on estimates after the tree, and 29.1 ps at TT in sign-off.

Commit f99874c (repair may swap and size the mapped xp cells, run r17) is routed here for
the first time.

Figures
-------

=================================== ================== ================== ==================
figure                              release 1.0.1 r14  r16                r18
=================================== ================== ================== ==================
starting utilization                58.0%              53.5%              53.5%
the same, of the whole core         57.2%              52.8%              52.8%
standard cells with taps, floorplan 10,612.3 um2       9,332.4 um2        9,332.4 um2
cells after synthesis               75,909             76,473             76,473
standard-cell area, routed          11,700.7 um2       10,010.6 um2       9,943.4 um2
cells, routed                       87,457             83,327             82,887
SLVT share (own script)             11.8%              21.8%              22.7%
setup SS, func                      +5.1 ps            +7.3 ps            +8.6 ps
hold FF (both modes)                4.8 ps             4.0 ps             6.7 ps
hold SS, shift                      15.1 ps            21.7 ps            15.0 ps
hold SS, func                       n/a                22.0 ps            18.9 ps
hold buffers, func after the tree   1,356              608                656
hold buffers, shift                 1,919              1,018              757
hold buffers, global route          16                 9                  4
ECO threshold swaps                 128                60                 0
clk skew at SS, own report          44.1 ps            66.4 ps            55.8 ps
clk skew at FF, own report          39.1 ps            42.5 ps            36.3 ps
clock slew at TT, worst pin         n/a                92.4 ps            29.1 ps
port skew at SS, func               42 ps              45.0 ps            13.0 ps
wire length                         386,935 um         353,484 um         352,886 um
static drop (worst rail)            2.38%              2.40%              2.40%
power on the workload               110.6 mW           106.6 mW           106.4 mW
=================================== ================== ================== ==================

Slack, hold, clock slew, port skew, static drop and power are sign-off's; skew is
``scripts/clock_report.tcl`` on the final database and its SPEF. Worst setup at SS and worst
hold at FF are both better than release 1.0.1's (+8.6 against +5.1 ps, 6.7 against 4.8 ps).
Hold in shift at SS is 0.1 ps below release 1.0.1's 15.1 ps; it is not the worst hold of
the block. The hold of r14 at SS in func was not recorded in its run record.

Hold buffers: release 1.0.1 inserted 3,291 in all (1,356 in func after the tree, 1,919 in
shift, 16 at global route), r18 1,417 (656, 757 and 4). The scan order along the tree cut
the hops between different clock leaves from 5,706 to 822 (``6_1_scan_order.rpt``), and
the scan shift simulation of the final netlist passed on all 16 chains in their new order.

Clock: signoff's clock check passed with 29.1 ps of clock slew at TT at its worst pin
(``u_ctl.u_cross.cfg[74]``), against 60 ps, and 13.0 ps of port skew at SS against
45.45 ps. The own report reads 55.8 ps of clk skew at SS, from the estimate RAM's clock pin
(``u_eng.u_estimate_ram``, 490.3 ps; macros are aimed 10 ps ahead of the registers) to
``u_eng.u_cmul.high[91]`` (546.1 ps), mean 522.5 ps; at FF 36.3 ps. That is within the
60 ps limit but 11.7 ps more than release 1.0.1; the global-route estimate after the tree
was 51.2 ps. The mean insertion rose from 469.5 to 522.5 ps at SS. Sign-off's own skew
figure is 45.4 ps.

The ECO made no setup swap, because routed setup was already above its 5 ps margin; it
moved two slew drivers to SLVT (8 pins over 300 ps of extracted slew before, 3 after, all
under the 320 ps limit).

Stage times from the start: synthesis 2 minutes, floorplan 3, detailed placement 25, the
clock tree and shift hold 46, global routing 59, detailed routing 143 (76 minutes in the
router), the ECO 146, the GDS 151 and the views 165. Sign-off took about 27 minutes, and
the own scripts with the view checks 11.

Detailed routing
----------------

The first pass left 21,603 violations (r16 21,421, release 1.0.1 16,806) and the router
needed seven passes (21,603, 2,862, 1,838, 42, 2, 2, 0): 76 minutes at 8 threads against
82 in r16 and 74 in release 1.0.1. The first pass took 22.0 minutes, the second 28.5.
``make route-markers`` on the first pass's markers and the routed database:

==================== ========= ======== ============= ========
region               area um2  markers  markers/um2   share
==================== ========= ======== ============= ========
standard-cell rows   24,796.7  19,364   0.78          89.6%
macro pin edges      2,103.1   930      0.44          4.3%
other macro edges    2,894.7   542      0.19          2.5%
bank channel         427.5     480      1.12          2.2%
keep-out edges       320.0     287      0.90          1.3%
==================== ========= ======== ============= ========

By the cell under each marker's centre:

================ ========= ======== =============
cell             area um2  markers  markers/um2
================ ========= ======== =============
xp sizes         4,479.9   11,817   2.64
other logic      954.0     2,109    2.21
scan flops       3,180.0   4,133    1.30
buffers          1,329.4   846      0.64
taps             119.1     23       0.19
no cell          11,801.9  2,675    0.23
================ ========= ======== =============

As in r16, the markers sit in the rows and on M2 (16,350 of 21,603), mostly end-of-line
keep-out (9,692) and rechecks (6,616); the xp cells draw 2.64 markers per um2 against 2.21
for other logic. The router clears them in its usual seven passes, two minutes more than
release 1.0.1 took, so no padding or density change was made.

Power
-----

By group and unit on the workload, from sign-off's instance power (``scripts/power_table.py``;
release 1.0.1 split by unit through ``scripts/unit_map.py``), in mW:

========== ========== ======== ======== ======== ========
release    registers  clock    logic    macros   total
========== ========== ======== ======== ======== ========
1.0.1      9.720      5.493    13.776   81.580   110.570
1.1 (r18)  9.504      5.251    10.077   81.580   106.412
========== ========== ======== ======== ======== ========

=================== ======== ======== ======== ======== ======== ======== ========
unit or cells       u_bfly   u_fft    u_eng    u_dmp    u_ctl    u_ring   flow
=================== ======== ======== ======== ======== ======== ======== ========
1.0.1, logic        4.255    3.612    1.035    0.854    0.033    0.001    3.985
1.1, logic          3.006    2.596    0.729    0.604    0.025    0.001    3.117
1.0.1, registers    2.732    4.065    1.239    1.319    0.341    0.025    0.000
1.1, registers      2.648    3.969    1.215    1.305    0.341    0.025    0.000
=================== ======== ======== ======== ======== ======== ======== ========

The flow column holds placement, repair, port and hold buffers. The total falls by 4.2 mW,
3.7 mW of it in the logic: the butterfly, transform and engine logic, whose cells the xp
sizes made smaller, draws 28 to 30% less, and the hold buffers draw 0.111 mW instead of
0.285. The clock tree's buffers draw 5.217 mW against 5.460. Leakage is 1.313 mW against 1.310 with the larger SLVT share. Macro power is the
stated estimate in both.

What was not checked
--------------------

* The clk skew's margin is 4.2 ps at SS; it was not tightened further.
* The markers of release 1.0.1's first pass were never written, so the comparison by region
  rests on its total alone.
