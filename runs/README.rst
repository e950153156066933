Lichen-EQ runs
==============

One line per run that decided something. Slack is setup at SS (func mode, 0.909 ns, 27 ps
uncertainty, 5% derate) from placement parasitics, before any clock tree, so hold, overflow
and DRC do not exist yet for these runs. Cells are standard cells after the stage, taps and
fill aside.

==== ========= =================== ========= ========= ====== ======== ===== ========= ======== =============================
run  commit    stage reached       WNS (ps)  TNS (ns)  hold   overflow DRC   area um2  cells    record
==== ========= =================== ========= ========= ====== ======== ===== ========= ======== =============================
r01  d35e1c8   global placement    -624.9    -197.7    n/a    n/a      n/a   9,567     70,265   `r01_first_synthesis.rst`
r02  5d03191   detailed placement  -91.7     -26.5     n/a    n/a      n/a   10,635    79,435   `r02_engine_pipelining.rst`
r03  7a238e4   detailed placement  -53.5     -4.9      n/a    n/a      n/a   10,519    77,872   `r03_synthesis_target.rst`
r04  538ace7   detailed placement  -55.7     -4.3      n/a    n/a      n/a   10,513    77,708   `r04_reciprocal.rst`
r05  69cc902   detailed placement  -55.2     -3.1      n/a    n/a      n/a   10,541    77,856   `r05_repair_cells.rst`
==== ========= =================== ========= ========= ====== ======== ===== ========= ======== =============================

The area of r01 is the scan netlist's standard-cell area at the floorplan, before repair.
The layout picture of the latest placement is ``placement.png``.
