Lichen-EQ integration notes
===========================

Lichen-EQ is one flat ASAP7 block, ``lichen_eq``, about 197 x 151 um, with signals on M1 to
M7 and its supply pins on M7. The chip owns M8 and M9 above it. These notes give what the
chip needs to place, connect, time and power the block. Ports and registers are specified
in *Lichen-EQ interface*, and the floorplan is derived in *Lichen-EQ specification*,
section Floorplan and physical design.

Views
-----

The block hands off the following views, written from the routed database with each corner
in a session of its own, so that one corner's clock-to-output never reaches the other's view.
The flow now ends at detailed placement, so none of them exists yet.

=====================  ================================================================
view                   content
=====================  ================================================================
GDS                    full layout, macros as the kit's abstracts
LEF                    abstract: outline, pins on M4 and M5, supply pins on M7,
                       obstructions on M1 to M7
Liberty                timing models at SS (0.63 V, 100 C) and FF, modes func and shift
netlist                scan netlist, flat, with the 16 chains stitched
SPEF                   extracted parasitics at the slow and fast corners
SDC                    ``lichen_eq_func.sdc`` and ``lichen_eq_shift.sdc`` with their
                       common part
=====================  ================================================================

The macros have only a typical timing view, so the block's SS and FF models rest on it with
a 10% derate on the macro arcs. Figures from those models are estimates.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs are driven by
BUFx2_ASAP7_75t_R on the sample ports and by BUFx4_ASAP7_75t_R elsewhere.

===========================  =====  =========  ======================  ==========
ports                        edge   clock      budget outside          load
===========================  =====  =========  ======================  ==========
smp_valid, smp_data,         west   clk        input 410 ps (func)
smp_pilot
llr_valid, llr_data          east   clk        output 500 ps (func)    15 fF
ring_sdi, ring_shift,        south  ring_clk   input 4.0 ns
ring_update, ring_capture
ring_sdo                     south  ring_clk   output 4.0 ns           10 fF
scan_en                      south  clk        input 4.0 ns (shift)
scan_in[14:0], scan_out      south  clk        4.0 ns in and out       10 fF
[14:0]                                         (shift)
scan_in[15], scan_out[15]    south  ring_clk   4.0 ns in and out       10 fF
                                               (shift)
rst_n, ring_rst_n            south  none       asynchronous, 1.8 ns
                                               to the synchronizer
===========================  =====  =========  ======================  ==========

In func ``scan_en`` must be held at 0. In shift both clocks run at 100 MHz and the sample
and LLR ports are not timed.

Power
-----

The block's VDD and VSS straps run upright on M7, 0.544 um wide, one pair every 10.8 um.
Within a pair VSS lies 1.024 um west of VDD. In block coordinates the VDD straps are centred
at x = 5.184 + 10.8 k um and the VSS straps at x = 4.160 + 10.8 k um (k = 0 to 17).

We assume a chip grid of horizontal M8 straps, 1.6 um wide, VDD and VSS alternating every
21.6 um, so that each net repeats every 43.2 um, under M9 straps that the chip places as its
bumps require. The block must be placed so that the M8 VDD straps fall at y = 10.8 + 43.2 k
um and the VSS straps at y = 32.4 + 43.2 k um in block coordinates. Each M8 strap then lands
on every M7 strap of its net through a V7 via, which gives 72 VDD and 54 VSS landing points.
The static drop of the block is analysed with exactly these points as sources.

The block's share of the static drop is 3% of the supply on each rail, measured from the
landing points down to the cell pins, at 6 mW for each 64x256 SRAM and 3 mW for each other
macro. The drop in the chip grid above the landing points is not included and must be
budgeted at the chip.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are independent. Crossings between them are bounded inside the
block to 1.8 ns, and the chip needs no constraint between the two clocks. ``rst_n`` and
``ring_rst_n`` are asynchronous, active low, and synchronized inside by three flops each.
Their minimum low times are given in *Lichen-EQ interface*, section Resets.
