r23: metal-only trial on release 1.2's database
================================================

Run r23 is ``make trial`` with the trial script and Makefile of commit 7a41ff8, on the
build of run r22 (release 1.2, ``make signoff`` at commit 2377117), 12 threads; then
``make trial-fault`` on its result.

What the trial did
------------------

``flow/spare_trial.tcl`` read run r22's final database and its extraction, started an
incremental global route and moved every input of spare group 06 (frame control) from its
tie net to an existing net: the 29 gate inputs each to a net of its own, nearest first,
among nets within 15 um of the group whose worst setup slack is at least 150 ps (0.6 to
3.4 um away, 164.9 to 9,321 ps of slack), and the spare register's data input to the next
net on which it met setup (458.6 ps) and hold (51.3 ps) at both corners, 3.5 um away. The
clock and scan pins of the register were connected from the start; outputs stayed open. The
wires of the 30 touched nets and of the group's two tie nets were destroyed and routed again.

The first session stopped after about ten minutes in the detailed router on a pin without
an access point, an untouched net 72 um from the group::

    [ERROR DRT-1231] Pin u_eng.coef_write_data\[81\]$_DFFE_PP_/SE does not have access point

The script named the pin's net (``net14707``, a scan-enable branch of 60 pins) in
``trial_freed.txt``, and the second session, from the release database again, destroyed its
wires with the touched ones. It routed clean in 22 minutes of detailed routing (six
iterations: 130 violations after the first, then 71, 74, 1, 1, 0; peak 30.3 GB). The whole
``make trial`` took 59 minutes: two sessions, the GDS, the trial's sign-off (12 minutes) and
the clock report.

Sign-off of the trial
---------------------

``signoff run signoff/lichen_eq_trial.toml --only frozen,routing,drc,lvs,timing --out
build/signoff/trial``::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL lichen_eq-trial (not signed off): 12 passed; not run: ...

PARTIAL is the verdict of any ``--only`` run; every check that the trial runs passed.

======================== ======
frozen figure            r23
======================== ======
cells added              0
cells removed            0
cells resized            0
cells moved              0
nets rerouted            110
======================== ======

110 nets were rerouted for 33 whose wires the script destroyed (30 touched, 2 tie nets and
the freed scan-enable net): the router moved 77 neighbours as well.

Timing beside the release
-------------------------

=================================== ============ ============
figure                              r22          r23 trial
=================================== ============ ============
setup, SS func                      +6.9 ps      +6.8 ps
hold, FF func and shift             2.8 ps       2.7 ps
hold, SS func and shift             18.8 ps      18.7 ps
clk skew, sign-off                  52.3 ps      52.8 ps
clk skew, clock report SS / FF      53.5 / 42.9  54.0 / 43.1
clk mean insertion, SS / FF         458.4 / 257.2 458.7 / 257.3
port skew                           33.3 ps      33.7 ps
clock slew TT                       32.6 ps      32.6 ps
worst signal slew SS                0.2818 ns    0.2813 ns
wire length                         356,344 um   356,409 um
=================================== ============ ============

Sign-off's figures; the clock report is ``scripts/clock_report.tcl`` on each database with
its SPEF. The worst setup and hold paths are the release's own; the rerouted wires moved
them by 0.1 ps and the clk skew by 0.5 ps.

The frozen check's own test
---------------------------

``make trial-fault`` took the routed trial, moved ``spare_07_xor`` (group 07) by two sites
and ran the frozen check alone; make returned 0::

    FAIL  frozen       2 of 3 items passed, 164 s
            fail base_layers: 2 changes: spare_07_xor (XOR2xp5_ASAP7_75t_R gone from 73.548 109.62 R0), spare_07_xor (XOR2xp5_ASAP7_75t_R new at 73.656 109.62 R0)
    TRIAL FAULT CAUGHT: the frozen check failed on the moved spare cell

Attempts that did not count
---------------------------

* Two starts of the corrected script were stopped by the project's memory guard, since the
  incremental detailed route needs up to 30 GB: one on run r20's database beside run r22's
  sign-off, one on run r22's database beside ``signoff run --release``.
* One start on run r22's database retried the detailed route in the same session after
  DRT-1231. That second route rerouted the whole block (21,240 violations after its first
  pass) and was stopped; the retry now starts a new session (commit 7a41ff8).

Verdict
-------

A metal-only change through group 06 of release 1.2 kept every cell, the pins and the
outline, routed clean, and passed DRC, LVS and timing at every corner and mode, with setup,
hold and skew within 0.5 ps of the release's.
