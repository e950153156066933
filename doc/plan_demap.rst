Demap arithmetic
----------------

Phase and demap (``leq_dmp``) takes one output-RAM word every 16 frame-time cycles and
turns the X and Y symbols in it into ten 5-bit LLRs. Two iterative vectoring CORDIC engines
(``leq_dmp_cordic``), one per polarization, work on the symbol just read while a shared
loop datapath (``leq_dmp_loop``) and a shared LLR pipeline (``leq_dmp_llr``) finish the
symbol before it. Everything except the output port runs on the frame-time clock, so all
cycle counts below are frame-time cycles. The Python model ``leq.dmp`` follows this section
bit for bit.

Symbol schedule
~~~~~~~~~~~~~~~

A one-hot tick counts the 16 cycles of a symbol period. Tick 0 is the cycle of the read, and
the tick restarts at ``dmp_start``, which in normal operation lands on tick 0 anyway (an
assertion checks this whenever a symbol is in flight). Symbol j is read at tick 0 of period
j and finishes two periods later.

=========================  =================  ==========================================
work                       period             ticks
=========================  =================  ==========================================
output-RAM read            j                  0
CORDIC load                j                  1
CORDIC micro-rotations     j                  2 to 15
derotation and gain        j+1                0 (X), 1 (Y)
gain, second stage         j+1                1 (X), 2 (Y)
ring and sector decision   j+1                2 (X), 3 (Y)
gain shifts                j+1                3 (X), 4 (Y)
frequency sum              j+1                4 (X), 5 (Y)
frequency saturation       j+1                5 (X), 6 (Y), f written
phase update               j+1                6 (X), 7 (Y), phase written
LLR items enter            j+1                3 to 7 (X bits 0 to 4), 8 to 12 (Y bits 0 to 4)
last LLR leaves            j+2                2
``llr_valid``              j+2                high in the clk cycle after tick 3
=========================  =================  ==========================================

The loop therefore closes in 7 cycles for X and 8 for Y, counted from the end of the
micro-rotations to the phase register, and the decision on symbol j reaches the phase of
symbol j+1 with 9 cycles to spare. The engines hold their results through ticks 0 and
1, which is why derotation of both polarizations happens there.

CORDIC
~~~~~~

The engine starts from x = 4 I and y = 4 Q (two guard bits, 19-bit signed registers) and
z = 0. Each micro-rotation with shift s and angle a is

* if y >= 0: x += r(y, s), y -= r(x, s), z += a;
* otherwise: x -= r(y, s), y += r(x, s), z -= a;

where r(u, s) is u shifted right by s with rounding half up (the bit below the shift enters
the adder as a carry). Fourteen micro-rotations run at shifts 0, 0, 0, 1, 2, ... 11. The
three 45-degree steps at shift 0 reach 135 degrees, which with the rest covers a half turn,
so no quadrant fold is needed at the input.

=====  ==================================================================
steps  angle a in 2^-16 turn
=====  ==================================================================
0-2    8192, 8192, 8192
3-13   4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
=====  ==================================================================

* The angle of a symbol is z, a 16-bit fraction of a turn that wraps. Over 14-bit inputs
  of magnitude above 300 it is within 11.5 LSB (0.063 degree) of the exact angle.
* The vector ends on the positive I axis, so x is never negative and equals the magnitude
  times 4 G, with G = 2 sqrt(2) times the product of sqrt(1 + 4^-i) for i = 1 to 11, about
  3.2935.
* We remove the gain with a constant. The magnitude M is kept in half units of the
  equalized symbol, M = round(x * 311 / 2^11), which is twice the symbol magnitude within
  0.12% for magnitudes above 400. M fits in 15 bits (at most 23,177). The product is split
  as 64 (5x) - 9x over two stages.

Ring and sector decision
~~~~~~~~~~~~~~~~~~~~~~~~

The loop derotates, theta = angle - phi (mod 2^16). The ring thresholds lie midway between
the radii, and in half units they are plain sums, S1 = radius1 + radius2 and S2 =
radius2 + radius3. The ring is 0 if M <= S1, 2 if the mode is 32APSK and M > S2, and 1
otherwise.

The quadrant is theta[15:14] and v = theta[13:0] is the angle within the quadrant. Every ring
has the same number of points in each quadrant, placed as in DVB-S2 for the inner and middle
rings. The 32APSK outer ring is turned by half a sector from DVB-S2, so that every ring is
symmetric about the quadrant diagonals and the quadrant bits mean the same on all rings.

=======  ======  =====================================  ============================
ring     points  sector within the quadrant             point offset from v = 0
=======  ======  =====================================  ============================
0        4       one                                    8192 (45 degrees)
1        12      0 if v < 5462, 1 if v < 10923, else 2  2731, 8192, 13653
2        16      v[13:12]                               2048, 6144, 10240, 14336
=======  ======  =====================================  ============================

The sector limits are the midpoints between neighbouring point angles, so the decision is
the nearest point in angle. The phase error is e = v - offset, a 14-bit signed value. The
folded position p counts sectors from the I axis: p is the sector in quadrants 0 and 2 and
the mirrored sector (2 - sector, or 3 - sector) in quadrants 1 and 3.

Bit labels
~~~~~~~~~~

LLR k of a polarization carries bit ck. Bits c0 and c1 give the quadrant as a Gray code,
c0 = 1 for Q < 0 and c1 = 1 for I < 0. The remaining bits depend on the ring and on p.

=========  ==================  ==============  ==============  =======
ring       p = 0               p = 1           p = 2           p = 3
=========  ==================  ==============  ==============  =======
0          c2 c3 = 1 1         (one sector)
1          0 1                 0 0             1 0
2          0 1                 0 0             1 0             1 1
=========  ==================  ==============  ==============  =======

c4 is 1 on ring 2 only (32APSK). In 16APSK, rings 0 and 1 are the 4 + 12 rings and c4 is
not sent (its LLR is zero). Because p mirrors across the axes, every ring is a cyclic Gray
sequence in angle. Each middle-ring point differs in one bit from the inner point of its
quadrant except the one at 45 degrees (two bits).

Loop equations
~~~~~~~~~~~~~~

The loop state per polarization is the phase phi (16 bits, wrapping) and the frequency
term f (20-bit signed, 8 fraction bits, in 2^-16 turn per symbol, saturating at +-2048
turn LSB per symbol). Both reset to zero with ``core_rst`` only and persist across windows.

* The error of a masked symbol is 0.
* The ring weight is w = 2 (R_last - ring), with R_last = 1 in 16APSK and 2 in 32APSK.
* f' = sat20(f + r(e * 2^8, ki_shift + w)).
* step = r(f', 8), the rounded whole part of f'.
* phi' = phi + step + r(e, kp_shift + w) (mod 2^16).

At a bank switch the update that sets the phase of the new bank's first symbol starts from
the engine's prediction instead (see *Restart at a bank switch*).

Here ki_shift and kp_shift are ``loop_ki_shift`` and ``loop_kp_shift``, and r() rounds half
up as in the CORDIC. A masked symbol advances phi by step alone. The weight w lowers the
gain on the inner rings by about the square of the radius ratio, which is the inverse of
their angle noise. Without it the inner-ring angle noise dominates the loop, and 32APSK at
17 dB loses lock with the default gains.

LLRs
~~~~

Each LLR is a max-log value built from one distance D, the shorter of two candidates, both
in half units:

* The angle candidate is the arc on the decided ring from theta to the nearest sector edge
  at which the bit changes. With the edge at B (within the quadrant), d = r(abs(v - B), 4)
  (11 bits), the arc weight is W = r(radius x 201, 8) for the decided ring's radius (201 /
  2^8 is pi / 4 within 0.03%), and the candidate is min(r(d W, 8), 8191).
* The ring candidate is the distance from M to the nearest ring threshold beyond which the
  bit differs, abs(M - S1) or abs(M - S2), each limited to 8191.

========  ===============================================  ==============================================
bit       edge B for the angle candidate                   ring candidate
========  ===============================================  ==============================================
c0        16384 in quadrants 1 and 3, else 0               none
c1        0 in quadrants 1 and 3, else 16384               none
c2        ring 1: 5462 in quadrants 1 and 3, else 10923;   ring 0: S1; ring 1: S1 if c2 = 0 (16APSK),
          ring 2: 8192; ring 0: none                       the nearer of S1 and S2 if c2 = 0, S2 if
                                                           c2 = 1 (32APSK); ring 2: S2
c3        ring 1: 10923 in quadrants 1 and 3, else 5462;   as for c2, with c3
          ring 2: 4096 if v < 8192, else 12288;
          ring 0: none
c4        none                                             S2 (32APSK)
========  ===============================================  ==============================================

Every bit has at least one candidate. With P = D x ``llr_scale``, the LLR is round(P /
2^12) for a decided 0 and round(-P / 2^12) for a decided 1, rounded half up and saturated
to 5 bits, so a positive LLR favours 0. At the default scale of 32 one LLR unit is 64
equalized units of distance. The LLR approximates (d1^2 - d0^2) / (2 sigma^2) by the
distance to the nearest cell boundary between points of opposite bit value, and it ignores
diagonal neighbours, so it can overstate an LLR where an opposite point lies both in the
next ring and in the next sector.

Restart at a bank switch
~~~~~~~~~~~~~~~~~~~~~~~~

``dmp_switch`` is latched at ``dmp_start`` into a register of its own. When it is set, the
loop update made in period 0 of the window, which is the update after the previous
window's symbol 15 and sets the phase of symbol 0, starts from the engine's prediction
instead of the loop's state:

* F = loop_frequency sign-extended to 20 bits if loop_freq_valid is set, otherwise f;
* f' = sat20(F + r(e * 2^8, ki_shift + w));
* phi' = loop_reference + r(21 F, 5) + r(e, kp_shift + w) (mod 2^16).

Here e and w are the error and ring weight of symbol 15, taken with the configuration that
symbol used. The term r(21 F, 5) is 168 F / 2^8, the phase that F builds up over the 168
symbols from the pilot pair's centre to symbol 0 of window 12, rounded once. 21 F is at
most 25 bits. The latched ``dmp_switch`` acts in period 0 of the window, ticks 4 to 7 only.
r(21 F, 5) is formed from the hand-over registers before tick 4 and held, so it stays off
the loop path. The sum is formed in ticks 4 (X) and 5 (Y) and replaces the frequency sum,
and phi' replaces the phase update in ticks 6 (X) and 7 (Y). The engine's registers have
held since the end of its update, which comes long before the switch, so the demap reads
them directly. A masked symbol 15 has e = 0, and the loop then starts exactly at the
prediction.

Tracked offset range
~~~~~~~~~~~~~~~~~~~~

From the second bank after a core reset the loops track carrier offsets of +-22.4 kHz.
We derive the range from these limits, in 2^-16 turn per symbol at 68.75 MBd (1 LSB of f's
whole part is 1,049 Hz):

* alpha is unambiguous while the carrier turns less than half a turn in a period, that is
  for offsets within +-68.75 MHz / 512 = +-134 kHz, and f holds up to 2,048 LSB, so neither
  limits the range;
* the restart phase is gamma + 168 F, so an error in alpha of d LSB costs 0.66 d LSB of
  phase, and the quarter symbol between the pilot centre (symbol 39.75) and symbol 40 costs
  0.25 f;
* inside a window the carrier shifts every bin by f / 2.148 MHz of a bin spacing, which
  leaks (pi f / 2.148 MHz)^2 / 3 of each bin's power into the others;
* the first estimate after a reset has no measured alpha, so its two windows are not
  rotated against each other, and its columns leak into each other by sin(pi f 64 / 137.5
  MHz). The first update that measures alpha writes unsmoothed, so this reaches the first
  bank only;
* the noise load of 288 leaves the symbols at 0.983 of their level.

==================================== ============ ============ ==========================
item                                 22.4 kHz     25 kHz       source
==================================== ============ ============ ==========================
restart phase, quarter symbol        5 LSB        6 LSB        0.25 f
restart phase, alpha error           43 LSB       43 LSB       0.66 x largest alpha error
                                                               in run 7 (65 LSB, rms 18)
half sector, 32APSK outer ring       2,048 LSB    2,048 LSB    11.25 degrees
data tails in the pilot windows      -30 dB       -30 dB       *Lichen-EQ test plan*
carrier spread in a window           -34.5 dB     -33.5 dB     formula above
first estimate in the second bank    none         none         was -29.7 and -28.7 dB at
                                                               weight (3/4)^2
sum of leakage                       -28.7 dB     -28.4 dB     was -27.1 and -26.6 dB
32APSK, half the smallest distance   -15.3 dB     -15.3 dB     inner ring, against rms
==================================== ============ ============ ==========================

The phase terms use under 3% of the half sector. The leakage terms are band averages, and a
faded bin's equalizer raises its share, which is why strongly mixed channels fail first.
Against the smallest decision distance of 32APSK the average leaves 13 dB at 25 kHz. The
test at +-25 kHz with 0.6 rad mixing (*Lichen-EQ test plan*, *Symbol error*, run 5) is the
check of that margin. The first bank restarts at F = 0 and is not covered by the range.

Configuration and output
~~~~~~~~~~~~~~~~~~~~~~~~

The demap fields of ``cfg``, ``dmp_window``, ``dmp_mask`` and ``dmp_switch`` are latched at
``dmp_start``.
The configuration goes into use at tick 1 of the next period. At that point the previous
window's last symbol has made its last use of it (the LLR scale, at tick 1) and symbol 0 has
not reached its first (the ring decision, at tick 2). Read j = 0 takes its address and mask
bit straight from the ports, and later reads from the latched copy.

The ten LLRs of a symbol shift into a 50-bit register in the order x0 to x4, y0 to y4, so x0
ends in bits 4:0. The port flops ``llr_valid`` and ``llr_data`` run on the free clock and load
when ``adv`` is high at tick 3 of an unmasked symbol, so a stalled frame never repeats a
send. ``llr_data`` is cleared by ``core_rst`` and otherwise holds.

Ports
~~~~~

===============  ====  =====  =============================================================
port             dir   width  function
===============  ====  =====  =============================================================
clk              in    1      core clock
core_rst         in    1      synchronous reset, forces the clock gates on
scan_en          in    1      test enable of the clock gates
adv              in    1      frame-time advance
cfg              in    75     configuration, demap fields latched at dmp_start
dmp_start        in    1      frame-time pulse, start of a window
dmp_window       in    4      window index mod 16
dmp_mask         in    16     bit j set: symbol j makes no decision and sends no LLRs
out_read_en      out   1      output-RAM read, only in frame-time cycles
out_read_addr    out   6      {dmp_window[1:0], j}
out_read_data    in    64     X in bits 27:0, Y in 55:28, each {Q, I}
llr_valid        out   1      one cycle per unmasked symbol
llr_data         out   50     {y4 .. y0, x4 .. x0}
dmp_switch       in    1      with dmp_start: a new bank is active from this window
loop_reference   in    16     engine's gamma, 2^-16 turn
loop_frequency   in    16     engine's alpha, signed, 2^-8 of 2^-16 turn per symbol
loop_freq_valid  in    1      use loop_frequency at the restart, otherwise the loop's own f
                               (0 after a missed pair or a single failed reference
                               check, unless the check failed after a failed one)
===============  ====  =====  =============================================================

Size and timing
~~~~~~~~~~~~~~~

A Yosys and ABC mapping onto the RVT cells at the slow corner gives about 6,450 cells, of
which 1,080 are flops and 5 are clock gates. OpenSTA after gate sizing, without placement,
puts the worst path about 10 ps short of the 0.909 ns period. The remaining paths are plain
adders (the first gain stage and the CORDIC micro-rotation) that the synthesis flow maps as
ripple chains.

=======================  ======
part                     cells
=======================  ======
CORDIC, each             680
loop                     2,480
LLR pipeline             2,060
control, configuration   540
=======================  ======

Loop and LLR settings
~~~~~~~~~~~~~~~~~~~~~

We ran the model at the default radii (symbol rms 1,024) with the phase starting within a
few degrees and f from zero, four runs of 4,000 symbols per point. The table gives the
median phase jitter after the first 1,000 symbols, and in parentheses the runs that slipped
by more than 30 degrees.

=============  ==============  ===============  ===============  ===============
mode, Es/N0    kp, ki          no offset        0.0005 turn      0.001 turn
=============  ==============  ===============  ===============  ===============
16APSK, 14 dB  4, 10           2.1 deg (0)      2.0 deg (1)      2.4 deg (2)
16APSK, 16 dB  4, 10           1.3 deg (0)      1.3 deg (0)      1.3 deg (1)
16APSK, 16 dB  5, 11           1.0 deg (0)      1.1 deg (1)      1.2 deg (4)
32APSK, 18 dB  4, 10           0.9 deg (0)      1.0 deg (1)      1.0 deg (3)
32APSK, 20 dB  4, 10           0.7 deg (0)      0.7 deg (0)      0.8 deg (2)
=============  ==============  ===============  ===============  ===============

* ``loop_kp_shift`` 4 and ``loop_ki_shift`` 10 suit both modes. Narrower gains lower the
  jitter but lose the pull-in, and at 12 dB 16APSK holds lock only with 6 and 12 and no
  offset.
* An offset of 0.0005 turn per symbol is 34 kHz at 68.75 MBd. The slips above come with the
  pull-in of f from zero. No run slipped without an offset.

A least-squares fit of our LLRs against the exact log-likelihood ratios (correlation 0.95)
gives about 0.0126 nat per half unit of D for 16APSK at 14 dB and 0.020 for 32APSK at 18 dB.
For one LLR unit per nat, ``llr_scale`` is therefore about 52 and 82. The scale grows as
1 / sigma^2, so it should follow the operating Es/N0.
