Lichen-EQ runs
==============

One line per run that decided something. WNS and TNS are setup at SS in func (0.909 ns,
27 ps uncertainty, 5% derate), hold is the worst hold slack at FF. Up to r06 they come from
placement parasitics before any clock tree, r07 and r19 from placement parasitics after it, r11 from
the flow's timing on extracted parasitics, and the other runs from the sign-off run. Cells are standard cells after the stage,
taps, fill and decaps aside. DRC is the router's own count after detailed routing.

==== ========= =================== ========= ========= ====== ======== ===== ========= ======== =============================
run  commit    stage reached       WNS (ps)  TNS (ns)  hold   overflow DRC   area um2  cells    record
==== ========= =================== ========= ========= ====== ======== ===== ========= ======== =============================
r01  d35e1c8   global placement    -624.9    -197.7    n/a    n/a      n/a   9,567     70,265   `r01_first_synthesis.rst`
r02  5d03191   detailed placement  -91.7     -26.5     n/a    n/a      n/a   10,635    79,435   `r02_engine_pipelining.rst`
r03  7a238e4   detailed placement  -53.5     -4.9      n/a    n/a      n/a   10,519    77,872   `r03_synthesis_target.rst`
r04  538ace7   detailed placement  -55.7     -4.3      n/a    n/a      n/a   10,513    77,708   `r04_reciprocal.rst`
r05  69cc902   detailed placement  -55.2     -3.1      n/a    n/a      n/a   10,541    77,856   `r05_repair_cells.rst`
r06  37d6bb7   detailed placement  -22.1     -0.9      n/a    n/a      n/a   10,386    76,892   `r06_multiplier_fanout.rst`
r07  2882bd3   clock tree          -12.3     -0.0      -15.0  n/a      n/a   10,988    81,164   `r07_clock_tree.rst`
r08  25ebce4   GDS and sign-off    -13.7     -0.0      -19.3  0        0     11,004    81,269   `r08_first_full_pass.rst`
r09  533e82a   GDS and sign-off    -8.6      -0.0      met    0        0     11,213    83,687   `r09_frozen_rtl.rst`
r10  51bc187   ECO and sign-off    met       0.0       met    0        0     11,213    83,687   `r10_eco.rst`
r11  fcae934   ECO and sign-off    +6.8      0.0       5.3    0        0     n/a       82,282   `r11_closure_flow.rst`
r12  503e091   clean sign-off run  +5.1      0.0       4.8    0        0     11,701    87,457   `r12_clean_signoff.rst`
r13  8d36302   ECO and sign-off    +5.1      0.0       4.8    0        0     11,701    87,457   `r13_release.rst`
r14  330bd49   clean sign-off run  +5.1      0.0       4.8    0        0     11,701    87,457   `r14_release.rst`
r15  072cfdc   detailed placement  -16.8     -0.3      n/a    n/a      n/a   9,517     79,692   `r15_area_levers.rst`
r16  3a0aa18   clean sign-off run  +7.3      0.0       4.0    0        0     10,011    83,327   `r16_area_recovery.rst`
r17  f99874c   global route        -4.4      -0.0      8.1    0        n/a   9,941     82,875   `r17_xp_repair.rst`
r18  16a8d84   clean sign-off run  +8.6      0.0       6.7    0        0     9,943     82,887   `r18_release.rst`
r19  928b9db   clock tree          -0.7      -0.0      6.8    n/a      n/a   9,921     82,706   `r19_spare_placement.rst`
r20  928b9db   sign-off, slew miss +5.2      0.0       1.9    0        0     10,010    83,556   `r20_spare_release.rst`
r21  523128b   metal-only trial    -1.2      -0.0      2.0    n/a      0     10,010    83,556   `r21_spare_trial.rst`
r22  2377117   clean sign-off run  +6.9      0.0       2.8    0        0     10,011    83,562   `r22_release.rst`
r23  7a41ff8   metal-only trial    +6.8      0.0       2.7    n/a      0     10,011    83,562   `r23_spare_trial.rst`
r24  3612a52   clean sign-off run  +7.2      0.0       4.0    0        0     10,042    83,883   `r24_release.rst`
==== ========= =================== ========= ========= ====== ======== ===== ========= ======== =============================

The area of r01 is the scan netlist's standard-cell area at the floorplan, before repair.
The TNS of r07, r08 and r09 is -13.3 ps, -32.4 ps and -18.4 ps. Run r11 put the RTL of
commit b24cf89 through the flow of commit fcae934; its database was lost with the machine
before its cell area was read. Run r13 reused the stages of r12 up to detailed routing,
whose inputs it shares byte for byte, and ran the ECO and everything after it anew. Run r14
is release 1.0.1, built from an empty folder in one go, and its layout equals r13's. Run r21 is
the spare-cell trial on run r20's database (script of commit 523128b); its area and cells are
r20's, since the trial adds no cell. Run r23 is the same trial on run r22's database (script
of commit 7a41ff8).
``signoff.csv`` holds the main figures of run r24, written by ``signoff run --record`` in
that run, and sign-off's record check compares each later run with it; until run r24 it
held those of run r22, before that those of run r18, and before that those of runs r13 and r14, which are equal. ``r12_detail_route.rst``
studies the detailed routing of run r12, which r13 reused.

Run r15 placed the xp variant of the lever study (RTL of 072cfdc, DONT_USE of r16, 5
threads). Run r16 is the recovered netlist from an empty folder; it fails sign-off on clock
slew at one flop and the own skew limit, so it is not a release. Its layout picture is
``r16_layout.png``, made by ``scripts/placement_picture.py`` from its final DEF. The hold of
r17 is the flow's own at global route, at FF.

Run r18 is release 1.1, built from an empty folder in one go at commit 16a8d84. Run r22 is
release 1.2, built the same way at commit 2377117, and run r24 release 1.3, at commit
3612a52. The layout picture ``layout.png`` and the drop map ``ir_drop.png`` are from run
r24, made by
``scripts/placement_picture.py`` from its final DEF and by ``scripts/ir_map.py`` from
sign-off's voltage files.

``precision_sweep.txt`` (run record *Precision sweep of the engine model*) is the output of
``python3 model/exponent_sweep.py`` with its defaults on release 1.3's engine model. It holds
the random-bin sweep and the local searches that *Engine arithmetic*, *Precision* quotes;
the script is deterministic, and a second run gave the same output.

Releases are named by commit. Release 1.0 is commit d523624, which records run r13 of commit
8d36302. Release 1.0.1 is commit 330bd49, run r14. Release 1.1 is the commit that records run r18
of commit 16a8d84, release 1.2 the commit that records run r22 of commit 2377117, and
release 1.3 the commit that records run r24 of commit 3612a52.

RTL freeze
----------

The RTL froze at commit 05f189a, which registers the sample inputs at the boundary. Each
later RTL change names its reason (a report, a review finding or a failing test) in its
commit message.
