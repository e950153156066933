r21: first metal-only trial, on run r20's database
===================================================

Run r21 is ``make trial`` and then ``make trial-fault`` with the trial script of commit
523128b (unchanged since 021fb30), on the build of run r20 (``make signoff`` at commit
928b9db, the release 1.2 candidate that failed one slew item). 10 threads for the trial and
2 for the fault variant, beside run r22's flow.

What the trial did
------------------

``flow/spare_trial.tcl`` read run r20's final database and its extraction, started an
incremental global route, moved every input of spare group 06 (frame control) from its tie
net to an existing net, destroyed the wires of the touched nets and of the group's two tie
nets, and routed them again (``global_route -end_incremental``, ``detailed_route``). The
gates took their inputs in turn from the eight nearest nets whose worst setup slack was at
least 100 ps (0.6 to 1.5 um from the group's centre, up to four loads a net); the spare
register's data input took a ninth net, on which it met setup by 173.7 ps and hold by
23.2 ps. Outputs stayed open. 30 inputs moved onto 9 nets.

The incremental route ended with 0 violations; the trial, its DEF and its GDS were written
31 minutes after the start, with the detailed router at up to 28.4 GB.

Sign-off of the trial
---------------------

``signoff run signoff/lichen_eq_trial.toml --only frozen,routing,drc,lvs,timing --out
build/signoff/trial`` took 12 minutes::

    PASS  frozen       3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.001236 ns (at least 0), u_ctl.u_seq.frame_cycle[6]$_SDFFE_PP1P_/QN to u_ctl.u_frame.dmp_mask[5]$_SDFFE_PP1P_/D
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst place10780/A 0.3415 ns (at most 0.32)
    SIGNOFF FAIL lichen_eq-trial (not signed off): 10 passed; failed: slack, electrical

The electrical item is run r20's own slew miss, which the trial inherits unchanged. The
frozen check kept the base layers, pins and outline of run r20's database:

======================== ======
frozen figure            r21
======================== ======
cells added              0
cells removed            0
cells resized            0
cells moved              0
nets rerouted            75
======================== ======

75 nets were rerouted for 11 touched ones (9 signal nets and 2 tie nets): the router moved
64 neighbours as well.

Timing beside the release candidate
-----------------------------------

Sign-off figures of run r20 and of the trial on its database; the clock report is
``scripts/clock_report.tcl`` on each database.

=================================== ============ ============
figure                              r20          r21 trial
=================================== ============ ============
setup, SS func                      +5.2 ps      -1.2 ps
hold, FF func and shift             1.9 ps       2.0 ps
hold, SS func and shift             21.2 ps      21.1 ps
clk skew, sign-off                  52.6 ps      53.5 ps
clk skew, clock report SS / FF      53.8 / 43.3  54.7 / 44.1
clk mean insertion, SS              458.9 ps     459.2 ps
port skew                           33.4 ps      34.2 ps
wire length                         356,275 um   356,295 um
=================================== ============ ============

The setup miss is the trial's own. In run r20 the worst path into
``u_ctl.u_frame.dmp_mask[5]`` had 107.3 ps of slack. The trial gave the output of
``u_ctl.cell_869`` (an OAI211xp5 driving that register's data input, net ``_17004_``) four
spare inputs and the output of ``u_ctl.cell_868`` (a NAND2xp5 feeding it, net ``_17401_``)
three. Each net had at least 107 ps of slack on its own, but they lie in series on one path:
the NAND2xp5 went to 89.8 ps at 2.79 fF and the OAI211xp5 to 81.3 ps at 3.60 fF with a
185 ps slew at the data pin, which raised the register's setup time from 47 to 66 ps. The
path lost 108.6 ps in all. Clock arrivals on both ends moved by under 1 ps.

The fix is in the trial script (commit 0c1be0d): each gate input takes a net of its own,
within 15 um of the group's centre, with at least 150 ps of setup slack, so that no net
gains more than one load. The design and the release flow did not change for it.

The frozen check's own test
---------------------------

``make trial-fault`` took the routed trial, moved ``spare_07_xor`` (group 07) by two sites
and ran the frozen check alone::

    FAIL  frozen       2 of 3 items passed, 174 s
            fail base_layers: 2 changes: spare_07_xor (XOR2xp5_ASAP7_75t_R gone from 73.548 109.62 R0), spare_07_xor (XOR2xp5_ASAP7_75t_R new at 73.656 109.62 R0)
    TRIAL FAULT CAUGHT: the frozen check failed on the moved spare cell

Verdict
-------

Frozen, routing, DRC and LVS pass on the trial: a metal-only change through group 06 kept
every cell in place and routed clean. Its timing did not pass, through the way the script
chose its nets, and the base database it started from was not signed off. The trial is run
again on the release run's database with the corrected script.
