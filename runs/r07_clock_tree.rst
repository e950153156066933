r07: clock tree and balancing across clock gates
================================================

Three clock-tree runs on the r06 placement (commit 37d6bb7), all with setup and hold repair
at both corners after the tree.

**Macros taken off the tree.** The register files' and SRAMs' clock pins were disconnected
before the build and joined afterwards to the leaf of the register tree nearest to each. On
this design the free-running register tree holds only 159 registers, since the rest of clk
runs behind ten clock gates, so its leaves lie far from most macros. The first attempt even
joined every macro to the root net, because the leaf search followed only the tree
builder's own buffers and stopped at a repair buffer on the clock port. With that fixed,
the leaf nets ran 65 to 150 um to the macros, repair_design put 381 buffers on one of them,
and the macros were clocked at 800 ps against 430 ps for the registers::

    Clock clk
     799.04 source latency u_ctl.u_ring_high.u_macro/rclk ^
    -355.76 target latency u_fft.point[26]$_DFF_P_/CLK ^

Hold repair then inserted 4,475 buffers and setup fell to -1.6 ns. The approach was dropped.

**Macros on the builder's tree.** The mean clock arrival behind each gate at SS showed the
cause of the remaining skew: each gated branch was tight (about 20 ps) but the branches lay
far apart.

====================  ==========  ==========
branch                before      after
====================  ==========  ==========
engine gate           440 ps      574 ps
butterfly gate        452 ps      582 ps
transform gate        547 ps      583 ps
demap frame gate      557 ps      587 ps
free-running          577 ps      577 ps
all registers         407-598 ps  562-587 ps
====================  ==========  ==========

``flow/clock_balance.tcl`` now delays each early gate by a chain of BUFx6f, sized in three
rounds from the measured delay per buffer (19 and 34 ps in the two rounds that acted), and
aims the macros 30 ps ahead of the target. The figures above are from a trial copy; the flow
run gave the same target (585.9 ps) and added 33 buffers.

After the balanced tree, setup repair ended with one endpoint failing and hold repair left
41 endpoints, all from the sample ports into the input-ring register files::

    slow setup worst slack -12.3 ps
    fast hold worst slack -15.0 ps
    hold failing endpoints 41

Those paths ran from the ports through the writer logic straight into the macro, where the
410 ps input budget and the macro's 50 ps hold window leave no room. The sample inputs are
now registered at the boundary (commit 05f189a); the routed run r08 still has the old
paths.
