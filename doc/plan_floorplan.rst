Floorplan and physical design
-----------------------------

The block is one flat placement of the scan netlist and the nine macros on a rectangle
1.3 times as wide as it is tall. The flow is our own Yosys and OpenROAD Tcl, one script per
stage under ``flow/``, each writing a checkpoint in ``build/flow/`` (``make final`` runs it to the GDS). The floorplan script finds every macro by its master and its
hierarchical instance name, so the placement below follows the RTL without hand-typed
coordinates.

Outline
~~~~~~~

The outline was fixed at the RTL freeze and no longer follows the netlist, so that an RTL
change cannot move the block's edges or pins. It was derived then from the scan netlist and
the macros at 54% of the whole core, with a margin of 2.16 um (eight rows) between core and
die on every side and the die at 1.3:1 with the margin included. With the die height ``h``
and the margin ``m``, the height solves ``(1.3 h - 2m)(h - 2m) = A``, where ``A`` is the core
area. The height was rounded to 2.16 um and the width to 0.432 um, the grids on which rows,
sites and M4 pin tracks all agree.

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells, well taps included, and the macros, divided
by the core area less the keep-out. The keep-out holds no cell, so the room that placement,
the clock tree and timing repair have to work in is the core without it. Taps take row space
like any other cell. Fillers and decaps only close gaps and are not counted. The starting
utilization is this figure on the floorplan database, before placement adds any buffer, and
its target is 54%. The floorplan report gives it with the whole-core figure beside it, and the
floorplan check and the utilization script judge it (see Checks). On this outline 54% leaves
9,476 um2 for standard cells and taps beside the 5,988 um2 of macros.

Macro placement
~~~~~~~~~~~~~~~

Every macro pin lies on the macro's west edge on M4, so in R0 the pins face west and in MY
they face east. Only these two orientations are used. Each macro is placed from the data
flow:

* The two input-ring register files stand on the west edge, one above the other, in MY so
  that their pins face the transform. They are centred on the sample pins and kept below
  the north band.
* The FFT's first-stage delay stands halfway between the input ring and the keep-out, with
  the transform around it, centred between the chip's lowest VDD and VSS landing rows (see
  Power grid).
* The north band is as tall as a 64x256 SRAM (46.8 um). From west to east it holds the
  estimate RAM (R0) and the pilot RAM (MY) with the matrix engine south of them, then
  coefficient banks A (MY) and B (R0) facing each other across a 15 um channel. The channel
  holds the bank select, the coefficient register and the macros' hold buffers.
* The bin RAM stands east of the keep-out, level with it, and its pins face the keep-out
  across a 15 um gap. The channel between the banks is centred on it, so the butterfly's
  multipliers sit between the banks and the bin RAM.
* The output RAM stands on the east edge beside the LLR pins, with phase and demap west of
  it.

A row segment beside a macro that is shorter than 14 um gets no well tap, so every gap
beside a macro is either closed (under the 1 um halo) or at least 15 um wide. Macro origins
snap to 0.432 um across and 2.16 um up.

Keep-out
~~~~~~~~

The chip's process monitor takes a 20 x 20 um square, centred left to right, whose centre
lies at 40% of the die height. It carries a placement blockage and routing blockages on M1
to M5. The rows through it are split at its edges, so that neither cells nor the M1 and M2
rails enter it, and the power grid generator keeps its M5 straps out of the routing
blockage. The power-grid stage stops if any supply shape on M1 to M5 lies inside.

Over the keep-out the block keeps only its supply straps. The chip brings the monitor's
signals down from M8 through the gaps between them, and the monitor takes its supply from the
straps themselves:

=====  ======================================  ======================================
layer  block straps over the keep-out          left to the chip
=====  ======================================  ======================================
M6     VDD and VSS pairs every 2.7 um          the 1.87 um between pairs
M7     VDD and VSS pairs every 3.6 um          the 1.87 um between pairs
=====  ======================================  ======================================

After the grid is built, the power-grid stage puts a routing blockage on every M6 and M7 gap
between straps inside the keep-out, 0.08 um clear of the straps, so the block's own signals
stay out. In the final DEF of run r13 no signal wire of the block lies inside the keep-out
on M6 or M7. The blockages there are 1.868 um wide on M6 and 1.872 um on M7, with a 0.32 um
slot between the two straps of each M7 pair as well. The abstract cuts every routing
blockage out of its layer's obstruction, so the chip's router sees these gaps as free. In
the layout of run r13 the M7 VDD straps at x = 91.584 and 102.384 um take landing points of
the chip's M8 VDD strap at y = 54.0 um inside the keep-out.

Pins
~~~~

================================  =====  ==================================================
ports                             edge   position
================================  =====  ==================================================
smp_valid, smp_data, smp_pilot    west   level with the input ring (M4)
llr_valid, llr_data               east   level with the output RAM, 10 um either side (M4)
clk, rst_n, ring_*, scan_*        south  placed by the pin placer along the edge (M5)
================================  =====  ==================================================

Power grid
~~~~~~~~~~

=====  ===========  =========  ===============================================
layer  direction    width      pitch and use
=====  ===========  =========  ===============================================
M1     horizontal   0.018 um   rails on every row (0.54 um pitch)
M2     horizontal   0.018 um   rails on every row, stacked on M1
M5     vertical     0.12 um    straps, 5.4 um pitch; 1.08 um over the macros
M6     horizontal   0.288 um   straps, 2.7 um pitch
M7     vertical     0.544 um   straps, 3.6 um pitch, block supply pins
=====  ===========  =========  ===============================================

The chip grid on M8 and M9 lands on the M7 straps, and the static drop is judged from the
landing points alone (*Lichen-EQ integration notes*, section Power). Each net lands in one
row every 43.2 um, VDD at y = 10.8 + 43.2k um and VSS at y = 32.4 + 43.2k um, so a load
halfway between two rows of its net draws its current up to 21.6 um along M7 and across M6.
That lateral path, not the vias into the macros, sets the drop (see History for the runs
that showed it).

The register files draw 6.05 mW each in sign-off's power figure of run r13 (the SRAMs
3.09 mW), on 6.1 by 16.8 um (delay RAM) to 8.4 by 33.6 um (pilot RAM), so the grid is sized
for them:

* M7 and M6 straps are at the widest widths in the kit's width table (0.544 and 0.288 um),
  so the grid gains conductance by more straps. The M7 pitch of 3.6 um is a third of the
  landing pitch across, so every landing point still lies on a strap of its net.
* The macros' supply pins are M4 stripes. The macro grid runs M5 straps at 1.08 um over each
  macro, so that a register file 6 to 8 um wide is crossed by six to eight straps of each net,
  and adds the vias from M4 to M7 over it.
* The vias between M6 and M7 use a cut pitch of 0.078 um, because the default array puts V6
  cuts 34 nm apart where the rules want 45.
* The first-stage delay RAM is centred between the lowest VDD and VSS landing rows
  (y = 10.8 and 32.4 um) instead of standing on the south edge, where it lay 22 um from the
  nearest VSS row with nothing south of it to feed it.

The drop per rail, against the limit of 3%:

=============  ==================================  ======  ======  ===========
database       grid and delay RAM                  VDD     VSS     analysis
=============  ==================================  ======  ======  ===========
run r13        M7 3.6 um, M6 2.7 um, lifted        2.35%   2.38%   sign-off
=============  ==================================  ======  ======  ===========

The worst VDD point is the output RAM (16.5 mV) and the worst VSS point the delay RAM
(16.6 mV). ``scripts/ir_map.py`` draws the drop of every instance from the voltage files
of sign-off's ir check, or of analyze_power_grid.

Scan
~~~~

Synthesis maps every flop to the DFFHQN family, and a script then rebuilds each one as its
SDFH twin under the same name, with SE on ``scan_en``. OpenROAD's own scan insertion is not
used, because it fails on this kit. After global placement the flops are stitched into 16
chains:

* chains 0 to 14 hold the clk domain, cut into equal lengths from one serpentine order over
  10.8 um bands of the core, so each chain covers one compact stretch;
* chain 15 holds the ring_clk domain alone;
* the stages of each synchronizer follow each other in their chain, so in shift every stage
  but the last still feeds only the next, and no chain ends on a first stage;
* ``scan_in[i]`` feeds the first flop of chain i and the last flop drives ``scan_out[i]``.

SDFH has only an inverted output, so the shifted data inverts at every stage. In run r13
the chains hold 8,722 flops, 567 or 568 a chain in the clk domain and 206 in chain 15.

Once the clock tree is built and balanced, ``flow/scan_order.tcl`` reorders the flops inside
each chain along the tree, before any timing repair. Each chain keeps its members, its ports
and its synchronizer stages in order. The tree is walked depth first from the clock port, and
at every net the flops that it clocks directly and the subtrees below it are taken nearest
first from the last flop placed. A hop between two flops on the same leaf buffer sees almost
no skew and needs no hold buffer. On release 1.0.1's placement this cut the hops between
different leaves from 5,480 to 842, and the hold buffers from 1,356 to 463 in func and from
1,919 to 1,003 in shift. The chains in their final order are listed in
``build/flow/scan_chains.txt``, and ``6_1_scan_order.rpt`` gives the hops per chain before and
after.

Clock tree
~~~~~~~~~~

Every switching port gets a buffer beside its pin before the tree is built. The tree is
OpenROAD's, with a BUFx12f root, BUFx4 to BUFx12f in the tree and a buffer at least every
40 um of trunk. Clock wires are estimated on M5, whose resistance is about a third of the
platform's average.

Most of clk runs behind ten clock gates (the transform, butterfly, engine, demap and
control each have at least one), and in run r13 only 193 registers are on the free-running
tree. The tree builder puts the clock gates and the macro clock pins on a tree of their own,
25 sinks in run r13. Left to its defaults it grouped several of them under one leaf buffer,
with long leaf nets and late macros (see History). Each gate or macro now gets a leaf buffer
beside it (clusters of two within 10 um). Register leaves are held to 16 sinks within 25 um,
which also takes a level out of the large gated branches.

The builder balances each gated branch on its own and leaves the branches apart.
``flow/clock_balance.tcl`` measures the mean clock arrival at SS behind every gate, every
macro and the free-running tree, takes the latest gate or the free-running tree as the
target, and puts a chain of BUFx6f ahead of each early one. The free-running tree is delayed
at its topmost buffer that feeds no gate and no macro. A first round is sized with a long
buffer delay so that it stays short, and up to two more rounds use the delay per buffer just
measured. A second pass does the same for every leaf buffer more than 10 ps early, and for
every register that hangs on a trunk net, because the builder joins a few stray registers to
a trunk buffer one level above the leaves. Macros are aimed 10 ps ahead of the target,
because their clock-to-output is long, while the skew limit of 60 ps counts them as sinks.
The own clock report of run r13 gives 44.1 ps of routed skew on clk at SS and 39.1 ps at FF.

Before the balance, two kinds of leaf are mended. A register more than 40 um from its leaf
buffer moves to a copy of that buffer, driven from the same net and placed halfway: in run
r16 the builder hung the lone LLR valid flop 80 um from its leaf, and it saw 92 ps of clock
slew at TT against 60 ps. The free-running registers' leaves are not held to 16 sinks like
the gated ones, and one leaf of run r16 drove 21 crossing registers over 28 um, which read
up to 79 ps of slew at TT after routing where placement estimates gave 67 ps at SS. A
register leaf with more than 16 registers is therefore cut along the longer side of its
registers' box into groups of at most 16, and each group after the first gets a copy of
the leaf buffer at its centre, on the same net. On r16's placement this split four leaves,
and the worst register clock pin then read 40.6 ps at SS on estimates, on a gated leaf that
read 29 ps routed; the crossing registers fell below it. The balance evens out the copies'
arrival with the other leaves.

The register files and SRAMs stay on the tree that the builder gives them. Taking their
clock pins off before the build and joining them to the register tree afterwards failed
here: the free-running registers alone form that tree, its leaves lie far from most macros,
and the long leaf nets clocked the macros far too late.

After the tree, the constraints are read again, so that the port budgets count from the
registers' mean arrival, and setup and then hold are repaired with both corners loaded. The
hold buffers (HB1 to HB4) are allowed from this stage on, with a hold margin of 8 ps. The
flow leaves ``scan_en`` free, so the shift paths from each scan cell to the next get their
hold repaired as well.

The functional constraints cut the scan inputs, so a second session repairs hold in shift
alone with a margin of 20 ps. Each scan input reaches the first cell of its chain through
the port buffer and a long wire, whose early delay that session counts at half, because
the placement estimate of that stretch came out well above the routed delay (see History).

Routing
~~~~~~~

Signals are routed on M2 to M7 and the clock on M4 to M7. M8 and M9 belong to the chip grid.
Global routing keeps back 35% of M2, 30% of M3 and 25% of M4 to M7 for the detailed router.
In run r13, whose routing stages are those of run r12, global routing left no overflow and
used 40.9% of M2, 34.4% of M3 and 17.5% of M4. The detailed router needed six passes and
77 minutes, with 16,806 violations after the first, almost all on M2 and M3 (run record
*r12: where the detailed router spent its time*). The router writes the markers of every
pass, the first in ``7_2_route_drc.rpt-0.rpt``, and ``make route-markers`` counts them by
region of the floorplan (keep-out edges, macro pin edges, the channel between the
coefficient banks, other macro edges, standard-cell rows) and by the cell under each one.
In run r16, with the xp sizes mapped, the first pass left 21,421 markers, 89% of them in the
rows and most densely in the bank channel, and the router needed seven passes and 82
minutes; in run r18 (release 1.1) 21,603, seven passes and 76 minutes. Slew, setup and hold
are repaired again on global-route parasitics, slew with 20% of the limit in hand (256 ps at
SS). The repaired cells are legalized and routed globally anew, and slew is repaired a second
time on those final global routes, then legalized and routed once more: in run r20 setup and
hold repair had left one OAI21xp5 driving 48 um at 296 ps on the final global routes, which
reached 341.5 ps after detailed routing against the 320 ps limit. Filler and decoupling cells close the rows before detailed routing,
so that the router sees them. The technology LEF states no antenna rules, so antenna repair
finds nothing to do. The GDS merges the routed DEF with the kit's cell layouts. The register
files and SRAMs have no layout in the kit and remain empty cells in it.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup misses left after routing are repaired on the extracted wires by threshold swaps
alone. Every cell on a path within 5 ps of failing moves to SLVT, and a swapped cell on a
path within 3 ps of a hold miss goes back to its own flavour. The driver of every net with
a pin over 300 ps of extracted slew at SS moves to SLVT as well. In run r13 this moved 128
cells and two slew drivers to SLVT and restored 11 cells for hold. The flavours share every
footprint and pin, so the routing stands and only the GDS is written again. No cell that
drives a clock net is swapped: a path's pins include its clock path, and in run r16 this
stage moved five of the free-running tree's delay buffers to SLVT, which made those
registers about 35 ps early and left the routed clk skew at 66.4 ps at SS. The same ECO
without clock cells, run on r16's routed database and its extraction, gives 49.2 ps at SS
and 39.6 ps at FF (own clock report), and the stage's own worst setup (+7.3 ps) and hold
(4.0 ps) stay as they were. Extraction for
the ECO runs in a session of its own, because extraction drops the router's patches from
the database that it runs on.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` runs in CI (``make check``) and holds a placed database to the
targets above: outline ratio, keep-out size, place, cells and metal, pin sides, macro
orientation, no metal above M7, an SLVT share of at most 32% of the cells, and the 16 chains
traced from port to port with their clock domains. It also reads the floorplan database and
judges the starting utilization there. ``tests/floorplan_check/run.sh`` damages a copy of the
placed database, or of the floorplan for utilization, once for each target and shows that
the check fails on it.

``scripts/utilization.tcl`` measures the starting utilization for the floorplan check and
judges it on its own with the other own scripts after sign-off. It fails on the floorplan of
release 1.0.1, which starts at 58.0%.

History
~~~~~~~

These figures come from earlier runs and explain the choices above. They do not describe the
released layout.

* Run r10, power grid: sign-off read a drop of 5.32% (VDD, at the output RAM) and 6.58% (VSS,
  at the delay RAM) with the M7 straps at 10.8 um, the M6 straps at 5.4 um and the delay RAM
  on the south edge. Our own analysis (OpenROAD's analyze_power_grid with the kit's sheet and
  via resistances and sign-off's instance power) read the same. Fed at every M7 strap every
  5.4 um instead of at the landing points, that database dropped only 1.6% and 1.9%. With the
  grid rebuilt and the delay RAM lifted, cells left in place, it dropped 2.36% and 2.45%
  (sign-off and own analysis).
* Run r10, keep-out: 26 nets crossed the keep-out on M6 or M7.
* Run r09, clock tree: the builder grouped up to four gates and macros within 94 um under one
  leaf buffer, so those leaf nets ran 100 um and more. One coefficient bank was clocked
  60 ps late and the two clock pins of one register file 100 ps apart.
* Run r09, shift hold: the placement estimate from ``scan_in[10]`` to the first cell of its
  chain read 120 ps against 86 ps once routed and extracted, which took the whole 20 ps
  margin.
