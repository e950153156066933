r15: area levers at synthesis, floorplan and placement
======================================================

Release 1.0.1 started at 58.0% utilization (standard cells with taps and macros over the core
less the keep-out, 57.2% of the whole core), against the 54% target. On this outline 54%
leaves 9,476 um2 for standard cells and taps, 1,136 um2 less than release 1.0.1 had at the
floorplan. Each lever below was synthesized and floorplanned from the RTL of commit 072cfdc,
and the promising ones were placed with timing repair (global placement, scan stitching,
detailed placement with setup repair, 5 threads).

Where the area is
-----------------

Release 1.0.1's netlist at the floorplan, by unit and class (``scripts/area_table.tcl`` on a
synthesis whose cells carry their unit's name and which is otherwise equal cell for cell),
in um2:

======== ========== =========== ========== ======= =========== ========
unit     scan flops clock gates arithmetic buf/inv other logic total
======== ========== =========== ========== ======= =========== ========
u_eng    1,241.1    0.3         1,045.9    254.0   1,692.4     4,233.7
u_bfly   593.8      0.3         1,142.9    147.9   621.3       2,506.1
u_fft    772.0      0.3         660.5      137.2   710.4       2,280.4
u_dmp    399.9      1.4         235.1      66.6    449.8       1,152.8
u_ctl    97.3       0.6         5.0        15.1    69.9        187.8
u_ring   75.1       0.0         0.2        12.9    43.6        131.8
top      0.0        0.0         0.0        0.0     0.7         0.7
total    3,179.2    2.8         3,089.5    633.7   3,588.1     10,493.2
share    30.3%      0.0%        29.4%      6.0%    34.2%
======== ========== =========== ========== ======= =========== ========

Taps add 119.1 um2. Arithmetic is mostly XNOR2x2 and XOR2x2 (16,170 cells, 2,589 um2),
because the xp sizes of XOR, NAND, NOR, AOI and OAI were excluded from mapping and the x1
and x2 sizes are 1.2 to 1.7 times wider.

Levers
------

===================================== ============ =========== ============ ===============
synthesis setting                     cells, taps  utilization whole core   SLVT at synth
===================================== ============ =========== ============ ===============
release 1.0.1                         10,612.3     58.0%       57.2%        11.6%
ABC output load 1.0 fF (was 3.9)      10,596.6     57.9%       57.1%
ABC delay target 850 ps (was 760)     10,610.2     58.0%       57.2%
xp sizes mapped, xp33 included        9,110.7      52.7%       52.0%        20.4%
xp sizes mapped, xp33 excluded        9,332.4      53.5%       52.8%        23.8%
the same, load 1.0 fF                 9,327.1      53.5%       52.7%
the same, load 1.0 fF, target 850 ps  9,324.2      53.5%       52.7%
===================================== ============ =========== ============ ===============

ABC's load and delay target move the area by less than 0.2%, so its mapping here is not
bound by either. Allowing the xp sizes recovers 1,280 to 1,500 um2. The two xp variants
were placed with repair:

=============================== ============== ============== ==============
after detailed placement        release 1.0.1  xp33 excluded  xp33 included
=============================== ============== ============== ==============
global placement WNS            -93.6 ps       -81.0 ps       -113.8 ps
detailed placement WNS          -34.4 ps       -16.8 ps       -45.6 ps
detailed placement TNS          -1,115 ps      -298 ps        -2,592 ps
standard-cell area              11,080.6 um2   9,516.6 um2    9,435.9 um2
SLVT share                      n/a            20.4%          19.3%
=============================== ============== ============== ==============

With xp33 mapped, repair left 29 ps more on the worst path than without, for 81 um2 less.
The xp5 and xp67 sizes were kept and xp33 stays excluded, with the hold buffers (which the
old pattern had covered). The netlist starts at 53.5%, and placed timing is better than
release 1.0.1's, since the smaller cells shorten the wires. The register lever (pipeline
registers and delay lines) was not needed and was not tried, so the RTL is unchanged.
Pin access of the xp cells is judged at detailed routing (see the run that routes this
netlist).
