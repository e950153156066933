Lichen-EQ specification
=======================

Lichen-EQ equalizes one 72 MHz dual-polarization carrier in the frequency domain and demaps
it to soft bits. Samples of both polarizations arrive from the channelizer, are transformed
in 64-point windows at 50% overlap (overlap-save), multiplied per bin by a 2x2 complex
matrix, transformed back, and the kept symbols are phase-tracked and demapped to 5-bit LLRs.
A matrix engine refreshes the 2x2 matrices from pilot blocks once per pilot period.

The block is one flat level, ``lichen_eq``, in ASAP7 at 1.1 GHz at the slow corner
(0.63 V, 100 C), with nine SRAM macros. Ports and registers as seen from outside are in the
interface notes (*Lichen-EQ interface*); this document is the specification that the RTL,
the Python model and the testbench follow.

.. contents::
   :local:
   :depth: 1

Rates and the transform frame
-----------------------------

We run the core at 1.1 GHz. Samples arrive as one X/Y pair every 8 cycles on average
(137.5 MS/s, two samples per symbol at 68.75 MBd). Windows advance by 32 pairs, so one
window completes every 256 cycles. This is the transform frame. The single FFT pipeline
takes one point per cycle and has no idle slot:

======  ==============  =============================  ===========================  ==============================
slot    frame cycles    pass                           read from                    output goes to
======  ==============  =============================  ===========================  ==============================
A       0-63            forward X, window n            input ring                   bin RAM X field, pilot RAM
B       64-127          inverse X', window n-1         bin RAM, X' field            output RAM, X field
C       128-191         forward Y, window n            input ring                   butterfly (with X), pilot RAM
D       192-255         inverse Y', window n-1         bin RAM, Y' field            output RAM, Y field
======  ==============  =============================  ===========================  ==============================

Frame time
~~~~~~~~~~

Every unit that follows the frame schedule (transform, butterfly, output RAM, phase and
demap, and the frame parts of control) advances only in cycles in which the sequencer's
advance signal ``adv`` is high. We call those cycles frame time. Frame n+1 starts right
after frame n when its window is complete in the input ring. Otherwise the sequencer holds
between frames with ``adv`` low, and the whole frame-timed datapath, including the tail of
work still in its pipelines, stands still. In frame time the schedule is therefore exactly
periodic, and all latencies below are counted in frame-time cycles. The frame-timed units
run on gated clocks whose enable is ``adv`` (forced on during reset). An SRAM read is issued
only in a frame-time cycle, and its read data holds until the next read, so a hold between
the read and the capture of its data loses nothing. A macro is read or written only in the
cycles that its schedule uses, for example the bin RAM only for the reads of slots B and D
and a coefficient bank only for the reads of slot C and the engine's one write per bin and
update.

The matrix engine, the input-ring writer and the register ring run in wall time.

Schedule constants
~~~~~~~~~~~~~~~~~~

========================  =======  =============================================================
constant                  value    meaning
========================  =======  =============================================================
``FftLatency``            84       frame-time cycles from a sample on the FFT input to the first
                                   output of its 64-point block
``DemapOffset``           336      from the start of frame n+1 to the first output-RAM read of
                                   window n by phase and demap
``ActivateWindow``        12       window index in the period at which a new coefficient bank
                                   takes effect
``AlignOffset``           16       pairs from the rising pilot marker to the first pair of window 0
``StatusInterval``        256      core cycles between status snapshots to the ring
========================  =======  =============================================================

An FFT input block entered at frame cycles s0 to s0+63 leaves at s0+84+r, r = 0 to 63, in
bit-reversed order: output r carries bin (or time position) ``bitrev6(r)``.

Windows, symbols and framing
----------------------------

Alignment
~~~~~~~~~

After a core reset the input-ring writer discards pairs until it has seen ``smp_pilot`` low
and then high. The pair that carries the rising marker is pair 0 of the aligned stream.
Window n consists of pairs 16+32n to 16+32n+63. Window indices count from 0 at alignment;
the index within the pilot period is n mod 16.

Pilot period
~~~~~~~~~~~~

The pilot period is 512 pairs (4,096 cycles, 16 windows). A pilot block of 160 pairs
starts every period: a 16-pair cyclic prefix, window a (64 pairs), window b (64 pairs) and
a 16-pair cyclic suffix. With alignment as above, window a is window index 0 of the period
and window b is index 2. The marker ``smp_pilot`` is high on every pair of the block.

Pilots pass through the transmitter's pulse shaping, as data does. Before that shaping,
pilot window a carries, in every bin k, the QPSK values
``512 * (sx_i[k] + j sx_q[k])`` on X and ``512 * (sy_i[k] + j sy_q[k])`` on Y, in units of the
forward transform's output. Window b carries the same X values and the negated Y values.
The signs come from the 9-bit LFSR x^9 + x^5 + 1 seeded with all ones. Each step shifts the
register towards bit 8 and loads bit 0 with bit 8 XOR bit 4. Bit t of its output sequence
(the register's bit 0 before step t) gives, for bin k, X I sign at t = 4k, X Q at 4k+1, Y I
at 4k+2 and Y Q at 4k+3, a one meaning negative. The prefix repeats the last 16
pairs of window a and the suffix the first 16 pairs of window b. Window a and b meet
without a guard, so a channel that spreads over the boundary leaves a small error in the
Y column; the smoothing across periods averages it.

We count the symbols of a period from its first pair, so symbol j of window n stands for
symbol 16 + 16n + j (pair 32 + 32n + 2j). The pilot pair's centre, between pairs 79 and 80,
is symbol 40 within 0.25 symbol. The centres of windows a and b lie 16 symbols before and
after it, and symbol 0 of window 12 is symbol 208.

Kept symbols
~~~~~~~~~~~~

Of each inverse output (64 positions per polarization) positions 16 to 47 are kept, and
the 16 even positions (16, 18, ... 46) are the symbols. Symbol j of window n (j = 0 to 15)
stands for pair 16+32n+16+2j. A symbol is sent only if its pair's pilot marker is low, so
pilot blocks and their neighbouring symbols send no LLRs. The equalizer from the pilots is
centred on tap 0 and has taps at negative delay. Keeping the middle half instead of the
newest half keeps the wrapped energy below about -29 dB.

First frames
~~~~~~~~~~~~

Frame 0 starts once window 0 is complete, that is once pair 79 of the aligned stream has
been written. Its slots B and D invert window -1, from unwritten bin RAM, and the demap
sends no LLRs for window -1.

Input ring
----------

Two fakeregfile_64x64 macros hold 128 pairs; pair p of the aligned stream lives at ring
word p mod 128 (bit 6 selects the macro). A word is X I, X Q, Y I, Y Q (10 bits each,
bits 0 to 39) and the pilot marker (bit 40).

Slot A of frame n reads pairs 16+32n to 16+32n+63 in order for X, and slot C reads them
again for Y. The oldest pair still needed is the first pair of the window of the frame in
progress until its slot C ends, and of the next frame after that. A write that would land
on that word or beyond (128 pairs ahead of it) is dropped and sets the sticky overrun bit.
A dropped pair still counts in the pair numbering, so the pilot period stays aligned; the
ring word keeps its old contents.

The sample inputs are registered on the free clock at the west edge, beside the sample
pins, and the writer works from these registers. A pair is therefore written one cycle after
the edge that samples it at the port, and the paths from the pins end at flops rather than
at the macros.

The sequencer starts frame n+1 in the cycle after frame n's last cycle if pair 16+32(n+1)+63
has been written; otherwise it holds, and sets the sticky underrun bit (frame 0 excepted).
With samples exactly at rate, frames never hold. A late pair holds the sequencer by its
lateness, and the schedule then stays later by that amount. Early pairs are limited by the
ring. When a frame starts on time, 24 more pairs arrive before its slot C ends, so the
writer is 87 pairs ahead of the oldest needed word, and 40 pairs of the 128 remain. A pair
may therefore arrive up to 40 pairs (320 cycles) ahead of the frame schedule without a drop.
The schedule starts at alignment at the ideal rate and falls later by each frame hold.
Releasing the window word by word during slot C would gain about 8 pairs, which we do not
need.

Transform
---------

A pipelined single-path delay-feedback FFT of 64 points, forward and inverse (conjugate
twiddles), 14-bit data, with the first stage's 32-word delay in a fakeregfile_32x46. That
delay holds 30 data bits, since the first stage keeps its differences at 15 bits; every
stage takes its direction and twiddle phase from the frame cycle, so no tag is stored.
Scaling:

* forward input: the 10-bit sample shifted left by 3 into 14 bits;
* forward output: the DFT divided by 8;
* inverse output: the unnormalized inverse DFT divided by 8.

A forward and inverse pass with identity coefficients therefore returns the input
shifted left by 3. Every narrowing inside rounds half up and then saturates; the exact
order of the stage operations is in the section *Transform arithmetic*.

The transform also owns the output RAM (fakeregfile_64x64). The inverse outputs at even
positions 16 to 46 are written there, X from slot B and Y from slot D with write masks,
at word ``{n[1:0], j}`` for symbol j of window n: bits 0 to 27 hold X (I low), bits 28 to
55 hold Y.

Butterfly and bin RAM
---------------------

In slot C the Y bins of window n leave the FFT, one per cycle, and the butterfly forms for
each bin

    X' = W11 X + W12 Y,   Y' = W21 X + W22 Y

with 14-bit X and Y and Q2.13 coefficients (16 bits, 13 fraction bits). Each output is the
sum of the two full complex products, shifted right by 13 with rounding half up and
saturated to 14 bits. X' and Y' go back into the bin RAM word that held X.

The bin RAM (fakeregfile_64x64) holds one window: X in bits 0 to 27 after slot A, X'
in bits 0 to 27 and Y' in bits 28 to 55 after the butterfly. The address map alternates
between windows so that one 64-word RAM serves: window n+1 writes its r-th forward output
into the word that window n's inverse passes read at step r. The margins are derived in
*Butterfly schedule*.

Coefficient banks A and B (fakeram7_64x256) hold per bin W11, W12, W21, W22, each as I
then Q, 16 bits each, in bits 0 to 127 (W11 I in bits 0 to 15, W11 Q 16 to 31, W12 I 32
to 47, and so on to W22 Q in 112 to 127); bits 128 to 255 are written as zero.

Bank switching
~~~~~~~~~~~~~~

The butterfly reads window n's coefficients for bins whose Y leaves the FFT after the next
frame has started, so nothing may switch at a frame start. Instead the bank select and
the identity flag are latched when slot C of a window enters the FFT and are used for all
64 bins of that window.

An update computed from the pilot pair of windows 16k and 16k+2 takes effect from window
16k+12: at the start of that window's slot C the completed bank becomes active and the
identity flag clears. The engine writes only the bank that is not active. If the update
were not complete by then, the switch would wait for the next window with index 12 in the
period; the engine's budget rules this out and an assertion checks it. Until the first
update after a core reset the butterfly applies the identity matrix.

Matrix engine
-------------

The engine updates the 2x2 channel estimate H of each carrier bin from a pilot pair and
inverts it with noise loading into the next coefficient bank. The requirements ask for an
update of all 64 bins. Estimating the 33 carrier bins and copying the rest from their
aliases is a deviation from them, and ``eng_cycles`` counts the whole update including the
64 coefficient writes. It contains an NREG-entry register file of
36-bit words (four read and two write ports, with write-to-read bypass in one cycle), a
complex multiplier, a complex adder, a reciprocal unit and a fixed sequencer. Engine words
are 18 bits (36 per complex value). NREG is a parameter between 12 and 24.

Pilot pair acceptance
~~~~~~~~~~~~~~~~~~~~~

The pilot RAM (fakeregfile_128x64) holds one pair: words 0 to 63 window a and 64 to 127
window b, X in bits 0 to 27 and Y in 28 to 55, written by bin index from the forward
passes. A pair is accepted or refused as a unit when slot A of its window a starts: it is
accepted if that window's first pair carries the pilot marker and pass 1 of an earlier
update is not still reading the pilot RAM. A window a without the marker counts a missed
pair. After window b's Y bins are written, control starts the engine. Pass 1 of an update
must end before the next window a starts, so the pilot RAM is free whenever a pair is
decided.

The second refusal guards the pilot RAM, but the schedule never takes it, so it is not
counted. We count in cycles from frame cycle 0 of window a:

* Window a comes every 4,096 cycles, once per pilot period.
* ``eng_start`` is in frame cycle 32 of window index 3, at cycle 800, which is 288 cycles
  after window b starts, and starts the engine at once.
* Pass 1 holds the pilot RAM for 392 cycles at every NREG: its first read is 2 cycles
  after the start and its last in update cycle 389, the second read of bin 63 in pass 1b.
  ``eng_pass1_busy`` is high in update cycles -1 to 389, 391 cycles, and the engine unit
  testbench is to count them per update at NREG 12, 16 and 24.
* Pass 1 therefore ends near cycle 1,192, about 2,900 cycles before the next window a.
* The update length in the status word bounds pass 1 from above. At NREG 12 it is 1,027
  cycles (model, ``eng.update_cycles``). The update ends 2 cycles plus that length after
  ``eng_start`` (*Engine arithmetic*, *Sequence*), near cycle 1,830, so even the whole
  update is over before the next window a.

The window distance is counted in frame-time cycles and pass 1 in core cycles. A held frame
only lengthens the period in core cycles, so input underruns add margin. Status bits 26:19,
where a count of these refusals would sit, are reserved and read zero.

Update in two passes
~~~~~~~~~~~~~~~~~~~~

Only the 33 carrier bins (0 to 16 and 48 to 63) are estimated and inverted. Bins 17 to 47
carry no pilot and no signal, so an estimate there would be leakage alone. Each of them
takes the coefficients of its alias k ^ 32, with which it meets at the symbol instants. The
equalizer is then the same at both aliases, which keeps its response short at the kept
symbols (see *Noise load* in *Engine arithmetic*).

Pass 1 reads the pilot pair twice. The first sweep (pass 1a) removes the pilot values (sums
and differences of the pair's bins, multiplied by the conjugate QPSK signs) and correlates
the new H with the stored one, and a vectoring CORDIC turns the sum into the pair's
reference angle (see *Phase reference of a new estimate*). The second sweep (pass 1b)
rotates both windows by the reference, window a and window b each with its own share of
the pair's rotation, removes the pilots again and writes ``H + (H_new - H) / 2^smooth``
into the estimate RAM (fakeram7_64x256). The first update after a core reset writes
H_new unsmoothed, and so do the first update that measures alpha and an update whose
reference fails its check (see *Phase reference of a new estimate*). Pass 2 reads each carrier bin's H and writes

    W = (H^H H + s2 I)^-1 H^H

in Q2.13 into the next bank, at the bin and at its alias, scaled so that an identity
channel with no noise load gives the identity matrix (8192); the exact scaling is in
section *Engine arithmetic*. Bins 16 and 48, the two band-edge bins that both fold onto one
symbol-rate bin, are written at half value. The noise load s2, the smoothing shift and
control's ``eng_chain`` flag are copied when the engine starts.

The update must end before slot C of window a+12, 3,200 frame-time cycles after the start
of frame a. ``eng_start`` comes 800 cycles after that start and the first pilot-RAM read two
cycles later, so the update has 2,398 cycles from that read, and more in wall time if frames
hold. We keep it within 2,300. It takes 1,027 cycles at NREG 12 to 14 and fewer at larger NREG, and the engine
reports each update's length in the status word.

Phase reference of a new estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every estimate is kept in one frame, the carrier phase at the first pilot pair after a core
reset. Pass 1a measures the angle gamma of the sum, over the carrier bins and the four
entries, of H_new conj(H_stored), with H_new straight from pilot removal. This is the
carrier phase of the new pair against the stored frame, so pass 1b rotates the new estimate
by minus gamma and smoothing always adds estimates of one frame. The first update after a
reset sets gamma to zero, which fixes the frame.

The measurement is only meaningful while the two estimates correlate. The engine compares
the magnitude of the sum, which its vectoring CORDIC gives as a by-product, with a fixed
threshold 14 dB below the weakest sum seen at -6 dB input. Below it, as with a lost or zero
input, the pair starts a new frame as the first pair after a reset does: gamma is zero, no
alpha is measured, and the new estimate is written unsmoothed. The demap loops keep their
own frequency term if the previous pair passed the check, because the signal is then taken
to be present. If it failed too, as at the first pair after a lost input returns, the loops
restart from zero frequency exactly as after a reset. The threshold and the first-update
flag are defined in *Engine arithmetic*, *Channel estimate*, and the hand-over in *Loop
hand-over*.

When the previous period's pair was accepted as well (``eng_chain``), the stored estimate is
one period (256 symbols) old, and alpha = gamma - gamma_prev, a signed 16-bit angle, is
the carrier's advance over one period. Read with eight fraction bits it is exactly the
loop's frequency term in 2^-16 turn per symbol. Pass 1b uses the latest measured alpha to
rotate window a by minus (gamma - alpha / 16) and window b by minus (gamma + alpha / 16),
because the two windows lie 16 symbols (32 pairs) before and after the pair's centre.
Without it the
sum and difference of a rotating pair leak each column into the other by sin(pi f 64 /
137.5 MHz), -30 dB at 22.4 kHz. The first estimate after a reset has no alpha and carries
this leakage, so the first update that measures alpha writes its estimate unsmoothed and
the second bank no longer depends on the first estimate.

A bank written from a pair whose centre is symbol 39.75 of its period takes effect at
symbol 0 of window 12, which is symbol 208, so 168.25 symbols later. The demap predicts
over 168 symbols, and the quarter symbol left over costs 0.25 f, about 6 LSB of phase at
25 kHz. Equalized symbols of that bank
then carry the carrier phase gamma + 168 f, with f the true frequency. The engine hands
gamma, alpha and a valid flag to the demap, and the demap restarts both loops from them at
the switch (see *Phase and demap*). Before any alpha is measured, the first bank after a
reset restarts the loops at phase and frequency zero, and a bank after a missed pair, or
after a pair that failed the check after one that passed, restarts them from gamma and
their own frequency term, unless its own pair failed the check after a failed one.

Control provides the two flags that this needs. It keeps one bit, cleared by ``core_rst``,
that records at every window a whether the pair was accepted, and ``eng_chain`` is that
bit as it stood before the current window a was decided. It sets a second bit when a bank
becomes active at slot C of window 12, presents it as ``dmp_switch`` with the next
``dmp_start`` whose ``dmp_window`` is 12 (two frames later), and clears it there. Both bits
are cleared by ``core_rst``.

Phase and demap
---------------

Phase and demap read one output-RAM word every 16 frame-time cycles: symbol j of window n
at frame-time ``256(n+1) + 336 + 16j``. A vectoring CORDIC gives each symbol's magnitude
and angle outside the loop. For each polarization the loop subtracts its running phase,
decides ring and sector, and updates a proportional-integral filter, so the phase applied
to symbol j+1 includes the decision on symbol j. Symbols whose pair carried the pilot
marker make no decision, and the loop's phase advances by its frequency term alone.
Angles are 16-bit fractions of a turn and wrap; rounding then saturation apply to
magnitudes, the loop's frequency term and the LLRs.

When a new bank becomes active, the loop update that sets the phase of the bank's first
symbol starts from the engine's prediction instead of the loop's own. The phase is gamma +
168 F plus the proportional term of the previous symbol's decision, and the frequency term
is F plus that decision's integral term, where F is alpha if the engine measured it and
the loop's own frequency term otherwise. The decision therefore still reaches the next
symbol. What the loop did on the previous bank, including a lock at a wrong frequency or
on a wrong sector before the first bank, no longer carries over.

The loops track carrier offsets of +-22.4 kHz from the second bank after a core reset
(0.000326 turn per symbol, 21.3 LSB of f's whole part), with the margin budgeted in the
derivation and tested at +-25 kHz. The derivation is in *Tracked
offset range* in *Demap arithmetic*. The first bank restarts the loops at frequency zero,
so at an offset f its phase starts 168 f from lock (19.7 degrees at 22.4 kHz), and it locks
only if the loop pulls in from there.

The demap parameters (modulation, ring radii, loop gains, LLR scale) are latched from the
core configuration when the demap starts a window, at frame-time ``256(n+1) + 336`` for
window n, and hold for its 16 symbols. The LLRs are max-log values by ring and sector,
five per symbol and polarization for 32APSK (4+12+16) and four for 16APSK (4+12), the
fifth then zero.

Configuration and status
------------------------

The register ring in the ``ring_clk`` domain holds the configuration. It reaches the core
as a held bus qualified by a toggle, synchronized in the core. The ring side sends the
configuration after each ``ring_update``, once when its own reset ends, and once when the
core-ready level, synchronized into the ring domain, rises. The core captures only on an
edge of the synchronized toggle, and its edge register is loaded from the synchronizer's
output during reset, so a reset neither makes nor hides an edge.

Status goes the other way in the same form: the core sends a snapshot every 256 core cycles
from a free-running counter, changed or not, so a status change is never lost to a ring
reset or to two changes within one ring period. The ring side captures the snapshot on each
synchronized toggle edge. The fields are listed in the interface notes.

Clocks, resets and modes
------------------------

======== ========== ===================================== ===============================
clock    port       period                                domain
======== ========== ===================================== ===============================
core     clk        0.909 ns (func), 10 ns (shift)        everything but the ring
ring     ring_clk   10 ns, asynchronous to clk            ring shift register, ring side
======== ========== ===================================== ===============================

Each reset is asynchronous at its pin and synchronized in its own domain by plain scan
flops; inside, every reset is synchronous. A synchronized reset forces every clock-gate
enable of its domain on, so that gated flops are reset too. The gated units are the
transform, the butterfly, phase and demap (enable ``adv``), the engine (enable: an update
in progress) and the input-ring writer (enable: the registered ``smp_valid``). The sample
input registers are on the free clock, and the valid register is cleared by the core reset.

Scan: full scan in 16 chains, chains 0 to 14 in the clk domain and chain 15 in the
ring_clk domain. Scan flops are SDFH cells, clock gates are the library ICG with SE on
``scan_en``. In mode func ``scan_en`` is held at 0; in mode shift both clocks run at 100 MHz
and ``scan_en`` is left free, so that the clock gates pass edges and the change from shift
to capture is timed.

Scaling and levels
------------------

The stimulus and the default configuration assume these levels, in units of the 10-bit
input sample:

* data symbols with an rms of 128 per polarization (12 dB below full scale);
* pilot bins of magnitude 512 * sqrt(2) in forward-transform units;
* equalized symbols, after the inverse transform, at 8 times the transmitted symbol,
  so the default 16APSK radii are 428 and 1,156 (ring ratio 2.7).

Size
----

The plan's 50,000 cells assumed a butterfly of 6,000 cells and an engine of 16,000. The
first synthesis of the full RTL gave 70,274 cells with 16 register-file entries. Each entry
costs about 350 cells, so we set NREG to 12, the size nearest the plan. The update then
takes 1,027 cycles (*Matrix engine*), inside the 4,096-cycle budget of 12 to 15 entries.
With the pilot-aided carrier measurement the block synthesized to 75,909 cells (70,837
logic cells, 8,722 flops; synthesis report of run r12). Mapping the xp5 and xp67 sizes for
area (run r15) gives 76,473 cells of less area (71,617 logic cells, the same 8,722 flops;
synthesis report of run r16), which is the corrected planned size:

=========================  =========  ===========
unit                       planned    synthesized
=========================  =========  ===========
transform                  15,000     16,147
butterfly                  12,000     18,103
matrix engine              16,000     31,559
phase and demap            6,000      8,465
control and ring           7,000      2,183
=========================  =========  ===========

The engine is larger than planned because its multiplier sums three partial products per
factor in carry-save form to close 0.909 ns, and because it holds the pilot correlation's
accumulators and angle CORDIC; the butterfly is larger because its four complex products
are computed in full, one bin per cycle.

Spare cells
-----------

The layout carries spare gates and registers under its routing, so that a fault found after
the masks are made can be fixed in the metal and via layers alone. We size the set for the
fixes that this design is likely to need:

* a wrong condition or enable in a control unit (the engine sequencer, phase and demap
  control, the frame control and the ring), which needs inverting gates of a few functions
  to rebuild or gate one term;
* a wrong bit or sign in a narrowing or saturation stage (the transform's halving stages,
  the engine's adder and reciprocal, the LLR saturation), which needs an XOR or XNOR to
  flip a bit and an AOI or OAI to select one;
* one missing register stage on a control bit, which needs a register.

The spares come in 64 identical groups of 16 cells, all RVT, since a fix must not change
the implant layers. One group is listed below (cell width times the 0.27 um row height):

==================  =====  ==========  ==================================================
cell                count  area um2    reason
==================  =====  ==========  ==================================================
INVx1               2      0.087       inversion of an enable or a condition
NAND2xp5            2      0.117       two-input AND term, or an OR with inverted inputs
NOR2xp67            2      0.175       two-input OR term, or an AND with inverted inputs
AOI21xp5            1      0.073       AND into OR, three inputs, for a qualified condition
OAI21xp5            1      0.073       OR into AND, three inputs
AOI22xp5            1      0.087       four-input two-way select of a bit
OAI22xp5            1      0.087       four-input dual of the above
XOR2xp5             1      0.131       bit or sign inversion under a condition
XNOR2xp5            1      0.131       the same with the opposite sense
BUFx2               1      0.073       drive for a new or lengthened net
SDFHx1              1      0.365       one register stage, a scan flop like every other
TIELOx1             1      0.044       holds the inputs of the group
TIEHIx1             1      0.044       holds the inputs of the group
total               16     1.487
==================  =====  ==========  ==================================================

The 64 groups take 95.2 um2, 1.0% of the standard-cell area of release 1.1.

Every flop of the block is a scan flop on one of the 16 chains, and the floorplan check and
the chain view hold to that. The spare register is therefore a scan flop on the free-running
clk, with its data input tied low, hung on a clock-tree leaf by the tree builder and stitched
into a chain like any other. A fix connects its data input (and its output) in metal; the
clock and the chain stay as built. The cost is 64 clock sinks more among 8,722 (0.7%),
with their share of the tree's power, and four or five flops more in each of chains 0 to 14. The
spare registers take part in the tree's balance and in the clk skew limit of 60 ps like
every register. Chain 15 and the ring_clk domain get no spare register.

Each group has its own TIELOx1 and TIEHIx1. The inputs of the NAND2, OAI21, OAI22 and XNOR2
gates sit on the tie-high cell, every other input, the register's data input included, on
the tie-low cell. The register's scan input is connected by the stitching. A fix frees an
input by moving it to a signal net. Outputs are left open. The register's scan enable is
``scan_en``.

The groups are created unplaced in the floorplan, so that they count in the starting
utilization, and are placed and fixed right after global placement. Their centres come
from a weighted k-means over the placed cells, in which a register of a control unit or a
narrowing stage weighs as much as 40 other cells, so that those units get more groups than
the multiplier and delay arrays. Each group then takes the nearest free pair of rows, clear
of the taps, the macros' 1 um halo and the keep-out with a halo of eight rows. From then on:

* gates, ties and tie nets are dont_touch and fixed, so that no repair sizes, swaps or
  buffers them;
* the registers are fixed only, since the tree builder cannot connect a dont_touch
  register; the tree connects their clock pins and the scan ordering their scan inputs;
* the routed ECO passes over every spare cell by name.

The spare-cell list of the hand-off views gives every spare cell with its place and the nets
on its inputs. It is checked against the final database, and against the list written when
the groups were placed, so that a spare cell that was resized, swapped, moved or removed
fails the view check.


Unit boundaries
---------------

All signals below are in the clk domain. "Frame-time" signals change only in cycles with
``adv`` high. Each gated unit builds its own gated clock with ``leq_icg`` (enable ``adv``
or its own activity, or ``core_rst``), keeps its macros on the free clock, and captures a
wall-time pulse from another unit with a flop on the free clock. ``core_rst`` is the
synchronized core reset, active high.

================= ============ ======= ==================================================================
signal            from, to     width   meaning and timing
================= ============ ======= ==================================================================
adv               ctl, all     1       frame-time advance
frame_cycle       ctl, all     8       cycle of the current frame, 0 to 255
frame_window      ctl, all     4       window index mod 16 of the current frame's window n
ring_sample       ctl, fft     28      in the frame-time cycle with frame_cycle s in slot A (C), X (Y) of
                                       pair s of window n as {Q, I}, 14 bits each, the sample shifted
                                       left by 3
fft_tag           ctl, fft     8       tag of the block entering the FFT, sampled with its first point:
                                       [1:0] pass (0 A, 1 B, 2 C, 3 D), [5:2] window index of the
                                       block's data (n for A and C, n-1 for B and D), [6] pilot write
                                       (A or C of an accepted pilot window), [7] block valid
bin_sample        bfly, fft    28      in the frame-time cycle with frame_cycle 64+p (192+p), X' (Y') of
                                       bin p of window n-1
fft_out_data      fft, bfly    28      FFT output, {Q, I}
fft_out_index     fft, bfly    6       natural bin (forward) or position (inverse) of fft_out_data
fft_out_tag       fft, bfly    8       tag of the block that fft_out_data belongs to; bit 7 is zero
                                       until the first block leaves
pilot_write_*     bfly, eng    -       pilot RAM write port: enable, address (7), data (64), mask (64)
coef_write_*      eng, bfly    -       coefficient write: enable, bin (6), data (128); bfly steers it
                                       into the bank that is not active
eng_start         ctl, eng     1       pulse: the accepted pair is complete in the pilot RAM
                                       (frame-time, frame b+1, frame_cycle 32); starts the engine
eng_chain         ctl, eng     1       with eng_start: window a of the previous period was accepted
eng_pass1_busy    eng, ctl     1       pass 1 still reads the pilot RAM
eng_done          eng, ctl,    1       wall-time pulse: the last coefficient of an update is written
                  bfly
eng_cycles        eng, ctl     13      length of the last completed update
loop_reference    eng, dmp     16      gamma of the last update (0 if its reference failed the check),
                                       2^-16 turn, held until the next one
loop_frequency    eng, dmp     16      alpha of the last update, signed, 2^-8 of 2^-16 turn per symbol
loop_freq_valid   eng, dmp     1       1: loop_frequency holds a measured value, or zero at a failed
                                       check after a failed one or a reset (missed pairs between
                                       them do not count); 0 after a missed pair or a single
                                       failed check
dmp_start         ctl, dmp     1       frame-time pulse at frame_cycle 80: the demap starts window
                                       dmp_window (two windows behind the frame's)
dmp_window        ctl, dmp     4       window index mod 16 of the window the demap starts
dmp_mask          ctl, dmp     16      bit j: symbol j is not sent (pilot marker, or window -1)
dmp_switch        ctl, dmp     1       with dmp_start: a new bank became active at slot C of window
                                       dmp_window
out_read_*        dmp, fft     -       output RAM read port: enable, address (6), data (64)
cfg               ctl, all     75      the core's configuration (cfg_t), changes at any cycle
================= ============ ======= ==================================================================

Unit sections
-------------

The arithmetic of each unit is specified in its own section below.

.. include:: plan_transform.rst
.. include:: plan_butterfly.rst
.. include:: plan_engine.rst
.. include:: plan_demap.rst
.. include:: plan_control.rst
.. include:: plan_floorplan.rst
