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
rule covers the reset's own latency. The generator also writes, for every line, the wall
cycle in which ``llr_valid`` carries it, numbered by the edge that starts it. That edge ends
frame time 35 after the read (tick 3 of the second symbol period after it, see the demap
schedule), mapped through the frame starts. The bench checks every pair against it, so a
stream moved by one cycle fails.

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
apsk16_config 16APSK at a carrier offset of 25 kHz through six pilot   27,364  1,056 1
              periods; noise load and smoothing shift changed while
              the first update runs, taken by the second; demap
              parameters changed between windows 8 and 9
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
reset_sweep   every reset at its minimum length, in every cycle of a   85,310  352   4
              configuration transfer and of a status transfer; then
              ``underrun`` set by a pause and read back after a ring
              reset alone
phasor_reset  32APSK, smoothing shift 2; core reset of 44 cycles in    18,916  528   1
              the phasor's window b run of the first update that
              measures alpha; the next two updates checked through
              their LLRs
align_offsets core resets ending at 32 offsets of the pilot period,    223,972 4,422 1
              each followed by alignment and LLRs; not in the default
              set
signal_loss   16APSK at -15 kHz with default registers; one pilot     31,204  1,232 1
              period of zero samples, marker kept, after four
              periods of tracking; the first bank after the return
              decodes; not in the default set
mixed_channel 16APSK, 45-degree polarization mixing, column power     14,820  528   1
              -8.4 dB, noise load 1774: the exponent's Gram bound
              takes one from e in 59 of 99 bin updates; not in the
              default set
============= ======================================================== ======= ===== ======

The twelve cases of the default set run 293,946 core cycles in all, align_offsets,
signal_loss and mixed_channel another 269,996. Sign-off's bench takes twelve runs at most,
so the three run with ``make bench-extra``, which CI runs too, on the same bench and RTL. In
sign-off's run ``--only design,bench,coverage,mutants`` on commit caae705 the twelve took 1.76 s of simulation together (the bench item 28 s with its build), missed_pilot
0.54 s and phasor_reset 0.11 s of it. align_offsets, run with the build command of
*Lichen-EQ testbench*, took 0.78 s.

Carrier offset and smoothing
----------------------------

apsk16_config runs its carrier at 25 kHz, the edge of the tracked range, where the reference
advances by about 6,100 in 2^-16 turn per pilot period. The correlation sum then has a
negative real part from the fourth update on, so the vectoring CORDIC starts from its fold,
and the low bits of the folded sum reach gamma. The generator's model gives these sums and
references for the five updates after the first:

======== ========= ========= ======= =======
window a sum, real sum, imag gamma   final x
======== ========= ========= ======= =======
16       3,255     2,154     6,098   25,711
32       1,511     3,572     12,211  25,546
48       -723      3,821     18,334  25,617
64       -2,708    2,788     24,424  25,602
80       -3,800    836       30,510  25,630
======== ========= ========= ======= =======

A copy of the model's vectoring CORDIC that starts x two higher after the fold, as bit 1 of
the folded real part inverted does, gives gamma 18,336 and 24,426 for windows 48 and 64 and
leaves window 80 at 30,510.

The smoothing shift is 2 from the second update on, so the updates of windows 32 to 80, which
follow an update that measured alpha, smooth the stored estimate read in pass 1b into the
new one. A wrong stored value changes every coefficient of their banks. Banks of all six
updates reach the LLRs, the last from window 92. The first bank restarts the loops at
frequency zero, which at this offset leaves 269 of 352 symbols wrong in windows 12 to 27,
and the later banks have no symbol error (hard decisions from the model's LLRs, as in
*Symbol error*).

In sign-off's mutation check both faults failed apsk16_config at the ports. With bit 1 of the
folded real part inverted the run had 14 LLR errors, the first at line 668 (window 60, in the
first bank whose update folds), and with the estimate read of pass 1b removed it had 571, the
first at line 480 (window 44).

Core reset during the phasor run
--------------------------------

Update cycles are counted from two cycles after ``eng_start``. The phasor generator
registers its angles in update cycle 193 and writes the window b phasor in cycle 229
(*Matrix engine*, *Phasors*). Each window takes 16 CORDIC steps and a cycle for its
quadrant, so the window a phasor is written in cycle 212, and the run flag is high in cycles
195 to 210 for window a and 212 to 227 for window b. Two cases place a core reset in that
run, counted from the ``eng_start`` that the model gives:

* phasor_reset resets the core for 44 cycles so that the synchronized reset first holds it
  222 cycles after the ``eng_start`` of the second update (update cycle 220), eight steps
  into window b. That update is the first to measure alpha, and the angle unit has loaded
  alpha and ``alpha_known`` in cycle 192. The core aligns on the next pilot block. The first
  update after the reset has a zero correlation sum, so it must turn both windows by the
  reference 0 and no frequency, and the second must write its estimate unsmoothed, because
  no update of the new epoch measured alpha before it. The shift is 2, so a smoothed write
  would differ. Coefficients do not reach the ports, so the case compares them through the
  LLRs of their banks, bit-exact and to the cycle like every case: windows 12 to 14 and 20 to
  27 of the new epoch (176 pairs) for the first update and windows 28 to 30 (48 pairs) for
  the second.
* missed_pilot resets the core for 60 cycles so that the reset first holds it 206 cycles
  after the ``eng_start`` of its second update (update cycle 204), nine steps into window a.
  The block that the core aligns on next carries its marker on its first 16 pairs only, so
  its window a is missed, and the 13 blocks after it carry no marker. The next update, for
  window 224, is the first after the reset, and its bank reaches the LLRs from window 236.

We checked both placements in RTL simulations with a copy of the bench kept outside the
repository that prints the phasor's state, since the bench itself sees only the ports:

============ =========== ============== =================== ==================== ==========
case         eng_start   phasor start   window b run        engine reset first   step count
                         (cycle 193)    (cycles 212-227)    high                 at reset
============ =========== ============== =================== ==================== ==========
phasor_reset 5,872       6,067          6,086 to 6,101      6,094 (cycle 220)    8, window b
missed_pilot 9,968       10,163         not reached         10,174 (cycle 204)   9, window a
============ =========== ============== =================== ==================== ==========

Cycles are counted from the first clk edge after the initial reset, as in the bench's error
lines. A run flag of the phasor that the reset failed to clear would not show at the ports, as
*Faults the ports cannot show* explains. phasor_reset does catch a reset that leaves alpha or
``alpha_known`` of the angle unit set, and it was the only one of the twelve cases run for the
table below that does.

Resets in every cycle of a transfer
-----------------------------------

The markers of reset_sweep stay off for 18 pilot periods, so the core never aligns during the
sweep and no latch can meet a configuration change. Every reset has its minimum length (44
clk for the core and for both, 4 ``ring_clk`` periods for the ring alone), and each starts
from whatever state the one before left.

* Core reset, then both resets, at pin offsets -7 to +1 clk from the first clk edge after the
  ring's send on core-ready, so the reset acts before, in every cycle of and after the
  three-edge capture.
* Core reset, then both resets, at offsets -3 to +33 clk from the status snapshot that leaves
  in the first cycle after the previous reset, which covers the ring's synchronizer and
  capture.
* Ring reset alone at offsets -44 to +4 clk from the update edge of a ring write, so it acts
  at every ring edge from four before the send to one after, with the update edge ignored
  in some. The next write starts at the first ``ring_clk`` edge after the ignored ones.
* Ring reset alone at offsets -44 to +33 clk from a status snapshot, one per snapshot.

Offsets whose pin edge would fall within 0.5 ns of a ``ring_clk`` edge are left out, since
the synchronizer could take either side. The generator lists them, 29 of 210, among them 8
of the 37 status offsets of both resets. Those for the ring reset at a send move to the next
clk cycle, which is sampled at the same ring edge.

During the sweep the design assertions (*Lichen-EQ testbench*, *Design assertions*) check
the state in and after each reset: the defaults in ``cfg`` and ``sr``, zero toggles and
status copy, no pair taken and no configuration register load in reset, and the defaults
sent at the first edge after a ring reset. After the sweep the stream aligns and the LLRs are checked bit-exact and
to the cycle. A pause then sets ``underrun``, and a status read shows it before a ring reset
alone. A read that starts at the first edge after that reset shows that the ring takes an
operation there. All its fields are masked, because the status copy is empty until the next
snapshot. A read 1,000 cycles later finds ``underrun`` set again.

The sweep does not check the first edge that can take a pair after each core reset, since
the core never aligns during it. core_reset and align do that.

Alignment at every offset
-------------------------

align_offsets ends a core reset of minimum length 4 cycles after pair 16k of a pilot period,
for k = 0 to 31, starting at pair 320. Each epoch aligns on the next rising marker and sends
LLRs from at least window 4 before the next reset, so every offset is checked bit-exact. The
core keeps the default configuration, so no reset changes it near a latch.

Faults the ports cannot show
----------------------------

Four changes to the design leave every port unchanged. The first three break a rule that an
assertion in the RTL checks on every bench run (*Lichen-EQ testbench*, *Design assertions*),
and the bench runs stop at that assertion. Sign-off's mutation check simulates the RTL
without assertions, so a drawn one remains a listed survivor there. The fourth has no
assertion. In sign-off's run ``--only design,bench,coverage,mutants`` on commit caae705,
with the twelve default cases, the bench passed 16 of 16 items, coverage reached 97.2% of
lines (1,496 of 1,539) and 92.8% of branches (594 of 640), and the mutation check caught 28
of 30 mutants of the general draw and 19 of 20 in control logic, with one more in the general
draw and two more in control logic proved equivalent. These are the figures of the earlier
run with eleven cases, so phasor_reset added no caught mutant and no covered line or branch.
The survivors were the first two changes below (general draw, mutants 0 and 16) and the
fourth (control logic, mutant 95).

The first two would need a bench check on the ring's send toggle or on the bin RAM's read
enable, that is on crossing signals and macro pins inside the design. The bench may not reach
inside the design, and sign-off's design check enforces this. A copy of the bench with one
hierarchical reference, to the bin RAM read enable, failed it with ``fail bench/inside: 1
places where the bench reaches inside the design`` (run ``--only design`` on a copy of commit
caae705 kept outside the repository). Both therefore stay listed survivors, checked by their
RTL assertions in every bench run and argued below.

* A ring send at every ``ring_clk`` edge while the synchronized core-ready level is low,
  instead of one at its rise (``send_has_cause``). These sends reach the core only during a
  core reset, which holds the defaults, or in the few edges after it, where they deliver the
  same configuration one or two ``ring_clk`` periods early. No demap or engine latch can fall
  there, because the first one needs alignment and 80 pairs after it.
* A bin RAM read enable held high (``bin_reads_in_slots_b_d``). The extra reads fall in
  cycles whose read data no capture uses (``bin_sample`` is taken by the inverse only in
  slots B and D, and the X delay line only for the 64 reads of slot D). A frame hold stops
  the frame-time clock at frame cycle 255, so no hold separates a read from its use.
* A bank A write enable that follows the bank select alone (``bank_a_written_by_engine``).
  The extra writes go to bank A only while bank B is active, at the engine's held bin and
  data. Every update writes all 64 bins in order, each bin last with its final value, and
  the bus then holds bin 63, so bank A holds exactly the update's coefficients when the
  switch makes it active.
* A phasor run flag that a core reset leaves set (``running`` in ``leq_eng_phasor``). The
  step count, the load and finish flags and the window are still reset, and with the step
  held at 0 the flag keeps the value it had at the reset's first edge, which is 1 for a
  reset during a run. The engine's clock gate is open through a core reset and closed after
  it until the next ``eng_start``, so the cut run goes on at the first update after the
  reset, when the engine clock ticks every cycle. It writes the window a result at update
  cycle 15, starts a run for window b itself and writes that at cycle 32, into registers 0
  and 1. Pass 1a takes no data from the register file (its multiplier operands come from pilot
  removal and the estimate RAM, and the estimate word register reaches the RAM only at the
  writes of pass 1b, after it has been loaded from the set registers), and write port 1 is
  free there, because the adder writes only in pass 1b and the reciprocal only in pass 2.
  The update's own phasor start at cycle 193 reloads every phasor register and writes
  registers 0 and 1 again at 212 and 229, before pass 1b reads them, exactly as without the
  fault. The flag has no other reader, and a flag left set at power-up takes the same course.
  phasor_reset was written for this fault. Its reset acts eight steps into window b of an
  update, and the next two updates are checked through their LLRs (*Core reset during the
  phasor run*). On a copy of the RTL kept outside the repository, with the flag's reset
  removed as the mutant does, phasor_reset passed with 528 of 528 LLR pairs and no error,
  and so did the other eleven cases. A bench copy that prints the phasor's state showed the
  flag high through all 44 reset cycles and the two extra results at update cycles 15 and 32
  of the next update, as argued. In sign-off's run on commit caae705 mutant 95 survived all
  twelve cases. An assertion that the phasor is idle when an update begins
  (``begin_update`` with ``running`` low) would catch it, and none is in the RTL yet.

Each assertion and each check added with these cases was run once on a patched copy of the
RTL kept outside the repository, with the build of *Lichen-EQ testbench*, and failed there:

==================================== ================================ ==========================
patched copy                         check that failed                cases that failed
==================================== ================================ ==========================
ring send inverted as the mutant     ``send_has_cause`` (at 15 ns)    all six tried
ring status copy not reset           ``reset_state`` in the ring      all six tried
no send at the end of a ring reset   ``defaults_sent_after_reset``    all six tried
``cfg_bus`` loaded in ring reset     ``reset_state`` in the ring      all six tried
``cfg`` not reset in core reset      ``reset_state`` in the crossing  all six tried
valid register not reset             ``no_pair_in_reset``             core_reset, resets_min,
                                                                      reset_sweep, align_offsets
pass 1 never ends                    ``pass1_ends_before_window_a``   all six tried
bin RAM read enable stuck at 1       ``bin_reads_in_slots_b_d``       all six tried
bank A write on bank select alone    ``bank_a_written_by_engine``     all six tried
bank B written whatever the select   ``bank_b_written_by_engine``     workload, reset_sweep,
                                                                      align_offsets
engine write bins swapped in pairs   ``write_bins_in_order``          all six tried
``seen_low`` not reset               LLR data and cycle               align_offsets only
port flops one cycle late            LLR cycle (20 errors, one        workload, core_reset,
                                     cycle late)                      ring_reset, resets_min
``alpha`` not reset in core reset    LLR data (65 errors, first at    phasor_reset only
                                     line 305, window 12)
``alpha_known`` not reset            LLR data (42 errors, first at    phasor_reset only
                                     line 480, window 28)
==================================== ================================ ==========================

The six cases tried were workload, core_reset, ring_reset, resets_min, reset_sweep and
align_offsets. The rows of ``seen_low`` and of the port flops are port checks of the bench,
run with the first four cases and, for ``seen_low``, with reset_sweep and align_offsets as
well. The ring send copy fails at the second ``ring_clk`` edge, before the ring reset acts,
because the simulation starts from zeros with core-ready low. A run stops at its first failed
assertion, so the later sends of that copy were not seen. The sticky status read of reset_sweep failed once
with the ``underrun`` bit of its expected value cleared.

The two rows of the angle unit were run with all twelve cases of the default set on the RTL
of commit caae705, and only phasor_reset failed. Its windows are counted from the alignment
after the reset, so the stale alpha shows in the first bank after the reset and the stale
``alpha_known`` in the second, which it smooths. The copy with the phasor's run flag left set
at reset is not in the table, because no case failed on it (fourth change above).

Symbol error
------------

We take hard decisions from the signs of the model's LLRs (a negative LLR decides 1) and
compare the labels with the transmitted symbols, both polarizations, for every sent symbol.
The generator prints the figures for the workload. "Before" is the model ahead of the
carrier-bin estimate and the loop restart (*Lichen-EQ specification*, *Phase reference of
a new estimate*), "after" the model with them, with the reference check, the unsmoothed
first update that measures alpha and the noise load reset value of 288.

================================ ============== ================ ================ =================
run                              windows        before           after            command
================================ ============== ================ ================ =================
workload                         12 to 27       1 of 352         0 of 352         (1)
workload                         28 to 43       2 of 352         0 of 352         (1)
workload                         44 on          0 of 96          0 of 96          (1)
clean channel, tuned, 16APSK     4 on           0 of 352         0 of 352         (2)
clean channel, tuned, 32APSK     4 on           0 of 352         0 of 352         (2)
clean channel, reset values      12 on          1 of 448 in one  0 of 448 in all  (3)
                                                of four runs     four runs
same, noise load 64              12 on          163 to 265 of    0 of 448 in all  (4)
                                                448 per run      four runs
dispersive, no noise, 8 draws    28 on          35 of 48 runs    0 of 448 in all  (5)
at -22.4, 0, +22.4 kHz                          fail, 1 to 447   48 runs
                                                errors each
same at -25 and +25 kHz          28 on          not run          0 of 448 in all  (5)
                                                                 32 runs
dispersive, no noise, 16 draws   28 on          not run          32APSK: 1 error  (6)
at -40 and +40 kHz                                               in 1 of 32 runs,
                                                                 16APSK: none
as (5), input at -6 dB           28 on          not run          16APSK: 0 in 40  (7)
                                                                 runs; 32APSK: 1
                                                                 or 2 in the 5
                                                                 runs of draw 4
================================ ============== ================ ================ =================

Commands, run from the repository root:

1. ``python3 model/gen_cases.py workload --out /tmp/cases`` (the output folder keeps the
   committed cases untouched).
2. ``test_chain.py``, ``clean_case`` with ``gen_cases.symbol_errors(case, first_window=4)``.
3. ``python3 -m pytest tests/model/test_defaults.py``: 16APSK and 32APSK, seeds 3 and 4,
   identity channel, every register at its reset value except the 32APSK mode and radii.
   Before, 16APSK seed 3 failed with 1 of 448. The test runs in about 1 s.
4. As (3) with ``noise_load=64`` passed to ``test_defaults.run_from_defaults``. Before:
   16APSK 163 and 189, 32APSK 265 and 208 of 448.
5. ``python3 -m pytest tests/model/test_acquisition.py``: both modulations, 8 channel draws
   (draws 4 to 7 with 0.6 rad mixing) at -25, -22.4, 0, +22.4 and +25 kHz, default
   configuration. Before, 16APSK failed 6, 5 and 4 of 8 draws at -22.4, 0 and +22.4 kHz (147
   to 447 errors), and 32APSK 8, 4 and 8 of 8 (210 to 432 errors, and 1 error in three draws
   at 0 kHz). ``test_16apsk`` and ``test_32apsk`` take 8.7 s each. The other tests of the folder
   except ``test_cases.py``, among them ``test_reference_check_at_minus_6_db`` and the
   engine-level test of a lost input, take 11.6 s in one pytest run.
6. ``test_acquisition.run_draw(order, offset, draw)`` for draws 0 to 15 at +-40 kHz. The
   32APSK error is a single symbol in draw 4 (+40 kHz).
7. ``test_acquisition.survey(order, offset, draw, level)`` over the offsets and draws of (5)
   at level 1.0 and 0.5 (-6 dB). The final x of the vectoring CORDIC lies between 21,072 and
   29,682 at level 1.0 and between 5,234 and 7,436 at -6 dB. The error of alpha against the
   true advance is 18 LSB rms and at most 65 LSB at level 1.0 (160 updates), 60 LSB rms and
   at most 160 LSB at -6 dB. The 32APSK errors at -6 dB are in draw 4 at every offset.
   ``test_reference_check_at_minus_6_db`` checks that every x at -6 dB is at least four
   times the threshold. With the threshold set to 0 the engine-level test fails with a
   gamma of 18,183 from zero input, as it should.

The clean-channel runs of (2) use the identity bank before window 12, which is exact on a
clean channel. In the workload most of the remaining error vector magnitude is there on a
clean channel too: data tails leak into the unguarded pilot windows at about -30 dB, and the
estimate carries that into every carrier bin.

Observations for the design
---------------------------

* Bins 17 to 47 used to be inverted from pilot-window leakage alone. At a noise load of 64
  their coefficients clipped and the wrap-around cost 163 to 265 of 448 symbols on a clean
  channel (run 4, before). The engine now estimates the 33 carrier bins only and copies each
  into its alias k ^ 32, which passes (3) and (4). The reset value of the noise load is 288
  in the package and the model, just above the bound of 257 at which no coefficient can
  saturate.
* Before the first bank the phase loops run on unequalized, mixed symbols. Their frequency
  term then held a wrong value, and each bank switch left a phase error of the frequency
  error times the 168 to 424 symbols since the pilot pair. At 22.4 kHz that is 20 degrees
  or more, past the half sector of both modulations, and the loops stayed in false lock
  for several periods (run 5, before). The engine now measures the carrier's advance over
  a period from the pilots, and the loops restart from it at every switch. All 48 runs of
  (5) lock by the second bank.
* The first bank after a core reset restarts the loops at frequency zero, so at 22.4 kHz
  its phase starts 19.7 degrees off, beyond the half sector of either modulation, and (5)
  counts errors from the second bank only. The workload at 5 kHz has no error in its first
  bank (run 1).
* At +-40 kHz, outside the tracked range, 32APSK shows one single symbol error in 32 runs
  (run 6), down from 5 before the first update that measures alpha was written unsmoothed.
  The first estimate after a reset has no frequency to rotate its windows by, and its -25 dB
  column leakage now reaches the first bank only.
* 32APSK at -6 dB input has 1 or 2 symbol errors of 448 in every run of one strongly mixed
  channel draw (run 7). This is a listed miss of the stated level range, not a failing test.
  16APSK has none at that level.
* A noise-only input at the nominal level passes the reference check and gives a random
  gamma and alpha. The check catches a lost, zero or much weaker input only.
* After a missed pair the loops restart from their own frequency term. A count of periods
  since the last accepted pair would let alpha be measured over two periods, which the
  design leaves out.
* Bins 17 to 47 copy their alias, so any adjacent-carrier residue or noise in them reaches
  the symbols. The cases assume an input band-limited to the carrier bins, and white noise
  in all 64 bins reaches the symbols 3 dB above the carrier bins alone.
* The drop rule protects the first pair of a window until slot C ends, which leaves about
  40 pairs of early arrival at the nominal schedule rather than 49. After a late stretch of
  25 pairs, an early stretch of 24 would overrun, so the jitter case goes early first.
* Pass 1 ends long before the next window a (the assertion ``pass1_ends_before_window_a``
  in every case), so no input can make the engine refuse a pilot pair. The design keeps no
  counter of refused pairs; status bits 26:19 are reserved and read zero, and each
  status read compares them with zero unless its copy falls in a transfer.
