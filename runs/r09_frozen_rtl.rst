r09: the frozen RTL to GDS, whole sign-off run
==============================================

The frozen RTL (commit 05f189a, sample inputs registered) through the whole flow of commit
533e82a: the fixes of r08 (hold repair in shift after the tree, M5 straps at 1.08 um over
the macros, a tie cell for each constant) and ``make final`` from synthesis to GDS on 8
threads. ``signoff run signoff/lichen_eq.toml --record`` then ran every check in modes func
and shift at SS, TT and FF, and wrote ``runs/signoff.csv``.

Stages
------

=====================  =========  =========  ========  =========  =========  ========
stage                  setup SS   hold FF    overflow  DRC        area um2   cells
=====================  =========  =========  ========  =========  =========  ========
detailed placement     -26.2 ps   n/a        n/a       n/a        n/a        n/a
clock tree (func)      -0.3 ps    6.4 ps     n/a       n/a        11,027     81,906
hold repair in shift   n/a        17.1 ps    n/a       n/a        11,207     83,666
global route (flow)    -0.2 ps    8.1 ps     0         n/a        11,213     83,687
extracted (flow)       -8.6 ps    1.4 ps     0         0          11,213     83,687
sign-off               -8.6 ps    met        0         0          11,213     83,687
=====================  =========  =========  ========  =========  =========  ========

The registered sample inputs removed the port-to-macro hold misses of r08, and hold repair
after the tree now converged: 1,638 hold buffers in func, then 1,760 more in shift with a
20 ps margin. Global routing used 17.6% of the tracks (487,856 um of guides) with no
overflow. Detailed routing took 31 minutes and ended with no violation.

Sign-off
--------

``SIGNOFF FAIL`` with 23 checks passed, among them gatesim, equiv, structure, crossings
(apart from the stale row below), placement, macros, grid, routing, power, DRC, LVS,
parasitics, clocks, electrical, SDC, constrained, exceptions, coverage and mutants. The
failures named crossings, electrical and record were rows of ``signoff/pending`` that the
fixes had emptied (the shift crossings of the sample ports, the tie-cell slew, the missing
record). What still misses::

    fail setup/func/SS: -0.00857 ns (at least 0), u_bfly.u_coef.coef[19]$_SDFF_PP0_/QN to
         u_bfly.u_x_imag.partial[0][8]$_DFF_P_/D; 5 of 17426 endpoints miss, by 0.01841 ns in all
    fail hold/shift/SS: -0.016371 ns (at least 0), scan_in[10] to u_eng.u_phasor.z[15]$_DFFE_PP_/SI;
         1 of 25699 endpoints miss
    fail drop/VDD: 5.3229 % (at most 3), 37.3 mV at u_fft.u_output_ram.u_macro
    fail drop/VSS: 6.5797 % (at most 3), 46.1 mV at u_fft.u_delay1.u_delay_ram.u_macro
    fail registers: 855 of 7680 registers' next states differ from the RTL

==================  =========  =========
figure              r08        r09
==================  =========  =========
setup SS            -13.7 ps   -8.6 ps
hold func FF        -19.3 ps   met
hold shift SS       -76.8 ps   -16.4 ps
slew misses         8          0
IR drop VDD         6.2%       5.3%
IR drop VSS         9.8%       6.6%
power               114.2 mW   114.4 mW
synthesized cells   70,341     71,124
==================  =========  =========

The denser M5 over the macros cut the drop by a third, but the two FFT macros on the die's
south and east edges remain the worst points, farthest from the chip grid's landing points.
The RTL comparison misses are the merged registers described in r08.

The project's own scripts (``scripts/own_checks.sh``): scan shift passes through all 16
chains in 665 cycles, the four-state reset simulation passes, SLVT is 11.1% of 83,687
cells, utilization 60.5%, and the clock report fails at 158.7 ps of skew at SS (74.3 ps at
FF) against 60 ps.
