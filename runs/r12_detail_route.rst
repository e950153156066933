r12: where the detailed router spent its time
=============================================

Detailed routing took 77 minutes of wall time in run r12, from 08:52 to 10:09, against about
30 minutes in run r11 (as the record of run r12 gives it). Run r13 reused this stage
unchanged. We read the router's log of run r12, the global-route log and report, and the
router's DRC report, and looked for where the violations of the first pass lay and why. The
flow was not changed.

What was read
-------------

* ``7_2_detail_route.log`` of run r12: the per-pass counts, times and the violation tables
  by rule and layer.
* ``7_1_global_route.log`` and ``7_1_global_route.rpt`` of run r12: the resource and
  congestion tables of the first global route and the repair that followed.
* ``7_2_route_drc.rpt`` of run r12. It is empty, because the router writes the markers of its
  last pass only, and that pass ended with none. The first-pass markers were therefore not
  in the build folder.
* The records of runs r11 and r12. No build folder of run r11 exists (its database was lost
  with the machine), so r11 has no router log to compare with.

To place the first-pass violations on the die, the first pass was run once more outside the
flow, in a scratch folder: the fill and routing steps of the flow's detailed-route script on
the global-route database of run r12, stopped after the first pass (``-droute_end_iter 1``),
with the markers written out, at 4 threads instead of 8. The rerun reproduced the first
pass exactly: 16,806 violations, the same table by rule and layer and the same count at every
tenth of the pass, in 49 minutes after 15 minutes of pin access. It did not stop there,
though. The router went on into pass 1 without writing the first-pass markers, and the rerun
was stopped during pass 1 to keep within the time set for this study, so no marker
coordinates were obtained.

Passes
------

The router's log of run r12 (8 threads):

============================  ===========  =========  ==========
step                          violations   wall time  CPU time
============================  ===========  =========  ==========
pin access                    n/a          7.0 min    55.5 min
pass 0 (first route)          16,806       23.8 min   174.5 min
pass 1                        1,904        27.7 min   202.9 min
pass 2                        1,143        11.2 min   79.2 min
pass 3                        14           4.2 min    29.1 min
pass 4 (guide tiles)          1            0.3 min    0.7 min
pass 5 (guide tiles)          0            0.1 min    0.1 min
============================  ===========  =========  ==========

Passes 0 and 1 took 51 of the 67 minutes of routing proper. Pass 1 reroutes only the
workers that hold a marker, and it still took longer than the first route. The peak memory
was 28.8 GB.

The first pass by rule and layer (run r12, from the log):

=============  ======  ======  ======  =====  ======  ======
rule           M1      M2      M3      M4     others  total
=============  ======  ======  ======  =====  ======  ======
eolKeepOut     0       5,469   447     140    6       6,062
Recheck        6       3,829   2,094   319    49      6,297
Short          0       1,313   248     50     105     1,716
Metal Spacing  151     389     911     61     12      1,524
EOL            0       907     116     30     2       1,055
CutSpcTbl      0       0       0       0      152     152
total          157     11,907  3,816   600    326     16,806
=============  ======  ======  ======  =====  ======  ======

M2 holds 71% of the first-pass violations and M3 23%. End-of-line rules (eolKeepOut and EOL)
on M2 alone are 6,376, more than a third of the total. Recheck markers flag areas left for the
next pass to check again rather than a rule of their own. Cut spacing (V3 to V6) is under 1%.

Where they lay
--------------

The table of first-pass markers binned over the die could not be made, because neither the
flow nor the rerun wrote those markers. The only breakdown of run r12's first pass is the
one by rule and layer above. The layers still narrow it down. The clock is routed on M4 to
M7, and those layers with their vias hold 789 of the 16,806 violations (5%), so the clock
trunks are not where the first pass failed, although leaf connections come down to M2 and M3
like any other net. The macro pins are on M4 and the keep-out blocks M1 to M5, so violations
at their edges would show on M4 and below, which does not tell them apart from the standard-
cell rows.

Why
---

Global routing did not see this. After the first global route of run r12 no layer
overflowed, and the usage of the derated tracks was low everywhere:

=====  ===============  ================  =========
layer  derated tracks   reduction (%)     usage (%)
=====  ===============  ================  =========
M2     515,703          39.7              40.9
M3     766,047          31.6              34.4
M4     639,479          25.4              17.5
M5     650,236          26.3              6.7
M6     427,332          31.9              8.8
M7     375,171          32.2              0.4
=====  ===============  ================  =========

These are averages over the die and over gcells of 0.57 um, taken before the repair that
followed in the same stage (slew: 4 cells resized and 17 buffers; setup: 1,571 cells
resized, 1,406 of them threshold swaps, 17 buffers added and 12 removed; hold: 16 buffers).
The second global route after the repair runs without ``-verbose``, so its table is not in
the log, and ``7_1_congestion.rpt`` was not written, because global routing writes it only
when there is overflow. The router's guides follow the same picture: of 723,222 guides,
223,306 lie on M2 and 119,323 on M3, against 13,561 on M4.

The first pass failed locally, not for want of tracks. M2 carries the access to the cells'
M1 pins: pass 0 left 263,707 vias from M1 to M2 and 475,933 from M2 to M3 for 288,398
standard-cell pins, and M2 holds 71% of the markers, most of them end-of-line rules. That
points at pin access in the densest standard-cell rows rather than at routing capacity, but
without the markers this is not settled against the macro pin edges (521 signal pins on one
46.8 um edge of each 64x256 SRAM) or the channel between the coefficient banks, where two
such edges face each other 15 um apart.

Against run r11, run r12 has 6.3% more standard cells (87,457 against 82,282). It also differs
in the RTL (the pilot-aided carrier measurement) and in the 20% slew margin of global-route
repair. A 6% larger netlist alone does not explain a stage about 2.5 times as long.

Not read or not settled
-----------------------

* Run r11 left no router log, so its 30 minutes and its first-pass count cannot be set
  against run r12 pass by pass. The r11 record gives only its cell count (82,282 against
  87,457 in run r12) and its M6 and M7 usage (8.3% and 0.6%, against 8.8% and 0.4%).
* The global-route usage after the repair, per gcell, was not written by the flow. The
  per-layer figures above are from before the repair and are die averages.
* Where the first-pass violations lay (macro edges, pin areas, the clock tree or the dense
  logic) is not settled. The next attempt should run a copy of the flow's script with
  ``-drc_report_iter_step 1``, which writes the markers after every pass, rather than rely on
  ``-droute_end_iter 1``, which did not stop this OpenROAD build after pass 0. It needs about
  15 minutes of pin access and 49 minutes for pass 0 at 4 threads, and 26 GB of memory.
* The load on the machine during run r12's detailed route was not recorded. The record of
  run r12 notes a CI run only during its first 40 minutes, which ended before routing.
