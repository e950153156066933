Lichen-EQ interface
===================

Lichen-EQ takes dual-polarization samples from the channelizer on a valid stream and
sends 5-bit LLRs to the LDPC decoder on another. A register ring, clocked by its own
``ring_clk``, carries the configuration in and the status out. This note gives what is
seen at the ports and in the registers, fully enough to verify the block from outside.
The signal processing is specified in *Lichen-EQ specification*.

Ports
-----

============== ===== ====== ======== =====================================================
port           dir   width  clock    function
============== ===== ====== ======== =====================================================
clk            in    1               core clock, 1.1 GHz
rst_n          in    1      async    core reset, active low
smp_valid      in    1      clk      a sample pair is on smp_data this cycle
smp_data       in    40     clk      {yq, yi, xq, xi}, 10-bit two's complement each, xi in bits 9:0
smp_pilot      in    1      clk      pilot marker of the pair
llr_valid      out   1      clk      an LLR pair is on llr_data this cycle
llr_data       out   50     clk      {y4..y0, x4..x0}, 5-bit two's complement each, x0 in bits 4:0
ring_clk       in    1               register ring clock, 100 MHz, asynchronous to clk
ring_rst_n     in    1      async    ring reset, active low
ring_sdi       in    1      ring_clk ring serial data in
ring_sdo       out   1      ring_clk ring serial data out
ring_shift     in    1      ring_clk shift the ring by one bit
ring_update    in    1      ring_clk load the configuration from the ring
ring_capture   in    1      ring_clk load the status into the ring
scan_en        in    1               scan shift enable (0 in functional operation)
scan_in        in    16              scan chain inputs
scan_out       out   16              scan chain outputs
============== ===== ====== ======== =====================================================

Every input is sampled on the rising edge of its clock, and every output changes only
after it. Samples are on the west edge, LLRs on the east edge, and the clocks, resets,
ring and scan ports on the south edge.

Sample stream
-------------

A pair is transferred in each cycle with ``smp_valid`` high. The sample inputs go straight
into registers beside their pins, so a pair reaches the input ring one cycle after the edge
that samples it. The stream averages one pair every 8 cycles. Pairs may come closer
together or further apart. A pair may arrive up to 40 pairs (320 cycles) ahead of the frame
schedule, which starts at alignment at the ideal rate and falls later by each frame hold. A
late pair holds the frames, which then stay later by its lateness. There is no back-pressure.

After a core reset the block discards pairs until it has seen a pair with ``smp_pilot``
low followed by a pair with ``smp_pilot`` high. That pair is pair 0 of the aligned
stream, and the status bit ``aligned`` is set. The pilot block must then recur every 512
pairs, 160 pairs long, as the specification gives. At the nominal rate ``llr_valid`` is
first high in the cycle that ends 632 clk edges after the edge that takes the last pair of
the first data window (window 4, aligned pair 207).

A pair that would overwrite ring data still needed is dropped and sets ``overrun``. A frame
that must wait for its samples sets ``underrun``, and the block resumes by itself when
samples return; no reset is needed. Both bits are sticky until a core reset.

LLR stream
----------

One LLR pair (X and Y of one symbol) leaves in a cycle with ``llr_valid`` high. Within a
stretch of data symbols the pairs leave exactly 16 cycles apart while samples arrive at
the nominal rate. Symbols that fall in a pilot block are not sent, so the stream pauses
there. ``llr_data`` is zero after a core reset and holds its last value while ``llr_valid``
is low. In 16APSK the fifth LLR of each polarization (x4, y4) is zero. A positive LLR
favours bit value 0. The bit labels of each constellation are in the specification.

There is no back-pressure; the decoder must take every pair.

Register ring
-------------

The ring is a 75-bit shift register ``sr`` in the ``ring_clk`` domain, daisy-chained from
``ring_sdi`` to ``ring_sdo``. At each rising edge of ``ring_clk``, outside ring reset, the
first of these that applies happens:

============== =====================================================================
input high     action
============== =====================================================================
ring_capture   sr[44:0] is loaded with the latest status snapshot; sr[74:45] holds
ring_update    the configuration register is loaded from sr and sent to the core
ring_shift     sr shifts towards bit 0: sr[74] takes ring_sdi
============== =====================================================================

``ring_sdo`` is sr[0] straight from its flop. To write a configuration, shift in its 75 bits
with bit 0 first, then pulse ``ring_update`` for one edge. To read the status, pulse
``ring_capture`` and then read ``ring_sdo`` before each of 45 shift edges, bit 0 first.

``ring_clk`` may stop while both reset pins are high. A capture returns the latest status
snapshot again from 256 clk cycles and three ``ring_clk`` periods after the clock restarts.
Before that its value is not defined.

Configuration
~~~~~~~~~~~~~

======= ============== ======= =================================================================
bits    field          default meaning
======= ============== ======= =================================================================
0       apsk32         0       0: 16APSK (4+12), 1: 32APSK (4+12+16)
13:1    radius1        428     inner ring radius, in equalized symbol units
26:14   radius2        1156    middle ring radius
39:27   radius3        1307    outer ring radius (32APSK only)
43:40   loop_kp_shift  4       proportional gain of the phase loop, 2^-kp
47:44   loop_ki_shift  10      integral gain of the phase loop, 2^-ki
55:48   llr_scale      32      LLR scale, unsigned, see the specification
71:56   noise_load     288     s2 of the inversion, in engine units
74:72   smooth_shift   2       estimate smoothing step, 2^-shift; 0 takes the new estimate
======= ============== ======= =================================================================

The core uses the defaults from its reset until the first configuration arrives from the
ring. A configuration reaches the core about three core cycles after the ring sends it.
Demap fields take effect from the first symbol of the next window that the demap starts,
and the engine fields from the next update's start.

Status
~~~~~~

========= =============== ================================================================
bits      field           meaning
========= =============== ================================================================
0         aligned         the sample stream has been aligned since the core reset
1         overrun         sticky: a pair was dropped because the input ring was full
2         underrun        sticky: a frame waited for its samples
10:3      updates_done    completed channel updates, wrapping
18:11     pairs_missed    windows a without the pilot marker, wrapping
26:19     (reserved)      reads zero
39:27     update_cycles   length of the last completed update, first pilot-RAM read to
                          last coefficient write, in core cycles
44:40     num_regs        number of engine register-file entries (NREG)
========= =============== ================================================================

All fields are zero after a core reset, but ``num_regs``. The core sends a snapshot of the
status every 256 core cycles; the ring side keeps the latest one, and is zero after a ring
reset until the next snapshot arrives.

Resets
------

Both resets are active low and asynchronous at their pins. Each is synchronized in its own
domain and held inside for two more edges of its clock. A reset acts from the fourth edge of
its clock after the pin falls, and until then its domain works as before (a ``ring_update``
at one of those edges sends its configuration, and LLRs due at those edges leave).

========== =================== ==============================================================
reset      minimum low time    clears
========== =================== ==============================================================
rst_n      40 ns (44 clk)      the whole core: alignment, frames, pipelines, engine, status,
                               the core's copy of the configuration (back to the defaults)
ring_rst_n 40 ns (4 ring_clk)  the ring shift register and configuration (to the defaults),
                               the ring's copy of the status
========== =================== ==============================================================

Both clocks must run while either reset is low. The minimum length covers the three-stage
synchronizer of the reset's own domain, the clock gates that the reset forces on, and the
other domain's two-flop synchronizer of the crossing that the reset clears.

During a core reset the sample port accepts nothing, ``llr_valid`` is low and ``llr_data``
is zero. The ring keeps working and keeps its configuration. Pairs presented at the first
three clk edges after ``rst_n`` rises are ignored; the fourth edge is the first that can
take a pair. Once out of reset the core waits for alignment, and gets the configuration
again from the ring, which sends it when it sees the core ready.

During a ring reset ``ring_shift``, ``ring_update`` and ``ring_capture`` are ignored and
``ring_sdo`` is bit 0 of the default configuration. The core keeps running. When the ring
reset ends the ring sends its default configuration to the core, which takes effect like
any other update. Operations at the first three ``ring_clk`` edges after ``ring_rst_n``
rises are ignored.

When both resets are low together, both domains start from their defaults, and the ring
sends the defaults once the core is ready.

Where requests meet
-------------------

* Configuration against a frame: demap fields are latched at a window start, so a window
  never mixes two configurations. A configuration that arrives in the cycle of the latch
  may land in either window.
* Configuration against an update: the engine copies ``noise_load`` and ``smooth_shift``
  when pass 1 starts and uses them for all 64 bins.
* Pilot pair against a running update: a pair is accepted when its window a starts unless
  pass 1 of an earlier update is still reading the pilot RAM. Pass 1 ends about 2,890
  cycles before the next window a (*Lichen-EQ specification*, *Pilot pair acceptance*), so
  no pair is refused this way and none is counted.
* Input overrun: the write is dropped, the pair still counts, and ``overrun`` is set.
* Bank switch: a new bank takes effect from window 12 of the period, for all 64 bins of
  that window; a window never mixes banks.
* ``ring_capture``, ``ring_update`` and ``ring_shift`` together: capture wins, then
  update, then shift.
* Status snapshot against ``ring_capture``: a capture takes the last complete snapshot.
