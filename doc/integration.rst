Lichen-EQ integration notes
===========================

Lichen-EQ is one flat ASAP7 block, ``lichen_eq``, 199.152 x 153.360 um, with signals on M1
to M7 and its supply pins on M7. The chip owns M8 and M9 above it. These notes give what the
chip needs to place, connect, time and power the block. Ports and registers are specified in
*Lichen-EQ interface*, and the floorplan is derived in *Lichen-EQ specification*, section
Floorplan and physical design.

Every figure below comes from the database of run r24 (commit 3612a52, release 1.3, signed
off) and from the views that ``make views`` wrote from it, unless a row or paragraph names
another source. Figures named as run r22's come from release 1.2, whose outline, pins,
power grid and port budgets release 1.3 keeps; release 1.3 changes the engine's logic. Figures that rest on the register files' and SRAMs' typical-only
timing views or on their stated power are estimates, and are marked so.

Views
-----

``make views`` writes every view from the final routed database into ``build/flow/views``.
Each timing session has only its corner loaded, so that one corner's clock-to-output never
reaches the other's model.

=========================================  =======================================================
file                                       content
=========================================  =======================================================
``lichen_eq.gds``                          the layout, the same file that sign-off reads; the
                                           register files and SRAMs are empty cells, as the kit
                                           has no layout for them
``lichen_eq.lef``                          abstract: outline, signal pins, supply pins on M7,
                                           obstructions on M1 to M7 except over the keep-out on M1
                                           to M5
``lichen_eq_<corner>_<mode>_late.lib``     late timing model, read for setup checks
``lichen_eq_<corner>_<mode>_early.lib``    early timing model, read for hold checks
``lichen_eq.v``                            flat scan netlist with the 16 chains stitched
``lichen_eq_chains.txt``                   the chains: scan_in and scan_out port, clock, length,
                                           first and last cell
``lichen_eq_spares.txt``                   from release 1.2 on, the spare cells: instance, cell,
                                           lower-left corner in um, orientation, placement status
                                           and the net on each input
``lichen_eq_slow.spef``,                   extracted parasitics; the kit's extraction rules have
``lichen_eq_fast.spef``                    one corner, so both files hold the same extraction
``lichen_eq_func.sdc``,                    the constraints as sign-off reads them, with their
``lichen_eq_shift.sdc``,                   common part; they source the sign-off command's
``lichen_eq_common.sdc``                   ``sdc.tcl`` for the mean clock arrival
=========================================  =======================================================

The corners are ``slow`` (SS, 0.63 V, 100 C) and ``fast`` (FF, 0.77 V, 0 C), and the modes
``func`` and ``shift``, so there are eight models. The chip reads the late model of a corner
and mode for its setup (max) analysis and the early one for its hold (min) analysis, in
OpenSTA with ``read_liberty -max`` and ``read_liberty -min``. Neither model of a pair may be
used for the other check.

A mode's constraints are read with ``read_sdc lichen_eq_func.sdc`` or ``read_sdc
lichen_eq_shift.sdc`` in OpenSTA or OpenROAD, from any working directory. Each mode's file
sources ``lichen_eq_common.sdc`` from its own folder, so the three files must stay together.

Both models of a pair come from the same analysis of the block. Their input setup and hold
arcs are the block's own margins at each input. OpenROAD's model writer gives each
clock-to-output arc the latest arrival at the port, which would be optimistic for hold, so
the generator moves each output's rise and fall tables until, at the port's own load (the
budget table's load plus the pin's net inside the block), they give the block's latest
arrival in the late model and its earliest arrival in the early one. On the r22 database the
early arcs lie 9.6 to 38.1 ps before the writer's at SS and 4.1 to 18.4 ps before them at
FF, and the late arcs 0.4 to 6.0 ps after them. At a load other than the budget table's, an
arc follows the slope of the writer's table.

The models need care in three further respects:

* They carry the nominal delays of their corner. The block's own timing derates cells and
  wires by 5% (10% on the macros), and the models are written without those derates, so the
  chip applies its own derate to their arcs.
* ``rst_n`` and ``ring_rst_n`` are asynchronous at their pins. Inside the block ``rst_n``
  reaches the first stage of its synchronizer in 15.3 ps at SS (8.9 ps at FF), against the
  block's bound of 1.8 ns from the pin that ignores clock latency, so 1,754.3 ps of the bound
  are left at SS once the flop's setup is counted (1,753.8 ps for ``ring_rst_n``). A model
  cannot carry such a bound, and the setup arc that the writer derives for each reset pin
  against its clock does not stand for it. The chip sets a false path to the models' reset
  pins and bounds its own path from the reset source to each pin with
  ``set_max_delay 1740 -ignore_clock_latency``, with no hold check; release 1.0.1 left
  1,756 ps and named 1750. The low time is given in section Resets.
* Flat timing with the netlist and the SPEF remains the reference wherever the chip's loads
  differ much from the budget table's.

No port's worst path meets a register file or SRAM in any of the models, so none of their
port arcs rests on the macros' typical views. Each model's header says so, and would name
such ports if there were any.

Outline and pins
----------------

The outline is a rectangle from (0, 0) to (199.152, 153.360) um, with the origin at the lower
left corner in block coordinates. The core lies 2.16 um inside every edge.

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the west and east
edges and on M5 on the south edge. The table gives each port's centres along its edge, from
the lower (west) end. It is generated from the r22 database by
``scripts/views/pin_table.tcl``; the pins stand where they stood in release 1.0.1.

============== ====== ===== ===== ===== ======================
port           dir    bits  edge  layer centre along edge (um)
============== ====== ===== ===== ===== ======================
smp_data       input  40    west  M4    67.692 to 85.404
smp_valid      input  1     west  M4    83.244
smp_pilot      input  1     west  M4    84.540
llr_data       output 50    east  M4    65.964 to 87.564
llr_valid      output 1     east  M4    72.444
scan_in        input  16    south M5    0.732 to 7.212
clk            input  1     south M5    10.668
scan_out       output 16    south M5    94.476 to 103.980
scan_en        input  1     south M5    97.068
rst_n          input  1     south M5    97.500
ring_sdo       output 1     south M5    98.364
ring_sdi       input  1     south M5    98.796
ring_rst_n     input  1     south M5    99.228
ring_clk       input  1     south M5    102.252
ring_update    input  1     south M5    102.684
ring_shift     input  1     south M5    104.412
ring_capture   input  1     south M5    104.844
============== ====== ===== ===== ===== ======================

The north edge has no pins.

Power
-----

The block's VDD and VSS straps run upright on M7 over the whole height of the block, 0.544 um
wide, one pair every 3.6 um. They are the block's supply pins. Within a pair VSS lies
1.024 um west of VDD. In block coordinates the VDD straps are centred at
x = 5.184 + 3.6 k um and the VSS straps at x = 4.160 + 3.6 k um (k = 0 to 53). The pitch
divides the 10.8 um landing pitch below, so every landing point lies on a strap of its net.

We assume a chip grid of horizontal M8 straps, 1.6 um wide, VDD and VSS alternating every
21.6 um, so that each net repeats every 43.2 um, under M9 straps that the chip places as its
bumps require. The block must be placed so that the M8 VDD straps fall at y = 10.8 + 43.2 k um
(k = 0 to 3) and the VSS straps at y = 32.4 + 43.2 k um (k = 0 to 2) in block coordinates.
Each M8 strap then lands on every M7 strap of its net through a V7 via, which gives 72 VDD
and 54 VSS landing points. Sign-off analyses the block's static drop with exactly these
points as ideal sources.

The block's share of the chip's static drop budget is 3% of the supply on each rail, counted
from the landing points down to the cell pins. The drop in the chip grid above the landing
points is not included and must be budgeted at the chip.

=====  ========================  ==============================================================
rail   static drop (r24)         worst point
=====  ========================  ==============================================================
VDD    2.35% (16.5 mV)           output RAM, ``u_fft.u_output_ram``, at (192.5, 76.6) um
VSS    2.39% (16.7 mV)           first-stage delay RAM, ``u_fft.u_delay1.u_delay_ram``, at
                                 (49.7, 20.7) um
=====  ========================  ==============================================================

Both rails stay inside the block's share. The drop is an estimate, because the macros draw
their stated power (6 mW for each 64x256 SRAM and 3 mW for each other macro).

Process-monitor keep-out
------------------------

The chip's process monitor takes a 20 x 20 um square of the block, from (89.424, 51.300) to
(109.424, 71.300) um in block coordinates. The block has no cells there and no metal of its
own on M1 to M5: the database carries a placement blockage and routing obstructions on M1 to
M5 over the square, and the floorplan check and sign-off's routing check pass on it. The
abstract leaves M1 to M5 open over the square, and the LEF writer takes the open areas from
the database's routing obstructions, so a routing obstruction added over the square on M6
or M7 leaves that area open in the abstract as well.

On M6 and M7 the block keeps only its supply straps across the square and routes none of
its own signals there. These are horizontal M6 pairs of 0.288 um straps every 2.7 um and
upright M7 pairs of 0.544 um straps every 3.6 um. The gaps between the pairs, 1.87 um on both
layers, are the chip's: the database carries routing blockages in them, 0.08 um clear of the
straps, and the abstract shows them open. The chip brings the monitor's signals down from M8
through V7 and V6 in those gaps. The monitor takes VDD and VSS from the M6 straps over it
through V5 vias, which the chip places. The chip's M8 VDD strap at y = 54.0 um crosses the
square and lands on the M7 VDD straps there. The block's static drop analysis does not
include the monitor's current, which must be budgeted at the chip.

Clocks
------

``clk`` and ``ring_clk`` are independent. Crossings between them are bounded inside the block
to 1.8 ns, and the chip needs no constraint between the two clocks. The insertion delay is the
mean clock arrival at the registers, and the skew is the spread of the arrivals, from the clk
pin (or the ring_clk pin) to each register's clock pin. The figures come from
``scripts/clock_report.tcl`` on the r24 database with its SPEF.

=========  ======  ========  ==========  ==============  ==============  =========
clock      corner  sinks     period      insertion (ps)  range (ps)      skew (ps)
=========  ======  ========  ==========  ==============  ==============  =========
clk        SS      8,597     909 ps      477.1           458.1 to 504.4  46.3
clk        FF      8,597     909 ps      266.3           251.0 to 280.9  29.9
ring_clk   SS      206       10 ns       121.4           116.4 to 124.1  7.8
ring_clk   FF      206       10 ns       65.5            62.3 to 67.4    5.1
=========  ======  ========  ==========  ==============  ==============  =========

The skew of ``clk`` is within the project's 60 ps aim. The chip should balance its own tree
to the mean insertion, because every port budget counts from it.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers: each is set against the
register whose arrival lies nearest the mean at every corner. A budget is the time taken
outside the block. In shift both clocks run at 100 MHz.

================================  =====  =========  =====================  =====================  ======
ports                             edge   clock      func                   shift                  load
================================  =====  =========  =====================  =====================  ======
smp_valid, smp_data, smp_pilot    west   clk        input 410 ps           input 4.0 ns
llr_valid, llr_data               east   clk        output 500 ps          output 4.0 ns          15 fF
ring_sdi, ring_shift,             south  ring_clk   input 4.0 ns           input 4.0 ns
ring_update, ring_capture
ring_sdo                          south  ring_clk   output 4.0 ns          output 4.0 ns          10 fF
scan_en                           south  clk        held at 0              input 4.0 ns
scan_in[14:0], scan_out[14:0]     south  clk        not timed              4.0 ns in and out      10 fF
scan_in[15], scan_out[15]         south  ring_clk   not timed              4.0 ns in and out      10 fF
rst_n, ring_rst_n                 south  none       asynchronous, 1.8 ns   as in func
                                                    to the synchronizer
================================  =====  =========  =====================  =====================  ======

The minimum budget of every timed port is 0. The block's own timing drives the sample ports
with BUFx2_ASAP7_75t_R and every other input with BUFx4_ASAP7_75t_R. The timing models leave
the drivers out, and the chip times its own. The clock uncertainty is 27 ps for setup on
``clk`` in func, 300 ps on both clocks at 100 MHz, and 8 ps for hold everywhere.

In the r24 sign-off run setup is met at SS with 7.2 ps to spare, and hold is met in both
modes at every corner (4.0 ps at FF, 14.4 ps at SS).

Resets
------

Both resets are active low and asynchronous at their pins. Each is synchronized by three
flops in its own domain, and the pin is bounded to 1.8 ns to the synchronizer's first stage.
Both clocks must run while either reset is low.

==========  ===================  ===============================================================
reset       minimum low time     clears
==========  ===================  ===============================================================
rst_n       40 ns (44 clk)       the core: alignment, frames, pipelines, engine, status and the
                                 core's copy of the configuration
ring_rst_n  40 ns (4 ring_clk)   the ring's shift register, its configuration and its copy of
                                 the status
==========  ===================  ===============================================================

The minimum lengths cover the synchronizer of the reset's own domain, the clock gates that
the reset forces on, and the other domain's two-flop synchronizer of the crossing that the
reset clears. The derivation is in *Lichen-EQ control and register ring*, section Reset
lengths, and the behaviour at the ports in *Lichen-EQ interface*, section Resets.

Scan
----

Every flop is a scan flop (SDFH), and the 8,786 of them, the 64 spare registers among them,
form 16 chains. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk`` domain and chain 15 the
``ring_clk`` domain alone. In shift ``scan_en`` is high and both clocks run at 100 MHz. In
func ``scan_en`` must be held at 0.

SDFH has only an inverted output, so the shifted data inverts at every stage. A chain of odd
length therefore delivers its input inverted at ``scan_out``, and a chain of even length
delivers it true.

===========  =========  ==============
chains       clock      length (flops)
===========  =========  ==============
0 to 14      clk        572
15           ring_clk   206
===========  =========  ==============

``lichen_eq_chains.txt`` names the first and last cell of each chain. The scan shift
simulation of the final netlist shifts a pattern end to end through all 16 chains.

Register ring
-------------

The register ring is the whole ``ring_clk`` domain: a 75-bit shift register from ``ring_sdi``
to ``ring_sdo``, with the configuration and status registers behind it. Its commands
(``ring_shift``, ``ring_update``, ``ring_capture``) are sampled on the rising edge of
``ring_clk`` and ``ring_sdo`` leaves straight from a flop, all on the south edge with
4.0 ns budgets. Writing a configuration and reading the status are described in
*Lichen-EQ interface*, section Register ring. The ring's flops form scan chain 15.

Spare cells
-----------

From release 1.2 on, the block carries 64 groups of spare cells for a change in the metal
and via layers alone; release 1.1 has none.
A group holds two INVx1, two NAND2xp5, two NOR2xp67, AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5,
XOR2xp5, XNOR2xp5, BUFx2, one scan register SDFHx1, and a TIELOx1 and a TIEHIx1 that hold
its inputs, all RVT. The reasons for each kind and the groups' placement are in *Lichen-EQ
specification*, section Spare cells. Cells are named ``spare_NN_kind`` (NN from 00 to 63),
and the tie nets ``spare_NN_low`` and ``spare_NN_high``. ``lichen_eq_spares.txt`` lists every
spare cell with its place and its input nets.

Every gate input sits on a tie net and every gate output is open. The register's data input
is on the tie-low net, its clock on a leaf of the clk tree and its scan input and output on a
scan chain, so it shifts like every other register and its data input is the only pin that a
change needs to free. Its output is the inverted QN, which also drives the next cell of its
chain, so new loads join that net.

A metal-only change on the released database runs like the trial of release 1.2
(``make trial``, script ``flow/spare_trial.tcl``; runs r21 and r23 in *Lichen-EQ runs*):

1. Take the group nearest the logic to change from ``lichen_eq_spares.txt``.
2. In an OpenROAD session on the final database, lift dont_touch from the group's cells and
   tie nets, start an incremental global route, move each needed input from its tie net to
   its signal net, and connect each used output to its loads.
3. Destroy the wires of every net whose pins changed, end the incremental global route and
   run the detailed router, which also moves neighbouring wires and clock trunks. If it stops
   on a pin without an access point (DRT-1231), start again from the released database and
   destroy that pin's net's wires as well; a second route in the same session reroutes the
   whole block.
   New loads cost their nets time: on run r20's database three and four spare inputs on two
   nets in series cost one path 108 ps, so time the change before it is routed.
4. Sign off under a configuration of its own whose ``[frozen]`` table starts from the released
   database and keeps ``base_layers``, ``pins`` and ``outline``, with timing, and run the
   clock report on the changed database.

Checks of the views
-------------------

``make check-views`` checks each view against the database it came from where sign-off does
not, and ``make check-views-faults`` runs the same checks on damaged copies, each of which
must fail.

=================  ==============================================================================
view               check
=================  ==============================================================================
GDS, netlist,      byte for byte equal to the files that sign-off and the flow read
SPEF, SDC
SDC                each mode read by OpenSTA on the netlist view with a scratch working
                   directory, which must give exactly the constraints that the flow's copy gives
                   when read at the top of the repository
LEF                outline, every pin's direction, use, layer and shapes, supply pins on M7 only,
                   signal pins on an edge, obstructions on M1 to M7 covering exactly the block
                   less the database's routing obstructions, and the keep-out present on M1 to
                   M5
Liberty            each pair is read by OpenSTA as the chip reads it (late for max, early for
                   min) under the block's own budgets, moved from the reference register to the
                   clock pin, and every port's setup and hold slack is compared with the
                   block's at the same corner and mode. A model may show at most 1 ps more
                   slack than the block and at most 0.5 ps less.
chains             each chain traced in the netlist from its scan_in port through buffers to
                   its scan_out port, and its clock, length, first and last cell compared;
                   every scan cell must lie on a chain
spares             the list against the final database, and against the list written where the
                   groups were placed: no spare cell added, removed, resized, swapped or moved,
                   each still fixed, every gate input still on its tie net, every spare register
                   on a chain
=================  ==============================================================================

The Liberty check's lower bound follows from how the models are made. Their input arcs are
the block's margins and their output arcs are fitted to the block's arrivals at the budget
table's loads, so only the printed precision, well under 0.01 ps, separates them. Among the damaged
copies are a late model 3 ps optimistic at one input's setup, an early model 3 ps optimistic
at one output's hold, and the writer's unfitted model, whose outputs show 10.3 to 40.1 ps too
much hold slack at SS.
