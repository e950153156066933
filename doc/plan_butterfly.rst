Butterfly schedule
------------------

The butterfly (``leq_bfly``) sits between the forward and inverse passes. It stores the X
bins of slot A in the bin RAM, multiplies each bin of slot C by the 2x2 matrix of the active
coefficient bank, writes X' and Y' back, and feeds the inverse passes through
``bin_sample``. It also writes the bins of accepted pilot windows into the pilot RAM. Every register runs on a
clock gated by ``adv`` (forced on during ``core_rst``), so all cycles below are frame-time
cycles counted from the start of frame n. L stands for ``FftLatency``. The RTL derives every
delay from that constant and has been simulated at L of 70, 84 and 90.

Bin RAM address map
~~~~~~~~~~~~~~~~~~~

Window n+1 writes its r-th forward output into the word that window n's inverse passes read
at step r. Forward outputs leave in bit-reversed order and the inverse passes read in natural
order, so the map alternates with the window's parity:

============== ==================================
window         word that holds bin k
============== ==================================
even           k
odd            bitrev6(k)
============== ==================================

The writes take the parity from bit 2 of ``fft_out_tag`` (bit 0 of the window index). The
inverse reads of frame n serve window n-1, so they use the opposite parity of
``frame_window``. Since 16 is even, the alternation survives the wrap of the window index.

A word holds X or X' in bits 27:0 and Y' in bits 55:28, and bits 63:56 are unused. Slot A
writes with a mask of bits 27:0 and leaves Y' of the previous window in place. The butterfly
writes bits 55:0.

Schedule
~~~~~~~~

A cycle in the table is the frame-time cycle in which a signal is presented. A RAM read or
write takes effect at the clock edge that ends that cycle.

=============================================== =================== ==============
event (step r or p = 0 to 63)                   frame cycle         at L = 84
=============================================== =================== ==============
slot A: X of window n leaves the FFT            L+r                 84+r
slot A: X written to bin RAM and pilot RAM      L+1+r               85+r
slot B: read of window n-1, X' field            62+p                62+p
slot B: ``bin_sample`` carries X' of bin p      64+p                64+p
slot C: Y of window n leaves the FFT            128+L+r             212+r
slot C: Y written to the pilot RAM              129+L+r             213+r
slot C: coefficient bank read, bin bitrev6(r)   128+L+r             212+r
slot C: Booth digits and coefficient word ready 130+L+r             214+r
slot C: X' and Y' written to the bin RAM        133+L+r             217+r
slot D: shared read, Y' of window n-1 and X     190+p               190+p
slot D: ``bin_sample`` carries Y' of bin p      192+p               192+p
=============================================== =================== ==============

Cycles beyond 255 fall into frame n+1. The bin RAM read port is busy in cycles 62 to 125
and 190 to 253. Its write port serves slot A in cycles L+1 to L+64 and the butterfly in
L+133 to L+196 (up to cycle L-60 of the next frame), which never overlap.

Shared read and X delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot D read at step r fetches the word that holds Y' of window n-1, bin r. By the
address map the same word holds X of window n, bin bitrev6(r), which is exactly the bin
whose Y leaves the FFT at 128+L+r. One read therefore serves both. The X field enters a
28-bit delay line of L-62 stages (22 at L = 84) and reaches the Booth encoder together with
the captured Y. This costs 616 flops at L = 84, but a second read per step is not possible,
because slot D and the butterfly overlap in cycles 212 to 253.

Margins
~~~~~~~

A read-before-overwrite margin must be 0 or more, because a read of the word being written
returns the old contents. A write-before-read margin must be 1 or more.

================================================================ ======= ====== =========
field and hazard                                                 margin  L = 84 L = 70-90
================================================================ ======= ====== =========
X' of window n-1 read by slot B before slot A writes X           L-61    23     9-29
X of window n written before the shared read                     189-L   105    99-119
Y' of window n-1 and X of window n read before the butterfly     L-57    27     13-33
X' and Y' of window n written before slot B of frame n+1         136-L   52     46-66
================================================================ ======= ====== =========

The last margin is set by bin 7, which the butterfly writes at step 56 and slot B reads at
step 7 (the smallest p - bitrev6(p) is -49). The Y' read of slot D in frame n+1 comes 128
cycles later still. The schedule holds for L from 63 to 135. The tightest margin at L = 84 is
the 23 cycles between the slot B read of X' and the slot A overwrite.

Butterfly arithmetic
~~~~~~~~~~~~~~~~~~~~

Each output component is the sum of four real products of 14-bit data and Q2.13
coefficients, rounded and saturated once::

    X'I = W11I XI - W11Q XQ + W12I YI - W12Q YQ
    X'Q = W11I XQ + W11Q XI + W12I YQ + W12Q YI
    result = saturate14((sum + 2^12) >> 13)

Y' takes W21 and W22 in the same way. The sum is exact in 32 bits. We use 16 real products
in four instances of ``leq_bfly_dot``, one per output component. A three-product complex
multiply would not save area here, because the products are never resolved on their own
and its pre-added factors need more partial-product rows.

* The data are Booth-encoded in radix 4 (seven digits per 14-bit factor). The digits of X and
  Y are registered in the stage before the multipliers. A digit selects 0, W or 2W. A
  negative digit takes the one's complement and owes a one, which is placed in an empty low
  bit of the next row. A subtracted product flips the sign of every digit.
* The rows are not sign-extended. Each row's sign bit is inverted, and one constant (minus
  2^(2d+17) for every row, 0x55580000 modulo 2^32) restores the sum.
* The owed ones of the top digits and the rounding one all have weight 2^12. They are
  counted into a 3-bit value that joins the constant as one more row.
* Five carry-save levels reduce the 28 rows to 4. Three more levels reduce them to 2, and a
  13-bit prefix network gives the carry out of the fraction bits.
* A 19-bit prefix adder forms the rounded sum, and the result saturates to -8192 or 8191.

The adders are written as Kogge-Stone prefix networks, because yosys maps a plain ``+`` to a
ripple chain.

With identity on, the coefficient register is loaded with W11 = W22 = 0x2000 and zeros
elsewhere. ``2^13 X`` rounds back to X exactly, so identity needs no bypass path.

Pipeline
~~~~~~~~

================================ ============================== ===============
stage                            register                       frame cycle
================================ ============================== ===============
capture                          FFT output and decoded tag     129+L+r
digits and coefficients          Booth digits, coefficient word 130+L+r
rows                             4 carry-save rows per output   131+L+r
pair                             2 rows and the fraction carry  132+L+r
result                           saturated X' and Y'            133+L+r
================================ ============================== ===============

Y reaches the bin RAM 5 cycles after it leaves the FFT. The coefficient register sits in
the channel between the banks, one cycle ahead of the multiplier array, and holds only the
bank mux output and the identity word.

Coefficient banks and bank switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Banks A and B are single-port SRAMs. The active bank is read once per bin for slot C, at
128+L+r for bin bitrev6(r), and only in frame time. The engine writes in wall time. Its
write goes to the inactive bank, whose port the butterfly does not use, so the two never
meet. The upper 128 bits of every word are written as zero.

* After ``core_rst`` bank A is active and identity is on.
* ``eng_done`` sets a pending flag on the free clock.
* In the frame-time cycle with ``frame_cycle`` 128 and ``frame_window`` equal to
  ``ActivateWindow``, a pending switch toggles the active bank, clears identity and clears
  the flag. A switch that is not pending waits for the next window 12.

A window's 64 coefficient reads span cycles 128+L to 191+L and end at cycle L-65 of the next
frame, well before the next latch at cycle 128. One register therefore holds both the
active bank and the setting of the window in flight, and a window never mixes banks.

Assertions
~~~~~~~~~~

============================= ==================================================================
assertion                     checks
============================= ==================================================================
``slot_a_on_schedule``        a captured slot A output arrives at cycle L+1+r
``slot_c_on_schedule``        a captured slot C output arrives at cycle 129+L+r
``one_write_per_cycle``       slot A and the butterfly never write the bin RAM together
``window_setting_stable``     no bank switch during a window's coefficient reads
``engine_waits_for_switch``   no coefficient write while a switch is pending
============================= ==================================================================

The reads follow ``frame_cycle`` while the writes follow the tags, so the two schedule
assertions tie them together, and the margins above then hold. The unit testbench binds a
checker to the bin RAM port that tracks every field of every word and fails if a field is
overwritten before it is read, or read twice.

Ports
~~~~~

=================== ===== ====== ======================================================================
port                dir   width  meaning
=================== ===== ====== ======================================================================
clk                 in    1      core clock, free running
core_rst            in    1      synchronized core reset, active high
scan_en             in    1      test enable of the clock gate
adv                 in    1      frame-time advance
frame_cycle         in    8      cycle of the current frame
frame_window        in    4      window index mod 16 of the current frame
fft_out_data        in    28     FFT output, {Q, I}
fft_out_index       in    6      natural bin of a forward output
fft_out_tag         in    8      block tag: pass, window, pilot write, valid
bin_sample          out   28     X' (cycles 64-127) or Y' (192-255) of window n-1, from a flop
pilot_write_en      out   1      pilot RAM write, qualified by ``adv``
pilot_write_addr    out   7      ``{window != 0, bin}``
pilot_write_data    out   64     the sample in bits 27:0 and again in 55:28
pilot_write_mask    out   64     bits 27:0 for slot A, bits 55:28 for slot C
coef_write_en       in    1      engine write, wall time
coef_write_bin      in    6      bin of the word
coef_write_data     in    128    W11 I in bits 15:0 up to W22 Q in bits 127:112
eng_done            in    1      wall-time pulse at the end of an update
=================== ===== ====== ======================================================================

The module has one parameter, ``FftLatency``, which defaults to the package constant. The
testbench uses it to cover the range of the transform's latency.

Reset clears only control state: the capture flags, the read and result valid flags, the
pending flag, the active bank and the identity flag. The delay line, the multiplier stages
and the coefficient register are left alone.

Verification and size
~~~~~~~~~~~~~~~~~~~~~

``tb/unit/bfly/run.sh`` generates vectors with the model (``leq.bfly.apply``) and runs a
Verilator bench at L of 84, 70 and 90, in about ten seconds each. Other latencies can be
given as arguments. The stream carries tagged
blocks of all four passes in the exact timing, stalls of ``adv`` between frames and
sometimes inside them, and engine writes spread over wall-time cycles. A run covers two
segments of 40 and 20 frames, each starting with a core reset. It contains windows with
identity, switches at window 12 in two periods, a refused pilot period, full-scale
coefficients that saturate, and a reset after the banks already hold coefficients. Every
slot B and D sample and every pilot write is compared bit for bit (7,424 samples and 1,024
pilot writes).

``tb/unit/bfly/synth.sh`` maps the unit with yosys and the ASAP7 slow-corner libraries,
with the macros as black boxes, and runs buffering and timing repair in OpenROAD without
placement:

===================================== ===================
result                                value
===================================== ===================
cells                                 16,837
flops                                 1,624
worst setup slack at 909 ps           +147 ps
===================================== ===================

Each of the four multiplier instances takes about 3,700 cells, 172 of them flops. The delay
line holds 616 of the remaining flops. The count is about 1,300 cells above the 15,500 planned for the unit. The worst path runs
from the Booth digits through the row selection and the five carry-save levels. With the
default ABC script of yosys instead of the flow's speed script, the same RTL maps to 15,045
cells.
