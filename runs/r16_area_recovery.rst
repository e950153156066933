r16: the recovered netlist from an empty build folder
======================================================

Run r16 is ``make signoff`` at commit 3a0aa18 on a fresh clone with an empty build folder,
8 threads, in one go: 3 h 42 min of wall time and 28.0 GB of peak memory. CI dry runs and
the global-route experiment of run r17 (4 threads, from 04:52) shared the machine during
placement and detailed routing. make returned 2::

    SIGNOFF FAIL lichen_eq (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own scripts: 4 passed, 1 failed (clock_report)
    view checks: 13 passed, 0 failed

The netlist maps the xp5 and xp67 sizes (run r15) and the scan chains are reordered along
the clock tree. The own scan-shift simulation passed on all 16 chains in their new order,
and the utilization script passed on the floorplan (53.5%). It starts at 53.5% utilization and meets the 54% target. Two clock-tree
misses keep it from being a release:

* ``clocks`` fails on clock slew at TT, 92.4 ps against 60 ps at the clock pin of
  ``u_dmp.llr_valid``, 10 of 8,722 register clock pins over. That flop stands near the LLR
  pins on the east edge, on the free-running tree, whose leaves all lie west of x = 119 um.
  The tree builder joined it to leaf ``clkbuf_4_14__f_clk_regs``, 80 um away.
* The own clock report reads 66.4 ps of clk skew at SS against 60 ps (42.5 ps at FF). The
  earliest sink is ``u_ctl.u_reset_sync.second_stage`` at 446.0 ps, the latest
  ``u_dmp.step_low[9]`` at 512.4 ps, the mean 493.6 ps. Release 1.0.1 read 44.1 ps.

Figures
-------

=================================== ================== ==================
figure                              release 1.0.1 r14  r16
=================================== ================== ==================
starting utilization                58.0%              53.5%
the same, of the whole core         57.2%              52.8%
standard cells with taps, floorplan 10,612.3 um2       9,332.4 um2
cells after synthesis               75,909             76,473
standard-cell area, routed          11,700.7 um2       10,010.6 um2
cells, routed                       87,457             83,327
SLVT share (own script)             11.8%              21.8%
setup SS, func                      +5.1 ps            +7.3 ps
hold FF (both modes)                4.8 ps             4.0 ps
hold SS, shift                      15.1 ps            21.7 ps
hold buffers, func after the tree   1,356              608
hold buffers, shift                 1,919              1,018
hold buffers, global route          16                 9
ECO threshold swaps                 128                60
wire length                         386,935 um         353,484 um
static drop (worst rail)            2.38%              2.40%
power on the workload               110.6 mW           106.6 mW
=================================== ================== ==================

Slack, hold and static drop are sign-off's. Hold at FF fell by 0.8 ps and stays above
zero with the 8 ps uncertainty inside it. The scan order cut the hops between different
clock leaves from 5,667 to 818 (``6_1_scan_order.rpt``).

Stage times: detailed placement ended 31 minutes in, the clock tree 55, global routing 75,
detailed routing 164 (82 minutes in the router), the ECO and GDS 174 and the views 190.
Sign-off took 25 minutes, the own scripts 11 and the view checks 3.

Detailed routing
----------------

The first pass left 21,421 violations, against 16,806 in release 1.0.1, and the router
needed seven passes instead of six (21,421, 2,938, 2,001, 56, 6, 6, 0). Its 82 minutes at 8
threads compare with 74 in release 1.0.1; the first pass took 24.7 minutes against 29.6,
and the second and third ran beside the r17 experiment. ``scripts/route_markers.tcl`` on the
first pass's markers (``7_2_route_drc.rpt-0.rpt``) and the routed database:

==================== ========= ======== ============= ========
region               area um2  markers  markers/um2   share
==================== ========= ======== ============= ========
standard-cell rows   24,796.7  18,973   0.77          88.6%
macro pin edges      2,103.1   931      0.44          4.3%
other macro edges    2,894.7   730      0.25          3.4%
bank channel         427.5     546      1.28          2.5%
keep-out edges       320.0     241      0.75          1.1%
==================== ========= ======== ============= ========

Most markers are end-of-line keep-out (44%) and rechecks (31%), and 75% lie on M2.
By the cell under each marker's centre:

================ ========= ======== =============
cell             area um2  markers  markers/um2
================ ========= ======== =============
xp sizes         4,432.6   11,387   2.57
other logic      1,018.0   1,949    1.91
scan flops       3,181.3   4,451    1.40
buffers          1,378.7   957      0.69
taps             119.1     32       0.27
fill or none     11,734.7  2,645    0.23
================ ========= ======== =============

The xp cells draw a third more markers per um2 than the other logic cells, because their
pins sit closer together on M1 and their M2 access hits the end-of-line rules. The bank
channel is the densest region, with the channel's hold buffers and bank select logic at its
mouth. The router still cleared every marker in a few minutes of passes past the third, so
no padding or density change was tried; the cost is about 8 minutes of routing.

Power
-----

By group and unit on the workload, from sign-off's instance power (``scripts/power_table.py``;
release 1.0.1 split by unit through ``scripts/unit_map.py``), in mW:

========== ========== ======== ======== ======== ========
release    registers  clock    logic    macros   total
========== ========== ======== ======== ======== ========
1.0.1      9.720      5.493    13.776   81.580   110.570
r16        9.539      5.366    10.163   81.580   106.649
========== ========== ======== ======== ======== ========

=================== ======== ======== ======== ======== ======== ======== ========
unit or cells       u_bfly   u_fft    u_eng    u_dmp    u_ctl    u_ring   flow
=================== ======== ======== ======== ======== ======== ======== ========
1.0.1, logic        4.255    3.612    1.035    0.854    0.033    0.001    3.985
r16, logic          3.010    2.605    0.729    0.601    0.022    0.001    3.193
1.0.1, registers    2.732    4.065    1.239    1.319    0.341    0.025    0.000
r16, registers      2.644    3.989    1.226    1.315    0.340    0.025    0.000
=================== ======== ======== ======== ======== ======== ======== ========

The flow column holds the placement and repair buffers, port buffers and hold buffers
(clock tree and macros are the same rows in both). The recovered area is in the logic: the
smaller cells switch less capacitance, so the butterfly, transform and engine logic dropped
by 28 to 30% and the hold buffers from 0.285 to 0.104 mW. Leakage rose from 1.310 to
1.320 mW with the larger SLVT share. Macro power is the stated estimate in both.

What failed or went unchecked
-----------------------------

* ``clocks`` (slew at TT) and the own clock report (skew at SS) fail, as above. The first
  stands in ``signoff/pending``; the second is listed in the README, because the locked
  pending list takes only sign-off's items. A buffer beside the far flop, tried on r16's placement,
  brought its slew down but made it 69 ps late (skew 92.6 ps on placement estimates), so
  it was not kept. A copy of the leaf buffer, driven from the same parent net, brought it
  from 81 to 53 ps at SS on estimates beside the leaf buffer and to 22 ps placed halfway,
  with the skew unchanged (48.4 ps) and the worst clock pin then at 48.1 ps. The flow uses
  the halfway copy since commit b739181. The skew's cause was not found in this run: after
  routing the free-running leaves arrive first and the demap's gated branches last. It was
  found later (run record *r18: release 1.1 from an empty build folder*): the ECO stage had
  moved five of the free-running tree's delay buffers to SLVT.
* ``signoff run --release`` was not run, since the run did not pass.
* ``make check-views-faults`` was not run on this build.
* The markers of release 1.0.1's first pass were never written, so the comparison by region
  rests on the totals alone.
