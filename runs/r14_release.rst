r14: release 1.0.1 from an empty build folder
==============================================

Run r14 is ``make signoff`` at commit 330bd49, on a fresh clone with an empty build folder,
8 threads, in one go. Nothing was reused. It took 4 h 21 min of wall time and 29.7 GB of
peak memory; a CI run shared the machine for its first 42 minutes. make returned 0::

    SIGNOFF PASS lichen_eq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own scripts: 5 passed, 0 failed
    view checks: 13 passed, 0 failed

``signoff run --release --out build/signoff/release`` on the same build then took 25 minutes
and ended ``SIGNOFF PASS lichen_eq: 28 passed``, the record check among them (17 of 17
figures equal to ``runs/signoff.csv``).

The commit changes no stage input of the layout. Synthesis gave the netlist of runs r12 and
r13 byte for byte (``synth.v`` sha256 1cd3b05b...), and so did every later stage: ``final.v``
is equal, the SPEF differs only in its date line, and the GDS only in the date stamps of its
library and cell headers. ``runs/signoff.csv``, rewritten by ``--record``, came out equal, and
so did ``layout.png`` and ``ir_drop.png`` made from this build.

==============================  ==============  ==============
figure                          r13             r14
==============================  ==============  ==============
setup SS, func                  +5.1 ps         +5.1 ps
hold FF                         4.8 ps          4.8 ps
hold SS, shift                  15.1 ps         15.1 ps
worst slew at SS                0.298 ns        0.298 ns
static drop VDD / VSS           2.35% / 2.38%   2.35% / 2.38%
clk skew SS / FF (own)          44.1 / 39.1 ps  44.1 / 39.1 ps
power (workload)                110.6 mW        110.6 mW
cells, routed                   87,457          87,457
mutants, general / control      28/30, 19/20    28/30, 19/20
bench runs                      11              12
Liberty check, worst |model -   up to 69 ps     0.00 ps
block| (SS and FF)              (two-sided)     (one-sided)
release verdict                 SIGNOFF PASS    SIGNOFF PASS
==============================  ==============  ==============

Stage times at 8 threads: detailed placement ended 60 minutes in, the clock tree 97,
global routing 117, detailed routing 203 (74 minutes in the router, the same six passes as
run r12 from 16,806 violations after the first), the ECO and GDS 208 and the views 226. Sign-off took 25
minutes, the own scripts 11 and the view checks 3.

The damaged-view checks (``tests/views/run.sh``, which ``make check-views-faults`` runs) on
this build caught 17 of 17 damaged copies, among them a late model 3 ps optimistic at an
input's setup, an early model 3 ps optimistic at an output's hold and the writer's unfitted
model (hold up to 38.7 ps optimistic at SS). The PASS lines of the Liberty check printed the
0.5 ps pessimism bound rounded to "-0 ps", a print format fixed after this commit. The RTL
comparison still rests 590 of 27,953 compare points on random cycles rather than a proof, as
sign-off notes.
