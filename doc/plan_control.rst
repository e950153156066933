Control and register ring
-------------------------

Control (``leq_ctl``) owns the core reset, the input ring and its writer, the frame
sequencer and the frame-time starts of the other units, and the core side of the two ring
crossings. The register ring (``leq_ring``) is the whole ``ring_clk`` domain. Together they
come to about 1,830 cells and 445 flops in a first yosys mapping onto the ASAP7 library
(1,080 in control, 740 in the ring), plus the two fakeregfile_64x64 macros of the input ring.

========================  ==================================================================
file                      contents
========================  ==================================================================
``leq_ctl.sv``            core reset synchronizer, input-ring macros, unit wiring
``leq_ctl_writer.sv``     input registers, alignment, pair numbering, overrun rule, ring
                          write port
``leq_ctl_seq.sv``        frame sequencer, ring read port, sample format
``leq_ctl_frame.sv``      block tags, pilot acceptance, engine and demap starts, symbol masks
``leq_ctl_cross.sv``      configuration capture, core ready, status snapshots
``leq_ring.sv``           ring reset synchronizer, shift register, configuration register,
                          ring side of both crossings
========================  ==================================================================

Cycle conventions
~~~~~~~~~~~~~~~~~

We number a cycle by the clk edge that ends it. A pair is in cycle e when ``smp_valid`` is
high before edge e. The input registers take it at edge e, and it is written into the ring
at edge e+1, its write edge. A frame-time cycle with frame cycle k is the cycle ending at
the edge where frame-time flops see that k. The model uses the same numbering, so the rules
below are exact.

Alignment and the writer
~~~~~~~~~~~~~~~~~~~~~~~~

The sample pins feed only the input registers, 42 flops on the free clock at the west edge
with the pins. The valid flop is cleared by ``core_rst``, so nothing is written in the
cycle after the reset ends, and the fourth edge after ``rst_n`` rises is the first to take
a pair. The data and marker flops have no reset.

The writer runs on its own gated clock, enabled by the registered valid or ``core_rst``.
After a core reset it counts nothing until it has seen a pair with the marker low, and the
next pair with the marker high becomes pair 0 and sets ``aligned``. From then on every pair
counts, written or dropped.

* Pair p goes to ring word p mod 128, bits 0 to 39 from ``smp_data`` and bit 40 from
  ``smp_pilot``. Bit 6 of the word address selects the macro.
* The pair count is kept modulo 1024. All comparisons with the frame number are made in
  that width as signed differences.
* The ring write port is driven from the input registers and the writer's state, so no
  path runs from a pin to the macros. The input path is the pin delay (0.41 ns) into a
  flop.

Overrun rule
~~~~~~~~~~~~

The oldest pair still needed is 32n+16 while frame n is in frame cycles 0 to 191, and
32(n+1)+16 from frame cycle 192 on, through any wait that follows. Before frame 0 it is
pair 16. The frame cycle that counts is the one ending at the pair's write edge. A pair at
least 128 ahead of the oldest needed pair is dropped, the word keeps its contents, and the
sticky ``overrun`` bit is set.

With a schedule that started on time, pair 32n+144 may arrive up to 520 - 3 - 192 = 325
cycles before its ideal time without a drop. A frame hold moves the whole schedule later,
and the margin counts from the schedule as held, so a pair may arrive up to 325 cycles (40.6
pairs) ahead of it. The specification's *Input ring* rounds this down to 40 pairs.
Releasing the window at frame cycle 128 would be safe, because slot C rereads one word per
cycle and at most one pair arrives per cycle. It would raise the margin to 389 cycles (48.6
pairs). The RTL follows the rule as written, and so does the model.

An overrun does not clear itself. The dropped pairs still count, so the input stays early by
the same amount, and about that many pairs per frame keep being dropped until the input
falls back. A lead that grows to 512 pairs wraps the modulo-1024 count, so beyond 383 pairs
past the first drop the ring behaves as though it were empty. Either way a core reset is
needed after an overrun.

Frame sequencer
~~~~~~~~~~~~~~~

The sequencer has two states, running a frame (``adv`` high, frame cycle 0 to 255) and
waiting (``adv`` low). It waits with the frame cycle at 255 and the frame number at the last
frame started, or at -1 before frame 0, so both states use one counter.

* Frame n+1 needs pair 32(n+1)+79. If that pair is in cycle e, it is written at edge e+1,
  and the frame's cycle 0 ends at edge e+4 at the earliest. When the pair was in time,
  frame n+1 follows frame n directly.
* The readiness of the next window is registered. This gives the three edges from the write
  to the frame start and keeps the comparison off the read-address path.
* A wait that follows a frame sets the sticky ``underrun`` bit. The wait before frame 0 does
  not.
* At the exact input rate, frame n+1 is ready in frame n's last cycle with no cycle to spare,
  so no frame waits.

``frame_window`` is the frame number modulo 16. Frame 0 is window 0, which is pilot window a
of the first period.

Ring reader
~~~~~~~~~~~

A ring read is issued at the edge that starts the frame-time cycle that uses it, so the read
enable is the next cycle's ``adv`` together with the next cycle's slot (A or C). The word then
sits on the macro output for the whole cycle, and a wait can never fall between read and
use. In frame cycle s of slot A (C) the word of pair 32n+16+s is selected from the macro read
last, and its X (Y) values are sign-extended and shifted left by 3 into ``ring_sample``. This
path is the macro's 220 ps read, two 2:1 multiplexers and the wire to the FFT input register.

Tags, pilot acceptance and starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame-time registers of control run on a second gated clock enabled by ``adv`` or
``core_rst``. ``fft_tag``, ``eng_start`` and ``dmp_start`` are decoded from registers, apart
from ``fft_tag[6]`` in the first cycle of window a. The tag holds for the whole block.

============  ====================================================================
tag bits      value
============  ====================================================================
1:0           frame cycle bits 7:6 (0 A, 1 B, 2 C, 3 D)
5:2           n for A and C, n-1 mod 16 for B and D
6             A or C of window index 0 or 2 while the pair is accepted
7             0 for B and D of frame 0, else 1
============  ====================================================================

The pair is decided in frame cycle 0 of each window with index 0, from the marker of the
word just read (pair 32n+16) and ``eng_pass1_busy`` in that cycle. Tag bit 6 of that first
block uses the decision directly, and the other blocks use the stored result.

* Marker set and engine not busy: accepted. ``eng_start`` is high in frame cycle 32 of the
  frame with window index 3.
* Marker clear: refused, ``pairs_missed`` counts.
* Marker set and pass 1 busy: refused and not counted. The schedule never gets here
  (*Lichen-EQ specification*, *Pilot pair acceptance*).

``dmp_start`` is high in frame cycle 80 of every frame. ``dmp_window`` and ``dmp_mask`` are
loaded at the end of frame cycle 79 and hold until the next load, which covers the 16
symbols of the window. Bit j of the mask is the marker of pair 32m+32+2j of window m = n-2.
We take the markers while slot C rereads window m (frame cycles 144 to 174, even). Slot A
reads the same words, and no write can reach them before slot C ends. Taking them late lets
three 16-bit registers carry two windows in flight. The registers reset to all ones, so the
demap sends nothing for windows -2 and -1 of frames 0 and 1.

Status
~~~~~~

``updates_done`` counts ``eng_done`` pulses, ``update_cycles`` is ``eng_cycles`` as the
engine holds it, and ``num_regs`` is the constant ``NumRegs``. The other fields come from the
writer, the sequencer and the frame registers, except bits 26:19, which are reserved and
tied to zero outside the snapshot register. A free-running 8-bit counter, cleared by the
core reset, takes a snapshot in the first cycle after the reset and every 256 cycles after
that, whether or not anything changed. The engine loads ``eng_cycles`` at the edge that
raises ``eng_done``, a cycle before the count follows, so the snapshot takes
``updates_done`` plus ``eng_done``. A snapshot in the ``eng_done`` cycle then holds the update
and its length together.

Crossings
~~~~~~~~~

Both directions use a held bus and a toggle. Every synchronizer input is driven by exactly
one flop of the other domain, and a held bus is captured only in a cycle chosen by its
synchronized toggle. Each bus and each first synchronizer stage needs a maximum delay of
1.8 ns in the constraints.

============= =========================== =================================== ========================================
signal        source flop                 synchronizer                        receiver
============= =========================== =================================== ========================================
cfg_toggle    ``leq_ring`` (ring_clk)     ``u_cfg_sync`` in ``leq_ctl_cross`` edge loads ``cfg`` from ``cfg_bus``
cfg_bus       ``leq_ring``, 75 flops      none (held)                         ``cfg`` register
core_ready    ``leq_ctl_cross`` (clk)     ``u_ready_sync`` in ``leq_ring``    rise sends the configuration
status_toggle ``leq_ctl_cross`` (clk)     ``u_status_sync`` in ``leq_ring``   edge loads the ring's status copy
status_bus    ``leq_ctl_cross``, 40 flops none (held)                         ring status copy (``num_regs`` constant)
============= =========================== =================================== ========================================

The ring sends the configuration by loading ``cfg_bus`` and flipping ``cfg_toggle`` at the
same edge. It sends after a ``ring_update``, at the first edge after its own reset, and when
the synchronized ``core_ready`` rises, and at no other edge, so each of these makes exactly
one transfer. A configuration reaches ``cfg`` at the third clk edge after the send, and is in
use from the cycle after.

Each receiver's edge register loads from its synchronizer in every cycle, reset or not, and
captures only outside its own reset. An edge that arrives during the receiver's reset is
therefore absorbed, and no edge appears when the reset ends. The senders' toggles are reset
to 0 and their held buses are not reset. A reset that finds a toggle at 1 makes one edge,
which resends the unchanged bus, so the receiver gets again the value it already holds.

* A ring reset clears ``sr`` to the defaults and the ring's status copy to zero. The
  configuration register keeps its value through the reset and takes the defaults from ``sr``
  at the first edge after it, when it sends them. The core therefore keeps its configuration
  during a ring reset and gets the defaults when the reset ends, as the interface notes
  require. ``ring_sdo`` is bit 0 of the defaults during the reset.
* A core reset sets ``cfg`` to the defaults and drops ``core_ready``. When the reset ends
  ``core_ready`` rises, and the ring resends its configuration about three ring periods
  later. The status copy in the ring holds its last snapshot until the first one after the
  reset.
* With both resets together, each side starts from its defaults, and the ring's
  end-of-reset send and its ready send bring the defaults to the core.

Reset lengths
~~~~~~~~~~~~~

Each synchronizer asserts its reset at the third edge after the pin falls and releases it
at the third edge after the pin rises. The reset therefore holds inside for as many edges as
the pin was low, and operations at the first three edges after release are ignored.

========== ========== =================================================================
reset      minimum    what sets it
========== ========== =================================================================
rst_n      44 clk     One edge with ``core_rst`` high resets every flop, gated ones too,
                      because the reset enables both clock gates. ``core_ready`` must stay
                      low across two ring_clk edges, so that one of them samples it
                      cleanly and the ring sees it fall and rise. That takes 20 ns, and
                      40 ns (44 clk) leaves a margin of two ring periods.
ring_rst_n 4 ring_clk One edge with the ring reset high clears the ring domain. A toggle
                      cleared by the reset stays low until the first edge after it, at
                      least 40 ns, against the two clk cycles that the core's synchronizer
                      needs to see it.
========== ========== =================================================================

Ports of leq_ctl
~~~~~~~~~~~~~~~~

================= ===== ====== ==========================================================
port              dir   width  meaning
================= ===== ====== ==========================================================
clk               in    1      core clock
rst_n             in    1      core reset pin, active low
scan_en           in    1      test enable of both clock gates
smp_valid         in    1      sample pair valid
smp_data          in    40     sample pair
smp_pilot         in    1      pilot marker of the pair
core_rst          out   1      synchronized core reset, active high
adv               out   1      frame-time advance
frame_cycle       out   8      cycle of the current frame
frame_window      out   4      window index mod 16 of the current frame
ring_sample       out   28     FFT input sample in slots A and C
fft_tag           out   8      tag of the block entering the FFT
eng_start         out   1      frame-time pulse: the accepted pair is in the pilot RAM
eng_chain         out   1      with eng_start: window a of the previous period was accepted
eng_pass1_busy    in    1      pass 1 of an update reads the pilot RAM
eng_done          in    1      wall-time pulse: an update is complete
eng_cycles        in    13     length of the last update
dmp_start         out   1      frame-time pulse in frame cycle 80
dmp_window        out   4      window the demap starts
dmp_mask          out   16     symbols not sent
dmp_switch        out   1      with dmp_start: a new bank is active from this window
cfg               out   75     the core's configuration (``cfg_t``)
cfg_bus           in    75     held configuration from the ring
cfg_toggle        in    1      configuration toggle from the ring
core_ready        out   1      registered inverse of ``core_rst``
status_bus        out   45     held status snapshot (``status_t``)
status_toggle     out   1      status toggle
================= ===== ====== ==========================================================

Ports of leq_ring
~~~~~~~~~~~~~~~~~

================= ===== ====== ==========================================================
port              dir   width  meaning
================= ===== ====== ==========================================================
ring_clk          in    1      ring clock
ring_rst_n        in    1      ring reset pin, active low
ring_sdi          in    1      serial data into ``sr[74]``
ring_sdo          out   1      ``sr[0]``
ring_shift        in    1      shift ``sr`` towards bit 0
ring_update       in    1      load the configuration register from ``sr`` and send it
ring_capture      in    1      load ``sr[44:0]`` from the status copy
core_ready        in    1      core out of reset, from the clk domain
cfg_bus           out   75     configuration register, held between sends
cfg_toggle        out   1      flips at each send
status_bus        in    45     held status snapshot from the core
status_toggle     in    1      status toggle from the core
================= ===== ====== ==========================================================

Unit bench
~~~~~~~~~~

The bench in ``tb/unit/ctl`` runs ``leq_ctl`` and ``leq_ring`` with a stand-in engine against
a reference model of the rules above. The model keeps pair and frame numbers unbounded.
In every cycle it checks ``adv``, the frame counters, ``ring_sample``, the tags and the start
pulses, and it checks ``dmp_window`` and ``dmp_mask`` at each demap start. Status is read
through the ring once it has been steady for two snapshot intervals. The scenarios run in
about a second in total, after a 5 s Verilator build.

=========== ===========================================================================
scenario    content
=========== ===========================================================================
nominal     exact rate, no wait and no drop, a configuration write, status in the stream
jitter      arrival within 20 pairs of the ideal, waits without drops, stray markers
stall       a burst up to 62 pairs early that overruns and recovers, a stall, a long burst
pilots      one period without markers (missed) and one refused for a busy engine
resets      core reset with the sample gate closed, a core reset swept over a ring
            update, ring resets after one to four writes, both resets together
snapshot    an update that ends in a snapshot cycle, read through the ring before the
            next snapshot
=========== ===========================================================================

The run script repeats the scenarios with four-state values under Icarus when Icarus can
read ``leq_pkg.sv``. Icarus 13 does not accept the named assignment pattern of
``CfgDefault``, and the four-state pass was run once with a positional copy of the package.
