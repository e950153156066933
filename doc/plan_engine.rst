Engine arithmetic
-----------------

The engine is a small vector machine. A register file of NREG complex words feeds a
pipelined complex multiplier and a complex adder, a reciprocal unit hangs off the
multiplier's sum, and a CORDIC makes the two loop phasors. A fixed sequencer drives them
from counters. Pass 1 streams the 64 bins through pilot removal, rotation and smoothing at
five cycles a bin. Pass 2 inverts the bins in groups whose size follows from NREG, so a
smaller register file costs cycles but never function.

Engine words are 18-bit two's complement, a complex word is ``{im, re}`` in 36 bits (real
part low). Every narrowing below is "round half up, then saturate" as in the model's
fixed-point helpers, written ``narrow(v, s, b)`` for a shift right by s into b bits, where
s = 0 keeps v and only saturates.

Channel estimate
~~~~~~~~~~~~~~~~

We keep H in engine units of 2048 (H = 1 is 2048), which is exactly the scale that pilot
removal gives without any shift. With the pilot RAM's 14-bit bins of windows a and b and
the QPSK signs ``sx``, ``sy`` of the bin (each part +1 or -1):

====== ==============================
entry  new value
====== ==============================
H11    (Xa + Xb) conj(sx)
H12    (Xa - Xb) conj(sy)
H21    (Ya + Yb) conj(sx)
H22    (Ya - Yb) conj(sy)
====== ==============================

These are exact and fit 17 bits. Column X (H11, H21) is then multiplied by the phasor
``px`` and column Y (H12, H22) by ``py``, ``narrow(H px, 16, 18)`` per part, where the
phasors carry 1.0 as 65536.

The phasor of a loop phase p (16-bit fraction of a turn) is exp(-j 2 pi p / 65536) from a
16-step rotation CORDIC:

* a = (-p) mod 65536, quadrant q = ((a + 8192) >> 14) mod 4, residual r = a - 16384 q
  taken as a signed 16-bit value, z = 16 r (angle units of 2^-20 turn);
* x = 39797, y = 0; for i = 0 to 15, with d = +1 if z >= 0 and -1 otherwise,
  x, y, z become x - d narrow(y, i, 18), y + d narrow(x, i, 18), z - d A[i];
* A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
  10, 5 (atan 2^-i in 2^-20 turn, rounded);
* the result is (x, y) turned by q quarter turns: q = 1 gives (-y, x), q = 2 gives
  (-x, -y), q = 3 gives (y, -x).

The phasor error stays below 6 units of 65536.

Smoothing moves each part of the stored estimate E towards the rotated value R by
``E + narrow(R - E, smooth_shift, 19)``. The result lies between E and R, so it never
saturates, and smooth_shift = 0 gives R. The first update after a core reset writes R
(the adder then sees E = 0 and a shift of 0).

Estimate RAM word k holds H11, H12, H21, H22 of bin k in bits 0 to 143, 36 bits each in
that order, and the bin's exponent code e + 1 in bits 144 to 147. The rest is zero.

Normalizing exponent
~~~~~~~~~~~~~~~~~~~~

A bin's Gram matrix must fit 18-bit words whatever the channel gain, so each bin carries
an exponent e from -1 to 8, set when pass 1 writes the bin:

* OR together, over the eight parts v of the smoothed H, v for v >= 0 and -v - 1
  otherwise, and let L be the bit length of the result (0 to 17);
* B is the bit length of noise_load, and e_max = min(8, (25 - B) >> 1);
* e = min(16 - L, e_max), and the Gram shift is g = 17 - 2e.

In effect H is scaled by 2^e so that its largest part lies in [2^15, 2^16), and the
limit e_max keeps the noise load below 2^16 in Gram units.

Inversion
~~~~~~~~~

Pass 2 computes, with h the bin's H from the estimate RAM and n = noise_load:

========= ==============================================================================
value     definition
========= ==============================================================================
G11       narrow(abs(h11)^2 + abs(h21)^2 + 256 n, g, 18)
G22       narrow(abs(h12)^2 + abs(h22)^2 + 256 n, g, 18)
G12       narrow(conj(h11) h12 + conj(h21) h22, g, 18), per part
D         G11 G22 - abs(G12)^2, exact
q, k      reciprocal of D, below
U11, U22  narrow(G11 q, 17, 18), narrow(G22 q, 17, 18)
U12       narrow(G12 q, 17, 18), per part
W11       narrow(U22 conj(h11) - U12 conj(h12), s, 16)
W12       narrow(U22 conj(h21) - U12 conj(h22), s, 16)
W21       narrow(-conj(U12) conj(h11) + U11 conj(h12), s, 16)
W22       narrow(-conj(U12) conj(h21) + U11 conj(h22), s, 16)
========= ==============================================================================

Each sum is formed at full width before its single narrowing. The output shift is
s = max(0, k + g - 24), plus 1 for bins 16 and 48, which are so written at half value
with one rounding. The shift follows from W = 2^13 (G'^-1 H'^H) for the dimensionless
H' = h / 2048 and G' = H'^H H' + (n / 16384) I. For H = I and n = 0 this gives W = I
exactly in Q2.13 (8192).

The reciprocal works on the normalized determinant:

* D is clamped to at least 1, and k = bit length of D - 1;
* m = narrow(D, k - 17, 18) as an unsigned value, saturating at 2^18 - 1 (a negative
  shift is a left shift), so m lies in [2^17, 2^18);
* the seed is y = round(2^27 / (2^17 + 1024 i + 512)) for i = bits 16 to 10 of m, a
  128-entry table of 10-bit values from 513 to 1020;
* one Newton step gives t = narrow(2^27 - m y, 9, 12) and q = 128 y + narrow(y t, 11, 18),
  saturated to 2^17 - 1.

Then 1/D is q 2^-(17 + k) within 3 units of q.

Noise load
~~~~~~~~~~

The load term 256 n in h^2 units is n / 16384 relative to a channel power of one, so
noise_load = 16384 s2 for a noise-to-signal ratio s2 per bin. Pilot and data bins have the
same power (524,288 in forward-transform units), and noise of rms sigma per 10-bit sample
gives 64 sigma^2 per bin, so noise_load is about 2 sigma^2. Noise at -25 dB below the
128-rms data (sigma = 7.2) gives 104. The default 64 corresponds to -27 dB.

Precision
~~~~~~~~~

Against a floating-point inverse of the same quantized h, the coefficients differ by at
most 9 LSB (mean 0.7) for a Gram condition number below 10, and by at most about 30 LSB
for condition numbers up to 100. Beyond that the 18-bit Gram words limit the result, which
matters only in bins that the noise load already dominates.

Datapath units
~~~~~~~~~~~~~~

**Register file.** NREG entries of two 18-bit halves in flops, with separate write enables
per half. Each of the read ports 0 to 3 can read any entry. Write port 0 takes the
multiplier's result, port 1 the adder, the reciprocal or the phasor generator, which never
write in the same cycle. A read of an entry that a port writes in the same cycle returns
the written half (port 1 first). The register file, its bypass and the operand registers
close in one cycle without any multicycle exception, so the sequencer gives every read
address one cycle early. The register file decodes it into one-hot entry selects, compares
it with the writes of the next cycle and registers both, with one copy of the selects per
half. A read is then an AND-OR of the entries and the two write ports behind these flops,
followed by one source multiplexer into the operand registers.

**Complex multiplier.** Six stages: operand registers, four 18 x 18 products (each as
three partial products with a 6-bit slice of the second factor), a carry-save signed sum
of the twelve partial products, accumulation and noise load with the carry-propagate
addition, the shift, then rounding and saturation. The factors of the four products are
routed by form before the operand registers, and each first factor is registered once for
each of its three partial products, so that no operand flop drives all three. The shift
stage keeps the rounding bit below the quotient, and the last stage adds it to the low 18
bits only, taking the range test from the quotient itself. A result written to the register file can be
read by an operation issued six cycles after its producer. An operation marked
"accumulate" adds the sum of the operation issued in the previous cycle, so a chain of two
runs back to back. With A and B the operands and M1 = Ar Br, M2 = Ai Bi, M3 = Ar Bi,
M4 = Ai Br:

================ ============================= ==========================================
form             real part                     imaginary part
================ ============================= ==========================================
A B              M1 - M2                       M3 + M4
A conj(B)        M1 + M2                       M4 - M3
-A conj(B)       -M1 - M2                      M3 - M4
-conj(A) conj(B) M2 - M1                       M3 + M4
A Br             M1                            M4
Ai conj(B)       M4                            -M2
Ar conj(B)       M1                            -M3
norm             Ar^2 + Ai^2 + Br^2 + Bi^2     same as the real part
det              Ar Ai - Br^2 - Bi^2           unused
================ ============================= ==========================================

**Complex adder.** Operand registers, the difference R - E, then the rounded step added to
E, written three cycles after issue. The rounding shares the final adder, because
E + narrow(d, s, 19) equals (2E + d') >> 1 with d' = d >> (s - 1) plus a carry in (d' = 2d
for s = 0). The adder takes R straight from the multiplier's result register.

**Reciprocal.** Seven stages after the multiplier's accumulation stage: leading one,
normalizing shift and clamp, rounded mantissa and seed, the error 2^27 - m y with its
rounding constant in carry-save form, the error's carry-propagate addition, q in
carry-save form, then q's addition and saturation. So (q, k) is written eleven cycles
after the determinant's issue, q in the real half and k in bits 5 to 0 of the imaginary
half. Each product and its constant terms are reduced as twelve rows in five levels of full
adders, and the carries are resolved in the next stage. A negative or zero D leaves the
first stage with k = 0 and is clamped to 1 in the second, which keeps the zero test off the
path from the multiplier.

**Phasors.** One CORDIC step per cycle, X then Y. The phases are registered at the start,
and each result is turned into its quadrant in a cycle of its own, so the Y phasor is
written 36 cycles after the start. They are written to registers 0 (X) and 1 (Y).

Sequence
~~~~~~~~

A one-cycle ``eng_start`` arms the engine, and the next ``phase_valid`` starts it: the
phases, noise_load and smooth_shift are copied in that cycle and ``eng_pass1_busy``
rises. Pass 1 issues its first pilot-RAM read 35 cycles after the start. That read is
cycle 0 of the update. The Y phasor is written in cycle 1, and the first rotation that
reads it is issued in cycle 6.

Pass 1 runs bin k from cycle 5k. Bin k uses register set k mod 2 (registers 2 to 5 or 6
to 9, one per H entry), so it needs 10 registers at any NREG.

======= ==========================================================================
cycle   event for bin k (5k added)
======= ==========================================================================
0, 1    pilot-RAM reads of words k and 64 + k
3 - 6   window sums of H11, H12, H21, H22, then the pilot signs in the next cycle
5 - 8   rotations of H11, H12, H21, H22, not written to the register file
9       estimate-RAM read of word k
11 - 14 smoothing steps, each as its rotation leaves the multiplier
19      estimate word read from all four read ports and registered
20      estimate-RAM write of word k
======= ==========================================================================

The rotations read their phasor through read port 1 in four slots of five, and the
estimate word takes the fifth. The smoothing steps use no read port, and the RAM reads and
writes fall in different slots. A register set is written by the smoothing steps from
cycle 14 and read for the estimate word in cycle 19, before bin k + 2 writes it again in
cycle 24. The last pilot read is at cycle 316, and ``eng_pass1_busy`` falls after it.

Pass 2 starts at cycle 337 and takes the bins in groups of P = floor(NREG / 3). Slot j of
a group owns registers 3j (G11 and G22, later U11 and U22), 3j + 1 (G12, later U12) and
3j + 2 (q and k). The group runs seven steps. Within a step the operations of slot 0 are
issued first, then those of slot 1 and so on, and every operation that reads h reads the
bin's estimate word in the cycle before its issue.

==== ======================================= ================ ===================
step operations per bin                       reads            length in cycles
==== ======================================= ================ ===================
1    G11 (norm, into the real half)           h11, h21         P
2    G22 (norm, into the imaginary half)      h12, h22         P
3    G12 (chain of two)                       h                max(2P, P + 6)
4    determinant into the reciprocal          G, G12           max(P, 11)
5    U11, U22 (A Br with B = q)               G, q             P
6    U12                                      G12, q           max(P, 5)
7    W11, W12, W21, W22 (four chains of two)  U, U12, k, h     8P
==== ======================================= ================ ===================

The lengths are the issue slots or the result latency of the step's last bin, whichever
is longer. A group therefore lasts T = 2P + max(2P, P + 6) + max(P, 11) + P + max(P, 5) +
8P cycles, and the last group is cut short by its unused slots. Coefficient words leave in
bin order, each seven cycles after the issue of its W22 chain's second operation, and
``eng_done`` follows the write of bin 63 by one cycle. With C = 337 + (G - 1) T + T7 +
8 (63 - (G - 1) P) + 14, where G = ceil(64 / P) and T7 is the start of step 7 in a group,
``eng_cycles`` is C + 1:

===== === ====== ==============
NREG  P   T      eng_cycles
===== === ====== ==============
12-14 4   70     1,464
15-17 5   82     1,402
18-20 6   95     1,373
21-23 7   109    1,386
24    8   123    1,328
===== === ====== ==============

Every NREG stays well inside the 2,048-cycle budget. From ``phase_valid`` the update ends
36 cycles later than ``eng_cycles`` says. The unit testbench checks these counts at NREG
12, 16 and 24.

Ports
~~~~~

================== ===== ====== ==============================================================
port               dir   width  function
================== ===== ====== ==============================================================
clk                in    1      core clock, free-running (the RAMs use it directly)
core_rst           in    1      synchronous reset, forces the clock gate on
scan_en            in    1      test enable of the clock gate
cfg                in    75     configuration; noise_load and smooth_shift are copied at start
eng_start          in    1      pulse: arms the next update
phase_valid        in    1      pulse: phase_x and phase_y are valid; starts an armed update
phase_x, phase_y   in    16     predicted loop phases, fraction of a turn
pilot_write_en     in    1      pilot RAM write enable
pilot_write_addr   in    7      pilot RAM word (window a 0-63, window b 64-127)
pilot_write_data   in    64     X in bits 27:0, Y in bits 55:28, each {Q, I}
pilot_write_mask   in    64     bit write mask
coef_write_en      out   1      one bin's coefficients are on coef_write_data
coef_write_bin     out   6      bin of the write
coef_write_data    out   128    W11, W12, W21, W22, each {Q, I} in Q2.13, W11 I in bits 15:0
eng_pass1_busy     out   1      from start until the last pilot-RAM read of pass 1
eng_done           out   1      pulse one cycle after the last coefficient write
eng_cycles         out   13     length of the last update, saturating at 8191
================== ===== ====== ==============================================================

The engine's flops run on a clock gated by ``leq_icg`` whose enable is an update in
progress, ``eng_start``, ``phase_valid``, ``eng_done`` or ``core_rst``, so the start pulses
are captured in their own cycle and the done pulse clears itself.
