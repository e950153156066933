r01: first synthesis and placement
==================================

The first synthesis of the full RTL, with the engine's register file at 16 entries, gave
70,274 cells. The flow then ran through global placement, without timing repair.

Cells by unit
-------------

=========  ======  =====
unit       cells   share
=========  ======  =====
leq_bfly   17,585  25.0%
leq_ctl     1,199   1.7%
leq_dmp     6,916   9.8%
leq_eng    26,952  38.4%
leq_fft    16,775  23.9%
leq_ring      846   1.2%
=========  ======  =====

The engine's register file costs about 350 cells an entry. At 12 entries the block comes
out 1,400 cells smaller, which is nearest to the planned 50,000, and the update still fits
its 2,048-cycle budget (1,397 cycles then, 1,464 after the pipelining of r02). We set the
register file to 12 entries. The block stays about 19,000 cells over the plan's 50,000
because the bin-per-cycle butterfly and the engine are larger than their estimates; the
specification's size is corrected rather than the function cut.

Timing
------

The placer's timing report read::

    worst slack -624.9 ps
    total negative slack -197651.4 ps

Grouped by start and end, the worst paths were all inside the engine (complex multiplier
-608 ps, complex adder -557 ps, phasor -533 ps, reciprocal -477 ps), then phase and demap
(-245 ps) and the transform's twiddle multipliers (-235 ps). The unit synthesis at that time
mapped products as plain arrays; Booth recoding and Kogge-Stone adders in synthesis took the
unplaced worst slack from -577 to -218 ps. The engine's stages were then pipelined (r02).
