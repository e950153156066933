Engine arithmetic
-----------------

The engine is a small vector machine. A register file of NREG complex words feeds a
pipelined complex multiplier and a complex adder, a pilot-removal unit forms the new
estimate from the pilot pair, a reciprocal unit hangs off the multiplier's sum, an
accumulator and a vectoring CORDIC turn a correlation into the pair's reference angle, and
a rotation CORDIC makes the two window phasors. A fixed sequencer
drives them from counters. Pass 1 streams the 33 carrier bins twice at five cycles a bin,
first (pass 1a) through pilot removal and the correlation, then (pass 1b) through the
window rotations, pilot removal and smoothing. Pass 2 inverts the carrier bins in groups
whose size follows from NREG, so a smaller register file costs cycles but never function.

The carrier bins are 0 to 16 and 48 to 63, taken in that order. Bins 17 to 47 are never
read, estimated or inverted, and the coefficient word of each of them is a copy of its
alias k ^ 32.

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

These are exact and fit 17 bits.

Pass 1a correlates them, as they leave pilot removal, with the stored estimate E of the
bin. Each of the four entries gives one product ``narrow(H_new conj(E), 16, 18)`` per part,
and two accumulators of 26 bits (real and imaginary, cleared when the update starts) add
the 132 products of the carrier bins. A product is at most 2^17 in magnitude, so the sum
fits without saturation. For a unit-gain channel at the levels of *Scaling and levels* a
diagonal entry gives about 64 per bin and the sum lies near 4,000. Both factors scale with
the input level, so the sum falls with its square. The rounding of the 132 products adds
about 3 LSB rms per part, which is 0.05 degree at the nominal level and 0.2 degree at
-6 dB.

The reference gamma is the sum's angle in 2^-16 turn, from a vectoring CORDIC of 16 steps
in units of 2^-20 turn, with x and y of 29 bits and z of 21 bits:

* fold: if the real part C_r is negative, x = -4 C_r, y = -4 C_i and z = 2^19 (half a
  turn), otherwise x = 4 C_r, y = 4 C_i and z = 0;
* for i = 0 to 15: if y >= 0, x, y, z become x + r(y, i), y - r(x, i), z + A[i], otherwise
  x - r(y, i), y + r(x, i), z - A[i], with r(u, i) = u shifted right by i with rounding
  half up and A the phasor table below;
* the reference is valid if x after step 15 is at least 1024 (any of bits 27 to 10 set);
* gamma = r(z, 4) mod 65536 if the reference is valid, otherwise 0.

Over the 16 angles of a test sweep at magnitude 5,000 the result is within 2 LSB of the
exact angle. The final x is 6.59 times the magnitude of the sum. Over the 16 channel draws
of the acquisition test it lies between 21,000 and 29,700 at the nominal level and between
5,200 and 7,500 at -6 dB (*Lichen-EQ test plan*, *Symbol error*, run 7). The threshold of
1024 lies 14 dB below the weakest of these, so every input from the nominal level down to
-6 dB passes with margin, and a lost or zero input, whose sum is 0, fails.

A failed check means that the stored estimate and the new pair no longer correlate, so the
engine starts a new frame at this pair, as after a core reset. gamma is 0, alpha is not
loaded, and pass 1b writes the rotated new estimate unsmoothed. The next accepted pair in
the following period measures alpha against this frame again. With zero input the stored
estimate becomes zero, every coefficient of the bank is then zero, and the engine
recovers at the first pair after the input returns. That pair fails the check against the
zero estimate, and the loops restart from zero frequency (see *Loop hand-over*). A noise-only input at the nominal
level still passes the check and gives a random gamma.

The first update after a core reset is marked by a flag ``first``, set by ``core_rst`` and
cleared in the cycle of ``eng_done``. It changes only there, so the update reads it
directly. While ``first`` is set the correlation accumulators are held at zero, because
the estimate RAM has not been written and simulation would otherwise carry X into gamma.
The sum is then 0, the check fails, and the first update follows the rule above.

The engine keeps gamma_prev (16 bits), alpha (16-bit signed) and a flag ``alpha_known``,
all cleared by ``core_rst``. An update with ``eng_chain`` set whose reference is valid
loads alpha = (gamma - gamma_prev) as a signed 16-bit value and sets ``alpha_known``.
Every update then loads gamma_prev = gamma. Pass 1b smooths only if the reference is valid
and ``alpha_known`` was already set before the update, and writes the new estimate
unsmoothed otherwise. The first update that loads alpha therefore replaces the first
estimate, whose two windows were not rotated against each other, instead of carrying a
share of it into the next bank. With h = r(alpha, 4), a 13-bit signed value from -2048 to
2048, the window phasors are

    pa = phasor(gamma - h),   pb = phasor(gamma + h)   (angles mod 65536)

Window a lies 32 pairs (16 symbols) before the pair's centre and window b as far after it,
so h is the carrier's advance over 16 symbols.

Pass 1b rotates window a's X and Y bins by pa and window b's by pb, ``narrow(v p, 16, 18)``
per part, and forms the table above from the rotated values. The rotated bins fit 15 bits,
so H again fits 17 bits.

The phasor of an angle p (16-bit fraction of a turn) is exp(-j 2 pi p / 65536) from a
16-step rotation CORDIC:

* a = (-p) mod 65536, quadrant q = ((a + 8192) >> 14) mod 4, residual r = a - 16384 q
  taken as a signed 16-bit value, z = 16 r (angle units of 2^-20 turn);
* x = 39797, y = 0; for i = 0 to 15, with d = +1 if z >= 0 and -1 otherwise,
  x, y, z become x - d narrow(y, i, 18), y + d narrow(x, i, 18), z - d A[i];
* A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
  10, 5 (atan 2^-i in 2^-20 turn, rounded);
* the result is (x, y) turned by q quarter turns: q = 1 gives (-y, x), q = 2 gives
  (-x, -y), q = 3 gives (y, -x).

x and y are 18-bit signed registers and z is 18-bit signed. Over all 65,536 angles x and y
stay within +-65,536 and z within -131,072 to 131,071, so nothing saturates, and the
phasor error stays below 6 units of 65536.

Smoothing moves each part of the stored estimate E towards the new value R by
``E + narrow(R - E, smooth_shift, 19)``. The result lies between E and R, so it never
saturates, and smooth_shift = 0 gives R. An unsmoothed write is the same step with E = 0
and a shift of 0. Because every estimate is rotated into the frame of the stored one,
smoothing never mixes two phase references.

Loop hand-over
~~~~~~~~~~~~~~

When gamma is known the engine loads three output registers for the demap, which hold
until the next update loads them:

================== ===== ======================================================================
register           bits  value
================== ===== ======================================================================
loop_reference     16    gamma (0 if the reference is not valid)
loop_frequency     16    alpha if this update loaded it, otherwise 0
loop_freq_valid    1     1 if this update loaded alpha, or failed the check after a failed one
================== ===== ======================================================================

All three are cleared by ``core_rst``. An update after a missed pair hands over gamma with
an invalid frequency, and the loops keep their own frequency term, unless it fails the
check after a failed one (missed pairs between them do not count). An update whose
reference fails the check hands over gamma = 0. Its estimate starts a frame at this pair.

Whether the loops keep their own frequency term at a failed check depends on the update
before it. After an update that passed, the signal is taken to be present and the loops
still tracking, so the frequency is handed over invalid and the restart phase is what the
loops' own term builds up over the 168 symbols to the switch. After an update that failed
too, the stored estimate held no signal, and the loops have been deciding on empty symbols
whose errors run their frequency term away. The update then hands over a valid frequency
of 0, and the loops restart from zero as at the first bank after a reset. A register set at
each update to the result of its check, and cleared by ``core_rst``, holds this state, so
the first update after a reset, whose sum is zero, falls under the same rule.

After a missed pair the loops restart from their own f even when alpha could be measured
over two periods as r(gamma - gamma_prev, 1). A count of the periods since the last
accepted pair would allow that, which we leave out to keep the engine small.

Estimate RAM word k holds H11, H12, H21, H22 of bin k in bits 0 to 143, 36 bits each in
that order, the bin's exponent code e0 + 1 in bits 144 to 147, and in bit 148 a one if e is
e0 - 1. The rest is zero.

Normalizing exponent
~~~~~~~~~~~~~~~~~~~~

A bin's Gram matrix must fit 18-bit words whatever the channel gain, so each bin carries
an exponent e from -2 to 8, set when pass 1 writes the bin:

* OR together, over the eight parts v of the smoothed H, ``|v|`` for v >= 0 and -v - 1
  otherwise (the part's magnitude m), and let L be the bit length of the result (0 to 17);
* B is the bit length of noise_load, and e_max = min(8, (25 - B) >> 1);
* e0 = min(16 - L, e_max);
* if e0 = 16 - L, then for each column of H (H11 with H21, H12 with H22) S is the sum over
  its four parts of 4 if bit L - 1 of m is set and 1 otherwise, and e = e0 - 1 if
  8192 S + F >= 2^17 - 1 for either column, where F = (n 4^(e0 + 1)) >> 11 with
  n = noise_load;
* otherwise e = e0, and the Gram shift is g = 17 - 2e.

In effect H is scaled by 2^e0 so that its largest part lies in [2^15, 2^16), and the
limit e_max keeps the noise load below 2^16 in Gram units. That bounds each part but not
a column's power, which reaches 2^17 in Gram units when both entries of a column are
large, and with the load on top G11 or G22 would saturate. Each magnitude lies below 2^L,
or below 2^(L - 1) when bit L - 1 is clear, so 8192 S bounds the column power in Gram
units, and F is the load term n 2^(2e0 - 9) rounded down. A diagonal below 2^17 - 1/2
rounds into an 18-bit word, so a bin that passes the test cannot saturate. A bin that fails
it takes the next smaller exponent, where the column power is below 2^15 and the load below
2^14. Under e_max alone (e0 < 16 - L) the parts lie below 2^15 and the diagonal below
2^15 + 2^16. G12 is never larger than the larger diagonal. L is at least 8 whenever
e0 = 16 - L.

The bound is coarse: a column with all four parts in the upper half of their range always
takes the smaller exponent, one with three when F reaches 24,575 and one with two when F
reaches 49,151. Such a bin
loses two bits of its Gram words, and the precision below is measured with this rule. A
finer bound from more bits of each part cost more area than the floorplan's utilization
target leaves. None of the bins of the generated cases other than mixed_channel takes the
reduction.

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

Pass 2 writes the coefficient word of carrier bin k, and for k other than 16 and 48 the same
word to bin k ^ 32 in the next cycle.

Noise load
~~~~~~~~~~

The load term 256 n in h^2 units is n / 16384 relative to a channel power of one, so
noise_load = 16384 s2 for a noise-to-signal ratio s2 per bin. Pilot and data bins have the
same power (524,288 in forward-transform units), and noise of rms sigma per 10-bit sample
gives 64 sigma^2 per bin, so noise_load is about 2 sigma^2. Noise at -25 dB below the
128-rms data (sigma = 7.2) gives 104.

The load also bounds the coefficients. For a singular value s of the dimensionless H',
the inverse gives s / (s^2 + n / 16384), which is largest at s^2 = n / 16384, where it is
64 / sqrt(n). Q2.13 saturates at 32767 / 8192, just under 4, so no entry of any bin can
saturate when n is 257 or more, whatever H is. The reset value is 288, which keeps every
coefficient within 3.77 and leaves 6% for the rounding of the Gram words near that peak.

The load also shrinks the in-band symbols, by 2048^2 P / (2048^2 P + 256 n) for a channel
of power P relative to the nominal level. With 288 that is 0.983 at the nominal level and
0.934 at -6 dB. The default ring radii assume a gain of one, and the 32APSK outer ring
reaches its threshold at a gain of 0.77. The defaults cover input levels from the nominal
level down to -6 dB. At -6 dB 16APSK had no symbol error in 40 runs, while 32APSK had 1 or
2 of 448 in every run of one strongly mixed channel draw (*Lichen-EQ test plan*, *Symbol
error*, run 7). Below -6 dB the radii should be scaled by the gain.

Bins 17 to 47 copy their alias. A symbol then also sees the signal and noise that the
channelizer leaves in those bins, folded onto the carrier bins. We assume that the input
is band-limited to the 33 carrier bins, with adjacent carriers at least 30 dB down in bins
17 to 47. White noise over all 64 bins reaches the symbols 3 dB higher than through the
carrier bins alone.

Precision
~~~~~~~~~

The coefficients are compared with a floating-point inverse of the same quantized h,
W = 2^13 (H'^H H' + n 2^-14 I)^-1 H'^H with H' = h / 2048. The figures below are
measured, not derived, and no bound is claimed: a search may find larger differences.

Over random bins the mean difference below a Gram condition number of 10 is 0.66 LSB.
``model/exponent_sweep.py`` draws 400,000 random bins (Gaussian, rotation and 45-degree
mixed channels, largest part 2^6 to 2^13, loads 0 to 65,535), of which 334,960 have exact
coefficients within Q2.13 and a condition below 10. The largest difference among them is
11.6 LSB, and 69.3 LSB among the 357,881 below condition 100.

Single coefficients lie further off in bins that a search aims at. The script's local
search climbs over one bin's pilot words with no load, from random starts, and keeps a step
that raises the largest difference while the condition stays below its limit. Run with its
defaults (200 climbs of 2,000 steps in each of 14 jobs for each limit; run record
*Precision sweep of the engine model*), it found 24.0 LSB below condition 10 and 150.1
LSB below condition 100 from Gaussian starts, and 28.9 and 169.8 LSB when held to bins that
take the reduced exponent. Held so, more of its climbs ended above 15 LSB below condition
10 (11 of 570, against 4 of 1,408). A search of the same kind found the three bins of the
table (noise load 0, the model's coefficient against the floating-point one):

==== ========================================== ===== == ==== =============== ================== =====
bin  h11, h12, h21, h22                         cond. e  part model           floating point     LSB
==== ========================================== ===== == ==== =============== ================== =====
a    640+524j, -362+166j, 551-541j, -25-157j    9.08  5  W22  -8527+30497j    -8532.5+30528.4j   31.4
b    409-501j, 21+1059j, -196-206j, -230-404j   9.66  5  W12  -9406+31847j    -9400.5+31821.5j   25.5
c    -1414-672j, -2186+8j, 802-332j, 632-390j   99.1  4  W22  -10046-29067j   -10113.3-29249.1j  182.1
==== ========================================== ===== == ==== =============== ================== =====

Bin a takes the reduced exponent: all four parts of its first column have bit 9 set. With
e = 6 the same arithmetic gives W22 = -8532+30530j (1.6 LSB off), and no Gram word would
saturate, since the column's power is about 40,000 in Gram units; the coarse column bound
costs it two bits. Bins b and c take the full exponent. So below condition 10 single
coefficients have been found up to 31.4 LSB off, and up to 182.1 LSB below condition 100.
The model test of the exponent checks the mean over a sweep of 20,000 random bins against
0.7 LSB, that no swept bin below condition 10 lies further off than 31.4 LSB, and the
difference, condition and exponent of each bin named here.
Beyond condition 100 the 18-bit Gram words limit the result, which matters only in bins
that the noise load already dominates.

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

**Pilot removal.** Two stages between the pilot data and the arithmetic units. Its inputs
are the pilot-RAM words k (window a) and 64 + k (window b) captured in a 56-bit register
each in pass 1a, and four 36-bit hold registers for the rotated Xa, Ya, Xb, Yb in pass 1b,
each loaded from the multiplier's result register in the cycle the rotation leaves it.
Stage 1 registers Xa + Xb, Xa - Xb, Ya + Yb or Ya - Yb, one entry per cycle in the order
H11, H12, H21, H22. Stage 2 registers its product with the conjugate sign of the entry
(sx for H11 and H21, sy for H12 and H22), which is a pair of sign-controlled additions and
exact in 17 bits. The signs are four bits per bin (sx_i, sx_q, sy_i, sy_q) from the
sequence of *Pilot period*. The stage 2 register is operand A of the multiplier in pass 1a
and the R operand of the complex adder in pass 1b.

**Complex adder.** Operand registers, the difference R - E, then the rounded step added to
E, written three cycles after issue. The rounding shares the final adder, because
E + narrow(d, s, 19) equals (2E + d') >> 1 with d' = d >> (s - 1) plus a carry in (d' = 2d
for s = 0). R comes from the pilot-removal unit's stage 2 register and E from the estimate
word read in cycle 11 of the bin. An unsmoothed write forces E to 0 and the shift to 0.

**Reciprocal.** Seven stages after the multiplier's accumulation stage: leading one,
normalizing shift and clamp, rounded mantissa and seed, the error 2^27 - m y with its
rounding constant in carry-save form, the error's carry-propagate addition, q in
carry-save form, then q's addition and saturation. So (q, k) is written eleven cycles
after the determinant's issue, q in the real half and k in bits 5 to 0 of the imaginary
half. Each product and its constant terms are reduced as twelve rows in five levels of full
adders, and the carries are resolved in the next stage. A negative or zero D leaves the
first stage with k = 0 and is clamped to 1 in the second, which keeps the zero test off the
path from the multiplier.

**Correlation accumulator.** Two 26-bit signed accumulators, cleared at the start, add
the real and imaginary parts of each pass-1a product in the cycle in which it leaves the
multiplier. Pass 1a products are not written to the register file.

**Vectoring CORDIC.** One step per cycle. It loads the folded sum in update cycle 175,
steps in cycles 176 to 191, and in cycle 192 compares x with 1024 and loads gamma, alpha,
gamma_prev, ``alpha_known``, the smoothing bypass of pass 1b and the hand-over registers.

**Phasors.** One CORDIC step per cycle, window a then window b. The angles gamma - h and
gamma + h are registered at the start (update cycle 193), and each result is turned into
its quadrant in a cycle of its own, so the window b phasor is written 36 cycles after the
start. They are written to registers 0 (window a) and 1 (window b).

Sequence
~~~~~~~~

A one-cycle ``eng_start`` starts the engine: noise_load, smooth_shift and ``eng_chain`` are
copied in that cycle. Pass 1a issues its first pilot-RAM read two cycles later. That read
is cycle 0 of the update, so ``eng_start`` is in cycle -2. ``eng_pass1_busy`` is a flop set
at the end of cycle -2 and cleared at the end of cycle 389, the last pilot-RAM read, so it
is high in cycles -1 to 389 (391 cycles). Carrier bin i (bin i for i <= 16,
bin i + 31 otherwise) runs from cycle 5i in pass 1a and from cycle 228 + 5i in pass 1b.

======= ==========================================================================
cycle   pass 1a event for carrier bin i (5i added)
======= ==========================================================================
0, 1    pilot-RAM reads of words k and 64 + k
3 - 6   window sums of H11, H12, H21, H22, then the pilot signs in the next cycle
4       estimate-RAM read of word k, held through the four products
5 - 8   products H_new conj(E) for H11, H12, H21, H22, form A conj(B), shift 16
11 - 14 each product added to the accumulators as it leaves the multiplier
======= ==========================================================================

The last product is added in cycle 174. The vectoring CORDIC runs in cycles 175 to 192 and
the phasor generator from cycle 193, which writes the window b phasor in cycle 229.

======= ==========================================================================
cycle   pass 1b event for carrier bin i (228 + 5i added)
======= ==========================================================================
0, 1    pilot-RAM reads of words k and 64 + k, captured in cycles 1 and 2
3 - 6   rotations of Xa and Ya by register 0, Xb and Yb by register 1, not written to
        the register file
9 - 12  each rotated value held as it leaves the multiplier
11      estimate-RAM read of word k
12 - 15 smoothing steps of H11, H12, H21, H22, each formed by pilot removal from the
        held rotated values
15 - 18 smoothed entries written to register set i mod 2 (registers 2 to 5 or 6 to 9)
22      estimate word read from all four read ports and registered
23      estimate-RAM write of word k
======= ==========================================================================

The rotations read their phasor through read port 1 in four slots of five, and the
estimate word takes the fifth. Pilot-RAM reads fall in slots 0 and 1, estimate-RAM reads in
slot 1 and writes in slot 3. A register set is written from cycle 15 and read in cycle 22,
before carrier bin i + 2 writes it again in cycle 25. The last pilot read is at cycle 389,
and the last estimate write at cycle 411.

Pass 2 starts at cycle 413 and takes the carrier bins in groups of P = floor(NREG / 3).
Slot j of a group owns registers 3j (G11 and G22, later U11 and U22), 3j + 1 (G12, later
U12) and 3j + 2 (q and k). The group runs seven steps. Within a step the operations of slot
0 are issued first, then those of slot 1 and so on, and every operation that reads h reads
the bin's estimate word in the cycle before its issue.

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
carrier-bin order, each seven cycles after the issue of its W22 chain's second operation,
with the copy to the alias in the next cycle. Bin 63 is last, and ``eng_done`` follows the
write of its copy (bin 31) by one cycle. With G = ceil(33 / P) groups, T7 the start of step
7 in a group and C = 413 + (G - 1) T + T7 + 8 (32 - (G - 1) P) + 15, the cycle of that last
write, ``eng_cycles`` is C + 1:

===== === ====== ==============
NREG  P   T      eng_cycles
===== === ====== ==============
12-14 4   70     1,027
15-17 5   82     979
18-20 6   95     967
21-23 7   109    950
24    8   123    980
===== === ====== ==============

Every NREG stays well inside the 2,300 cycles that the bank switch allows. The figure in
``eng_cycles`` is the whole update, in which 33 estimate words and 64 coefficient words
are written. The requirements ask for an update of each bin's channel estimate in 64 bins.
The engine estimates the 33 carrier bins only and copies the other 31 coefficient words
from their aliases, which we record as a deviation. From
``eng_start`` the update ends two cycles later than ``eng_cycles`` says. The unit testbench
checks these counts at NREG 12, 16 and 24.

Ports
~~~~~

================== ===== ====== ==============================================================
port               dir   width  function
================== ===== ====== ==============================================================
clk                in    1      core clock, free-running (the RAMs use it directly)
core_rst           in    1      synchronous reset, forces the clock gate on
scan_en            in    1      test enable of the clock gate
cfg                in    75     configuration; noise_load and smooth_shift are copied at start
eng_start          in    1      pulse: starts an update
eng_chain          in    1      with eng_start: the previous period's window a was accepted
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
loop_reference     out   16     gamma of the last update, 2^-16 turn
loop_frequency     out   16     alpha of the last update, signed, 2^-24 turn per symbol
loop_freq_valid    out   1      loop_frequency is to be used by the demap at the switch; 0 also
                                when the reference failed its check after one that passed
================== ===== ====== ==============================================================

The engine's flops run on a clock gated by ``leq_icg`` whose enable is an update in
progress, ``eng_start``, ``eng_done`` or ``core_rst``, so the start pulse is captured in
its own cycle and the done pulse clears itself.
