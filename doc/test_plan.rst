Lichen-EQ test plan
===================

The top-level cases are written by the model's case generator, ``model/gen_cases.py``, in
the format of *Lichen-EQ verification*. Each case is a stream of sample pairs with their
valid cycles, a list of bench events and the LLR pairs that the bit-exact model sends for
them. The generator is deterministic. Every case has its own seed, and running it again
gives the same bytes, which the model tests check.

We regenerate the cases with ``python3 model/gen_cases.py`` (or one case by name) and run
the model tests with ``python3 -m unittest discover -s tests/model``. pytest collects the
same tests.

The model at the ports
----------------------

The top model composes the unit models in the order of the frame schedule and keeps wall
time beside frame time.

* The register ring is simulated edge by edge in ``ring_clk``, with its reset synchronizer,
  the update and capture rules, the send at the end of a ring reset and the send when the
  synchronized core-ready level rises. A send reaches the core's configuration three clk
  cycles after the first clk edge that follows it, unless the core is in reset then.
* Each core reset starts a new epoch. Pairs are taken from the fourth clk edge after the
  bench raises ``rst_n``, and alignment, pair numbering, the engine's estimate, the phase
  loops and the bank select restart. The input ring keeps its contents.
* The input registers write a pair into the ring one cycle after its valid cycle. Frame 0
  starts 4 cycles after the valid cycle of pair 79, and frame n+1 at the later of the end
  of frame n and 4 cycles after the valid cycle of pair 16+32(n+1)+63. Frame time maps to
  wall time through these starts.
* A pair is dropped when it is 128 or more ahead of the oldest pair still needed at its
  write cycle. A window reads the last pair written to each word, so a dropped pair reads
  as the pair 128 before it.
* Window n is transformed, multiplied by the bank that is active at its slot C and
  inverted. The demap takes its parameters from the configuration at the wall cycle of
  frame time 256(n+1)+336, and its mask from the markers of the kept pairs as read from the
  ring.
* An accepted pilot pair starts an update at the demap's phase capture of window a. We put
  that at frame time 256(a+1)+336+240+8, the capture tick of the demap's loop. The engine
  may start a few cycles later, so events keep 64 cycles from it. The bank is active from
  window a+12.

The expected lines are the LLR pairs in send order. Bit 60 is set on the first pair of an
epoch and wherever a frame hold could fall between two consecutive pairs, from their reads
to 64 frame-time cycles after them, which covers the demap's output latency. Bit 61 is set
on the first pair of every epoch after a core reset. Before a core reset the model lists
every pair whose read falls up to 64 cycles after the reset acts, so the bench's prefix
rule covers the reset's own latency.

Stimulus
--------

Data symbols are 16APSK (4+12, ring ratio 2.7) or 32APSK (4+12+16, ratios 2.84 and
5.27) at an rms of 128 per polarization, with the ring layout and bit labels of the demap,
so hard decisions can be compared with the transmitted labels. There are two samples per
symbol, and the symbol instants fall on the even pairs of the aligned stream.

* Data is shaped in time by a raised-cosine pulse with roll-off 0.05, 129 taps long.
* The pilot windows are the inverse DFT of ``512 * s[k]`` times the raised-cosine response
  at bin k: 1 up to bin 15, 0.5 at bins 16 and 48, and 0 beyond. This is what the
  periodic pilot gives in steady state. Filtering the pilot block in time instead leaves
  parts of the estimate up to 15% off on a clean channel, because the pulse rings far past
  the 16-pair prefix at this roll-off and window b follows window a with Y negated.
* The channel is a 2x2 complex matrix per tap at delays -6 to +6 samples. Tap 0 is a
  polarization rotation (up to 0.3 rad) with a random phase per output. The other taps
  fall off as ``exp(-|d| / 2.5)`` from a relative amplitude of 0.1. The total gain is
  normalized to 1.
* A common carrier phase and a 5 kHz frequency offset follow, then complex Gaussian noise
  with an rms of 1.5 per sample, and rounding half up with saturation to 10 bits.
* Pairs arrive every 8 cycles, apart from the pauses, bursts and jitter of the cases.

The cases tune the configuration to this channel: noise load 1024, smoothing shift 0,
and ring radii scaled by the in-band gain of the noise-loaded inverse,
2048^2 / (2048^2 + 256 * noise_load), which is 0.941 at a noise load of 1024.

Timing rules
------------

* Every demap start whose window sends LLRs is 32 or more cycles away from any change of
  the demap fields, and every update start 64 or more cycles from any change of
  ``noise_load`` or ``smooth_shift``, counted from the cycle at which the model lands the
  change. A latch that a core reset overtakes is not checked, since it happens with the old
  value or not at all, and neither is the start of an update that a core reset stops before
  its last coefficient write, since its bank is never used.
* Bench edges that the ring samples (reset pins, the start of a ring operation) keep 0.5 ns
  from every ``ring_clk`` edge.
* A pair is never within 4 cycles of the boundary between kept and dropped, and the
  alignment of an epoch does not move when the reset's end moves by 2 cycles, except in
  the cases that test the first edge on purpose.
* The last frame of a run is frame 16k+1 to 16k+5, so the symbols still in the demap when
  frame time stops are all masked.
* A status field is compared only when it holds one value from 304 cycles before the
  capture to the capture. Within that span after a ring reset, every field is masked.

Cases
-----

============= ======================================================== ======= ===== ======
case          what it covers                                           cycles  LLR   status
                                                                               pairs reads
============= ======================================================== ======= ===== ======
workload      32APSK at full rate through three pilot periods, bank    15,076  528   1
              switches at windows 12, 28 and 44, phase wraps; prints
              the FIGURE lines
apsk16_config 16APSK; noise load changed while the first update runs,  10,980  352   1
              taken by the second; demap parameters changed between
              windows 8 and 9
core_reset    core reset of 100 cycles in mid-traffic; the first edge  10,980  289   2
              out of reset takes the last low pair before a pilot
              block, so alignment follows at once
ring_reset    32APSK; ring reset of 60 ns in mid-traffic,              6,884   176   1
              configuration back to the defaults; a ring write that
              starts at the first ``ring_clk`` edge after the ignored
              ones, so a missed edge would lose its first bit
resets_min    resets at their minimum length: a ring reset two cycles  15,076  404   2
              after an update edge, a core reset one cycle after one,
              a ring reset just before one, and both resets three
              cycles after one
underrun      stream starts inside a pilot block; a pause of 600       9,776   176   2
              cycles; ``underrun`` before and after
overrun       burst of 80 pairs one cycle apart, 12 pairs dropped;     6,600   176   2
              ``overrun`` before and after
jitter        pairs 24 pairs early, then 25 pairs late, no drop        6,884   176   1
align         core reset whose first pair is a rising marker with no   14,820  292   2
              low pair seen; ``aligned`` read during the wait
missed_pilot  one pilot block without the marker: no update that       76,260  4,176 2
              period, its symbols sent as data, ``pairs_missed``; a
              core reset during the phasor run of an update, then 14
              missed windows a before the next update
============= ======================================================== ======= ===== ======

The ten cases run 173,336 core cycles in all.

Core reset during the phasor run
--------------------------------

The engine's phasor is clocked only while the engine runs, at a start and at each phase
capture. A control flag that a core reset fails to clear is therefore invisible if the
next update starts at once, because its start reloads the phasor two edges later. The
missed_pilot case places a core reset 32 cycles after the start of its second update,
inside the 33 cycles in which the phasor runs. The block that the core aligns on next
carries its marker on its first 16 pairs only, so its window a is missed, and the 13
blocks after it carry no marker. The phasor then sees one edge per missed window a and
two for the next start, 16 edges in all. A run left going by the reset would be on its
last step at that start, load the X phasor from the Y phase and take the bank of window
236 wrong, which the LLRs from that window show.

Faults the ports cannot show
----------------------------

Three changes to the design leave every port unchanged, so no case is written for them.

* A ring send at every ``ring_clk`` edge while the synchronized core-ready level is low,
  instead of one at its rise. These sends reach the core only during a core reset, which
  holds the defaults, or in the few edges after it, where they deliver the same
  configuration one or two ``ring_clk`` periods early. No demap or engine latch can fall
  there, because the first one needs alignment and 80 pairs after it.
* A bin RAM read enable held high. The extra reads fall in cycles whose read data no
  capture uses (``bin_sample`` is taken by the inverse only in slots B and D, and the X
  delay line only for the 64 reads of slot D). A frame hold stops the frame-time clock at
  frame cycle 255, so no hold separates a read from its use.
* A bank A write enable that follows the bank select alone. The extra writes go to bank A
  only while bank B is active, at the engine's held bin and data. Every update writes all
  64 bins in order, each bin last with its final value, and the bus then holds bin 63, so
  bank A holds exactly the update's coefficients when the switch makes it active.

Symbol error
------------

We take hard decisions from the signs of the model's LLRs (a negative LLR decides 1) and
compare the labels with the transmitted symbols, both polarizations, for every sent symbol.
The generator prints the figures for the workload.

================================ =========================== ==============
run                              windows                     symbol errors
================================ =========================== ==============
workload                         12 to 27 (first bank)       1 of 352
workload                         28 to 43                    2 of 352
workload                         44 on                       0 of 96
clean channel, 16APSK and 32APSK 4 on                        0 of 352 each
================================ =========================== ==============

The clean-channel runs are the model tests. Before window 12 they use the identity bank,
which is exact on a clean channel. In the workload, the error vector magnitude after the
inverse is 7.4% from window 12 on (3% to 14% per window and polarization). Most of it is
there on a clean channel too. Data tails leak into the unguarded pilot windows at about
-30 dB, and the noise load that suppresses the resulting out-of-band estimates also lowers
the band-edge bins against the rest.

Observations for the design
---------------------------

* With the default noise load of 64, the out-of-band bins (17 to 47) reach saturated
  coefficients from that leakage alone. Their wrap-around in the kept half then costs
  about 20% of the symbols even on a clean channel. A noise load of 512 or more is needed.
* The phase loops run on unequalized symbols until the first bank. With strong
  polarization mixing (0.6 rad) their phase at window 12 no longer matches the capture of
  window a. 32APSK then settles 45 degrees off, where the outer ring is locked and the two
  inner rings sit on their decision boundaries. The engine's re-referencing removes this
  from the second bank on, but a smoothing shift above 0 does so only over several
  periods.
* At 20 kHz the loops at the default gains stay in that false lock for two of six channel
  draws, even from window 44. At 5 kHz all six lock from window 28, so the workload uses 5
  kHz. The loop phases cross the wrap of the 16-bit angle 6 and 14 times in the workload,
  mostly around zero before the first bank.
* The drop rule protects the first pair of a window until slot C ends, which leaves about
  40 pairs of early arrival at the nominal schedule rather than 49. After a late stretch of
  25 pairs, an early stretch of 24 would overrun, so the jitter case goes early first.
* ``pairs_dropped`` cannot be raised from the ports, because pass 1 ends long before the
  next window a. The cases expect it at zero.
