r24: release 1.3 from an empty build folder
============================================

Run r24 is ``make signoff`` at commit 3612a52 on a fresh clone with an empty build folder,
8 threads, in one go, on a replacement machine of the same kind. It took 3 h 33 min (GDS after
2 h 53 min, detailed routing 95 minutes, peak 28.0 GB), and make returned 0::

    SIGNOFF PASS lichen_eq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own scripts: 5 passed, 0 failed
    view checks: 14 passed, 0 failed

Commit 3612a52 differs from release 1.2 (run r22) in four mends that reach the RTL, the model
or the constraints, each with a test that fails before it and passes after it:

* The status snapshot taken in the ``eng_done`` cycle counts that update
  (``updates_done + eng_done``), so it holds the new ``update_cycles`` with its count. The
  control bench's scenario ``snapshot`` ends its stand-in update in a snapshot cycle: before,
  it read 0 updates with 1,500 cycles.
* The normalizing exponent of the engine takes one from e when a column of H could reach
  2^17 in a Gram word (*Engine arithmetic*, *Normalizing exponent*). The reduction is bit
  148 of the estimate RAM word, and the complex multiplier adds two to its Gram and output
  shifts. The case mixed_channel (45-degree mixing, noise load 1774) reduces 59 of its 99
  bin updates and fails on the old RTL with 146 errors; the engine unit bench's updates 14
  and 15 fail there with 78.
* A failed reference check after a failed one, as at the first pilot pair after a lost
  input returns, hands the loops a valid frequency of zero (*Engine arithmetic*, *Loop
  hand-over*). The case signal_loss (a pilot period of zero samples at -15 kHz) fails on the
  old RTL with 179 errors; in the model the first bank after the return had 146 symbol errors
  in 192 and now has none.
* The functional and shift SDC source their common part from their own folder, so the
  hand-off views load from any working directory.

The thirteen locked cases regenerate byte for byte: none of their bins
takes the reduced exponent and none of their updates fails the reference check after the
first. The three rules above add 117 cells at synthesis (Yosys's count, 76,590 against 76,473); the first
form of the Gram bound, six bits of each part, gave 54.7% at the floorplan and three bits
54.2%, and the one-bit bound of the release 53.9%, against the 54% target.

Routing and the ECO
-------------------

The flow is release 1.2's. After the tree, setup was +0.8 ps and hold at FF 3.5 ps on
placement parasitics; at global route -10.8 ps (8 endpoints, -21.7 ps in all) with hold at
FF 7.4 ps and no overflow (M2 38.5% used). Detailed routing left 22,057 markers after its
first pass, 3,170 and 2,097 after the next two, and none after the sixth; it took 95
minutes at 8 threads, against 64 in run r22 on the earlier machine. On the routed
extraction setup was +7.2 ps before the ECO, so the threshold-swap ECO swapped no cell for
setup; it swapped one driver for slew (4 pins over its 300 ps target before, none after).
Hold repair inserted 548 buffers after the tree in func and 719 for shift, and none at
global route.

Checks at the release commit
----------------------------

The release commit adds to 3612a52 the floorplan check's utilization judgement, the SDC
load checks and their damaged view, documents, and the bench target for the cases outside
sign-off's run list; none of it is an input of a flow stage. On run r24's build, at the
release commit:

* ``signoff run signoff/lichen_eq.toml --release --out build/signoff/release`` passed in
  24 minutes, its record check comparing the figures that the run had written into
  ``runs/signoff.csv``::

      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS lichen_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* ``scripts/views/check.sh``: 16 passed, 0 failed, the SDC load checks among them (433
  commands of the functional SDC, 432 of the shift SDC, read from a scratch folder).
* ``tests/views/run.sh`` (``make check-views-faults``): undamaged views 16 of 16, and 21 of
  21 damaged copies caught. Its first run missed netlist_cut, because the damage script looked
  for the last cell of chain 5 under an escaped name, and in this layout the chain ends on
  ``spare_23_flop``, whose name is not escaped; the script finds either form since commit
  c3726a5.
* ``tests/own_checks/run.sh`` (``make check-own-faults``): 20 of 20 damaged inputs caught.
  Its first run missed slvt_over, whose damage stopped on ODB-0368 when it tried to swap a
  dont_touch spare cell; the damage leaves the spares alone since commit c3726a5.
* ``signoff lock`` in the project: 67 locked files unchanged, no pending row.

The lock check reads not applicable in the sign-off runs, because the clone stands outside
the project's work folder.

Figures beside release 1.2
--------------------------

=================================== ================== ==================
figure                              release 1.2 r22    release 1.3 r24
=================================== ================== ==================
starting utilization                53.8%              53.9%
standard cells with taps, floorplan 9,427.5 um2        9,447.1 um2
cells after synthesis (sign-off)    76,463             76,579
standard-cell area, routed          10,010.7 um2       10,041.7 um2
cells, routed                       83,562             83,883
setup SS, func                      +6.9 ps            +7.2 ps
hold FF (both modes)                2.8 ps             4.0 ps
hold SS (both modes)                18.8 ps            14.4 ps
hold buffers, func after the tree   558                548
hold buffers, shift                 798                719
hold buffers, global route          2                  0
ECO threshold swaps                 22                 0
clk skew SS, sign-off clocks check  52.3 ps            46.3 ps
clk skew SS / FF, own clock report  53.5 / 42.9 ps     46.3 / 29.9 ps
clk mean insertion SS / FF          458.4 / 257.2 ps   477.1 / 266.3 ps
clock slew TT, worst pin            32.6 ps            35.4 ps
port skew SS                        20.2 ps            27.2 ps
worst signal slew SS                0.2818 ns          0.2894 ns
SLVT share                          22.01%             22.10%
wire length                         356,344 um         358,445 um
static drop VDD / VSS               2.35% / 2.39%      2.35% / 2.39%
power on the workload               106.6 mW           106.5 mW
detailed routing                    64 min             95 min
=================================== ================== ==================

Slack, hold, clock slew, port skew, signal slew, drop and power are sign-off's; the skew and
insertion of the own clock report are ``scripts/clock_report.tcl`` on the final database and
its SPEF. The port skew is the largest of sign-off's port-skew items, in shift mode at SS
(12.1 ps in func). Power by group, in mW, release 1.2 in brackets: registers 9.587 (9.573),
clock 5.312 (5.397), logic 10.045 (10.032), macros 81.581 (81.580); leakage 1.311.

The worst setup path runs from ``u_bfly.u_coef.coef[40]`` into a butterfly partial product,
away from the changed logic. The worst hold at FF is again the register-file write address,
now ``u_ctl.u_writer.pair_count[2]`` to ``u_ctl.u_ring_high`` ``waddr_in[2]`` (50 ps hold
requirement). The worst signal slew is a pin of the engine, ``u_eng.cell_21780/C``.

Spare groups on the final database
----------------------------------

``scripts/spare_report.tcl`` (``make record-reports``): 64 groups, 1,024 cells, the worst
standard cell 29.4 um from a group (``hold16057``, a hold buffer), the worst cell of a unit
17.0 um (phase and demap); run r22 gave 32.3 and 17.5 um.

What was not run
----------------

The bench cases signal_loss, mixed_channel and align_offsets ran on the RTL (``make
bench-extra``), not on the synthesized or final netlist, since sign-off's gate simulations
take the twelve default runs. The spare-cell trial was not repeated on this database. The
first-pass markers were not broken down by region.
