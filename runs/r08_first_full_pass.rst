r08: first full pass to GDS and a whole sign-off run
====================================================

The r06 placement (RTL of commit 37d6bb7) went through the balanced clock tree of r07,
global routing with repair, fill, detailed routing, extraction and GDS, and then through
``signoff run signoff/lichen_eq.toml`` with every check, in modes func and shift at SS, TT
and FF. The flow scripts were those of commit 25ebce4 with the filler list of 32a0cac. The
sample inputs were not yet registered (commit 05f189a came after this placement).

Stages
------

=====================  =========  =========  ========  =========  =========  ========
stage                  setup SS   hold FF    overflow  DRC        area um2   cells
=====================  =========  =========  ========  =========  =========  ========
clock tree (flow)      -12.3 ps   -15.0 ps   n/a       n/a        10,988     81,164
global route (flow)    -7.3 ps    -11.6 ps   0         n/a        11,004     81,269
extracted (flow)       -13.7 ps   -17.5 ps   0         0          11,004     81,269
sign-off               -13.7 ps   -19.3 ps   0         0          11,004     81,269
=====================  =========  =========  ========  =========  =========  ========

Global routing used 17% of the tracks with no overflow on any layer after three extra
iterations. Its first incremental pass after repair stopped with::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (301, 140) usage=65535 limit=3400

so the stage now routes the repaired placement afresh. Filler placement then stopped with
``DPL-0050 No fillers found for LVTN`` until each threshold flavour had its own fillers.
Detailed routing took 34 minutes on 8 threads (27 GB peak) and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The run gave ``SIGNOFF FAIL``: 10 checks passed (design, bench, coverage, mutants, size,
corners, sdc, constrained, exceptions, goals). The other failures were rows of
``signoff/pending`` written before any routed database existed, under which nothing failed
any more: gatesim, equiv, structure, placement, macros, grid, routing, antenna, power, DRC,
LVS, parasitics and clocks all passed their own items. The checks that missed:

====================  ===================================================================
check                 figure and cause
====================  ===================================================================
slack, setup func SS  -13.7 ps over 5 endpoints, in the butterfly's Booth products
slack, hold func FF   -19.3 ps over 48 endpoints, sample ports into the input-ring register
                      files (TT: -9.0 ps over 39)
slack, hold shift     -76.8 ps at SS over 28 endpoints, scan_in into the first cell of each
                      chain, cut in the functional constraints that the flow repairs with
electrical, slew      8 pins, worst 0.98 ns against 0.32 ns, on the net of the one tie-low
                      cell that synthesis made for every constant 0
ir                    6.2% on VDD at the output RAM, 9.8% on VSS at the first-stage delay
                      RAM, against 3%
crossings, shift      the sample ports, false paths in shift, counted as asynchronous
rtl                   855 of 7,638 registers' next states and 5 macro inputs differ in the
                      random-cycle comparison; the 683 RTL registers without a netlist
                      partner are flops that synthesis merged with equal ones
record                no ``runs/signoff.csv`` yet
====================  ===================================================================

Other figures of the run: power 114.2 mW on the workload at 0.909 ns (macros by their
stated power, so an estimate), signal wire 361,660 um, die 30,542 um2. DRC ran the kit's
deck on 64 of the die's 320 windows and found nothing outside the 15 rules that stock blocks
break too (25,152 markers there, not judged). LVS traced metal and vias to the cells' pins,
since the kit has no LVS deck, with the macros as black boxes.

The project's own scripts on the same database (``scripts/own_checks.sh``):

====================  =========  ============================================================
check                 result     figure
====================  =========  ============================================================
scan shift            pass       16 chains (15 of 533 or 534 flops, one of 206), 662 cycles
four-state reset      pass       llr_valid, llr_data and ring_sdo known from the first cycle
SLVT share            pass       11.3% of 81,269 cells
utilization           report     59.7% of the core less the keep-out
clock skew            fail       clk 169.2 ps at SS (447 to 616 ps), 77.1 ps at FF; ring_clk
                                 16.5 ps
====================  =========  ============================================================

With extracted parasitics the gated branches of clk lie within 31 ps of each other at SS
(525 to 556 ps), so the balancing of r07 held. The spread comes from within branches and
from two macros clocked late (coefficient bank A 616 ps, bin RAM 613 ps).

Fixes that followed
-------------------

* Sample inputs registered at the boundary (05f189a). The global route of that RTL has
  -21.0 ps setup over 60 endpoints and -2.2 ps hold at one endpoint.
* Shift ports bounded like the other 100 MHz interface (32a0cac).
* A hold repair in shift after the tree, M5 straps at 1.08 um over the macros, and a tie
  cell for each constant (932c6a6).
