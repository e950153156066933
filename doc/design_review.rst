Lichen-EQ design review
=======================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it. A second set of cases came later from a reading of the plan.
Each finding below has its fix and the test or run that covers it. The bench runs are
named by their ``+test`` argument (see *Lichen-EQ verification*); the coverage status
column says what has been run so far.

First review
------------

===== ======== ================================================ ========================================== ======================================= ===============
id    severity failing case                                     fix                                        test or run                             status
===== ======== ================================================ ========================================== ======================================= ===============
R1    serious  Keeping the newest 32 inverse positions wraps   Keep positions 16 to 47, symbols at the    ``workload`` (multipath channel with    see below
               the non-causal taps of W into the symbols       even positions, the pair map moved by 16   taps at negative delay, bit-exact);
               (-14 dB at position 62)                                                                    model symbol error in the test plan
R2    serious  A bank switch or a demap parameter change at a  Bank select and identity latched at slot C  ``workload`` (switch at window 12),     see below
               frame start splits a window (11 identity bins)  entry; demap parameters at the demap's     ``apsk16_config`` (change across
                                                               window start; model follows the same rule  windows); assertion in the butterfly
R3    serious  One pilot RAM and a 4,096-cycle update drop      Two-pass update; pairs accepted or         ``workload`` FIGURE update_cycles;      see below
               every second pair at NREG 12 to 15              dropped whole                              status pairs_dropped stays 0
R4    serious  Flops behind closed clock gates miss the         A synchronized reset forces every gate     ``core_reset``, ``resets_min``;         see below
               synchronous reset                               enable of its domain on                    gate-level runs from random starts
R5    serious  A toggle crossing carries no state across a     Resend on reset end and on core-ready;     ``ring_reset``, ``resets_min``          see below
               reset                                           capture only on synchronized edges;
                                                               edge register loaded during reset
R6    serious  Frame 0 inverts unwritten bin RAM; the first    Frame 0 after the window is complete;      ``core_reset``, ``align``; gate-level   see below
               update smooths into power-up contents           window -1 sends nothing; first update      runs from random starts
                                                               unsmoothed
R7    serious  scan_en held at 1 leaves gated flops untimed    func holds scan_en at 0, shift leaves it   sign-off timing in mode shift; scan     open: needs the
               in shift                                        free with its input delay                  shift simulation of all chains          routed design
R8    serious  Saturating angle sums stop the phase loop       Angles wrap; saturation only on            ``workload`` (carrier offset wrapping   see below
                                                               magnitudes, frequency term and LLRs        the phase several times)
R9    minor    A configuration captured mid-update mixes s2    s2 and the smoothing step copied at the    ``apsk16_config`` (noise_load changed   see below
               over the bins                                   update start                               during an update)
R10   serious  The bin-per-cycle butterfly is near 15,500      Butterfly budgeted at 12,000 to 15,500;    first synthesis, cells by unit, in      see below
               cells; the block near 59,500                    NREG set from the first count              *Lichen-EQ runs*
R11   serious  The north band cannot hold the multipliers and  Narrow coefficient channel; multipliers    placement run, layout picture and the   see below
               the engine                                      south of it; engine south of its RAMs      floorplan check
R12   minor    The size ceiling was taken from 50,000 cells    None needed: the setting is 66,700         none
R13   minor    The input ring leaves 49 pairs of slack, not a   The oldest window is released when its     ``jitter``, ``overrun``                 see below
               window                                          slot C ends, which leaves a spread of 40
                                                               pairs between early and late arrival
===== ======== ================================================ ========================================== ======================================= ===============

Second review
-------------

===== ======== ================================================ ========================================== ======================================= ===============
id    severity failing case                                     fix                                        test or run                             status
===== ======== ================================================ ========================================== ======================================= ===============
S1    serious  Nothing aligns the transform windows with the    Discard pairs after a core reset until the ``align`` (resets at several offsets in  see below
               pilot blocks; a reset in mid-traffic misaligns  marker rises; window 0 starts 16 pairs     the pilot period), ``core_reset``
               them for good                                   later
S2    serious  Each new coefficient set steps the carrier       Rotate each column of the new H by minus   ``workload`` (carrier offset, update    see below
               phase under the phase loop                      its polarization's predicted loop phase    and bank switch, bit-exact)
S3    serious  Band-edge bins 16 and 48 both fold onto one      Engine writes bins 16 and 48 at half       ``workload``; model symbol error on a   see below
               symbol-rate bin (about -15 dB)                  value                                      shaped carrier in the test plan
S4    serious  A pause in the samples leaves the ring reading   Every frame waits for its window; sticky   ``underrun``                            see below
               old laps until a reset                          underrun bit
S5    serious  Status from core to ring can be lost for good    Status snapshot every 256 core cycles      ``ring_reset``, ``overrun``             see below
===== ======== ================================================ ========================================== ======================================= ===============
