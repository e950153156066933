r17: repair of the mapped xp cells at global route
===================================================

Run r16 (commit 3a0aa18) maps the xp5 and xp67 sizes, but every repair stage still kept
``*xp*`` in its dont-use list, as it had when synthesis never used them. Repair could
therefore neither swap the threshold of a mapped xp cell nor size it up. After global
routing, r16 read -206.7 ps before repair and -63.2 ps after it, against -121.7 ps and
-0.03 ps in release 1.0.1. The worst path after repair runs through a ripple of eleven
MAJIxp5 cells into ``u_eng.u_pilot.pair_re[3][17]``, seven of them RVT::

    u_eng.cell_26181/Y (MAJIxp5_ASAP7_75t_R)    53.19
    u_eng.cell_26183/Y (MAJIxp5_ASAP7_75t_R)    46.28
    u_eng.cell_26185/Y (MAJIxp5_ASAP7_75t_R)    45.76
    ...
    -65.28   slack (VIOLATED)

The global-route stage was run again on r16's clock-tree database (``6_cts.odb``, 4 threads)
with the dont-use list of ``flow/timing_setup.tcl`` reduced to xp33, the hold buffers and
the cells that were out before. Nothing else changed.

============================== ============== ==============
global route, slow corner      r16            xp5 and xp67 open
============================== ============== ==============
WNS before repair              -206.7 ps      -206.7 ps
WNS after repair               -65.3 ps       -2.9 ps
TNS                            -824.5 ps      -4.7 ps
failing endpoints              61             4
cells resized (threshold)      1,953 (1,542)  1,570 (1,509)
buffers inserted               204            11
hold buffers                   9              7
standard-cell area             10,010.6 um2   9,985.1 um2
============================== ============== ==============

Every repair stage (global and detailed placement, the clock tree, shift hold, global route
and the ECO's list) now leaves the xp5 and xp67 sizes open and keeps xp33 and the hold
buffers out. The hold buffers stay out of every stage that does not repair hold, as before.
The flow at commit f99874c was then run from synthesis to global route (4 threads):

============================== ============== ==============
slow corner                    r16            f99874c
============================== ============== ==============
detailed placement WNS / TNS   -18.5 / -627   -17.9 / -294
clock tree WNS                 -10.5 ps       +0.1 ps
global route WNS / TNS         -65.3 / -825   -4.4 / -6.1
global route failing endpoints 61             6
standard-cell area, routed     10,010.6 um2   9,941.4 um2
============================== ============== ==============

Note that r16 still closed after detailed routing: on its extracted wires the paths short of
the ECO's 5 ps margin held only 60 cells to swap, and sign-off then read +7.3 ps. The
global route's estimate was far more pessimistic than the extraction there. The change
has not been routed yet.
