Transform arithmetic
--------------------

The transform is a radix-2^2 single-path delay-feedback pipeline. Six butterflies with
delays of 32, 16, 8, 4, 2 and 1 points are grouped in three pairs, and a twiddle
multiplier sits after the first and the second pair. Points enter in natural order, one
per frame-time cycle, and leave in bit-reversed order. Forward and inverse blocks differ
only in the direction of the rotations, so the four slots of a frame stream through
without a gap.

Stages
~~~~~~

Within a block, let p be the stream position (0 to 63) at the input of a step. Each pair
is a first butterfly (BF I) and a second butterfly (BF II) on the same sub-block.

======= ========= ============== ==================================================== ==========
step    delay     storage        operation                                            latency
======= ========= ============== ==================================================== ==========
input                            ring_sample in slots A and C, bin_sample in B and D  1
BF I 1  32        fakeregfile    sum and difference, saturate                         32 + 2
BF II 2 16        flops          rotate, sum and difference, halve                    16 + 2
W 1                              times W64^e1                                         4
BF I 3  8         flops          sum and difference, saturate                         8 + 2
BF II 4 4         flops          rotate, sum and difference, halve                    4 + 2
W 2                              times W64^e2                                         4
BF I 5  2         flops          sum and difference, saturate                         2 + 2
BF II 6 1         flops          rotate, sum and difference, halve                    1 + 2
total                                                                                 84
======= ========= ============== ==================================================== ==========

A butterfly with delay D passes its first D points of every 2D into the delay line and
puts out what the line returns. On the next D points it adds the input to the point
returned from the line, puts out the sum and stores the difference. The first output of
a block therefore leaves D cycles after its first input, plus two register stages: one
after the adder and one after the narrowing. The delay line keeps the differences at
15 bits and they are narrowed on the way out, so the feedback loop holds only the adder.
This is 30 bits per word, of the 46 in the first stage's register file.

A BF II multiplies the input point by -j (forward) or +j (inverse) in the last quarter of
every 4D points, that is, when position bits log2(D) and log2(D)+1 are both set. The
rotation is a swap of I and Q with the sign taken into the adder, so an input of -8192
does not overflow.

Each step takes its position from ``frame_cycle`` minus the frame cycle in which point 0
of the slot A block is on its input. Bit 6 of that position gives the direction (slots B
and D are inverse), and the low bits give the butterfly phase and the twiddle exponent.
No tag travels through the delay lines.

Scaling and rounding
~~~~~~~~~~~~~~~~~~~~

Data between steps is 14-bit two's complement. Every narrowing rounds half up and then
saturates to 14 bits:

* BF I (stages 1, 3, 5): ``saturate(a + b)`` and ``saturate(a - b)``;
* BF II (stages 2, 4, 6): ``saturate((a + b' + 1) >> 1)`` and ``saturate((a - b' + 1) >> 1)``,
  with b' the rotated input, formed exactly;
* twiddle multiplier: for x = xr + j xi and a twiddle (c, s), the exact sums
  ``xr c + xi s`` and ``xi c - xr s`` (forward) or ``xr c - xi s`` and ``xi c + xr s``
  (inverse), then ``saturate((v + 2^13) >> 14)``.

The three halvings give the forward DFT divided by 8 and the unnormalized inverse DFT
divided by 8. Twiddle 0 is exactly 16384, so an unrotated point passes the multiplier
unchanged. The level is highest at the outputs of the BF I stages, where the rms is
sqrt(2) times that of the transform output. At the data level of the specification
(rms 128 per polarization before the shift by 3) the rms there is about 1,000 per
component, 18 dB below full scale. Against a floating-point DFT the error is about 60 dB below the signal for
both directions at that level.

Twiddles
~~~~~~~~

Twiddles are 16-bit Q1.14. For exponent e (0 to 63) the ROM holds

    c = floor(16384 cos(2 pi e / 64) + 0.5),   s = floor(16384 sin(2 pi e / 64) + 0.5)

and a forward block multiplies by c - j s, an inverse block by c + j s. The exponents
come from the position p at the multiplier's input:

* after the first pair: ``e1 = p[3:0] * (2 p[4] + p[5])``, 0 to 45;
* after the second pair: ``e2 = 4 * p[1:0] * (2 p[2] + p[3])``, 0 to 36.

The model (``model/leq/fft.py``) computes the table and writes the ROM module
``leq_fft_twiddle`` (``python3 -m leq.fft``). The unit bench regenerates it and compares.

Multiplier pipeline
~~~~~~~~~~~~~~~~~~~

Each real product is split at bit 8 of the twiddle into a signed high and an unsigned
low half, so the four stages each hold at most one carry-propagate adder:

#. eight 14x8 products (two halves of xr c, xr s, xi c, xi s);
#. the forward or inverse sums of the high halves (21 bits) and of the low halves, of
   which bits 22:8 are kept, since bits 7:0 cannot reach the rounding point;
#. ``high + low + 32``, taking bits 20:6, which is ``(v + 2^13) >> 14``;
#. saturation to 14 bits.

The twiddle is read from the ROM one cycle ahead and registered, together with the
direction bit, which follows the products into step 2.

Latency and output order
~~~~~~~~~~~~~~~~~~~~~~~~

The steps add up to ``FftLatency`` = 84: 63 cycles of delay lines, one input register, two
registers in each of the six butterflies and four in each multiplier. Output r of a block
is on ``fft_out_data`` in frame-time cycle s0 + 84 + r and carries natural index
``bitrev6(r)``, which is given on ``fft_out_index``. The datapath latency is fixed by the
structure. ``FftLatency`` sets only the tag and index timing, and the unit bench checks
that the two agree.

The tag is taken with the block's first point and copied to the output in the cycle
before its first output. That copy falls 20 cycles into the next block, so the tag waits
in a middle register. The three tag registers are reset by ``core_rst``, so
``fft_out_tag`` reads zero until the first block after a reset leaves.

Frame time
~~~~~~~~~~

Every register of the unit runs on one gated clock from ``leq_icg`` with enable
``adv | core_rst``. The two register files stay on ``clk`` and their read and write
enables are qualified with ``adv``. In the first stage, a word written at the end of
frame-time cycle t+1 is read at the end of cycle t+30 and registered, which closes the
32-cycle loop. The read address therefore leads the write address by 3. Read data holds
between reads, so a hold between a read and its capture loses nothing.

Only the tag registers and the output RAM write enable are reset.

Output RAM writes
~~~~~~~~~~~~~~~~~

An inverse block (tag pass 1 or 3) with tag bit 7 set writes its symbols to the output
RAM. These are the outputs with natural index 16 + 2j (j = 0 to 15). The write goes to
word ``{tag[3:2], j}``, with X (pass 1) in bits 27:0 and Y (pass 3) in bits 55:28, under
a write mask. The write port is registered once after the outputs, so output r of a block
is written at the end of frame-time cycle s0 + 85 + r. Bits 63:56 are never written.

For window n, slot D of frame n+1 starts at frame time s0 = 256(n+1) + 192. Symbol j
leaves at r = bitrev6(16 + 2j), so the last write (symbol 7, r = 30) is at the end of
cycle 256(n+1) + 307. The demap reads symbol j at 256(n+1) + 336 + 16j.

* The last write of the window is done 28 cycles before the demap's first read.
* For each symbol, the least time between its write and its read is 56 cycles (symbols
  0 and 1).
* The word is next written by window n+4, more than three frames after the demap's last
  read of window n.

Ports
~~~~~

=============== ===== ===== ==========================================================
port            dir   width meaning
=============== ===== ===== ==========================================================
clk             in    1     core clock
core_rst        in    1     synchronized core reset, active high
scan_en         in    1     scan shift enable, to the clock gate
adv             in    1     frame-time advance
frame_cycle     in    8     cycle of the current frame
ring_sample     in    28    input point in slots A and C, {Q, I}
bin_sample      in    28    input point in slots B and D, {Q, I}
fft_tag         in    8     tag of the block, sampled at frame_cycle 0, 64, 128, 192
fft_out_data    out   28    output point, {Q, I}
fft_out_index   out   6     natural bin or position of fft_out_data
fft_out_tag     out   8     tag of the block on fft_out_data, zero after reset
out_read_en     in    1     output RAM read enable (qualified with adv inside)
out_read_addr   in    6     output RAM read word
out_read_data   out   64    output RAM read data, held until the next read
=============== ===== ===== ==========================================================

Differences from the system part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The section *Transform* places 28 data bits and the pass tag in the first stage's
register file. We store 30 bits of data there (differences at 15 bits) and no tag, since
every step takes its direction and phase from ``frame_cycle``.

Size and timing
~~~~~~~~~~~~~~~

A quick yosys run (``tb/unit/fft/cells.sh``, RVT slow-corner cells, no scan) gives:

=============================== ===========
item                            count
=============================== ===========
standard cells                  15,184
flops                           2,116
register files                  2
clock gates                     1
=============================== ===========

Timing without wires at the slow corner, after sizing and buffering in OpenROAD, leaves
the 14x8 product step of both multipliers about 150 ps short with RVT cells only. The
other steps meet 0.909 ns. With threshold swapping allowed, about 860 cells are changed
and every path meets. The floorplan flow must confirm this with wires.

Unit bench
~~~~~~~~~~

``tb/unit/fft/run.sh`` generates vectors from the model and replays them in Verilator
with randomized initial state. The bench drives frames in the A, B, C, D pattern with
random, full-scale, impulse, constant, tone and extreme blocks, holds ``adv`` low between
and within frames with all inputs scrambled, and takes a core reset in the middle of a
frame. Each frame-time cycle it compares ``fft_out_data``, ``fft_out_index`` and
``fft_out_tag`` with the model, and reads a random output RAM word, comparing every word
half already written.
