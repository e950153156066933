r10: threshold-swap ECO on the routed database
==============================================

Run r09 missed setup by 8.6 ps at five endpoints of the butterfly after routing. A first
ECO in the usual form (repair_timing with resizing, legalization, incremental global and
detailed routing) repaired setup to +5.5 ps on the extracted wires with 63 resized cells,
but the incremental detailed route then broke the connections of hundreds of nets it had
not touched::

    Error: _000968_ 3 pin not visited #guides = 56
    Error: checkConnectivity break, net smp_data[12]

The same command with only its threshold-swap move stopped with a segmentation fault. The
ECO stage (``flow/eco.tcl``) therefore swaps thresholds itself. Every cell on a path within
5 ps of failing setup moves to SLVT (231 cells in one round). Any swapped cell on a path
within 3 ps of a hold miss goes back to its own flavour (3 cells), because the first try
without that step left three endpoints 6.9 ps short of hold at FF. The flavours share every
footprint and pin, so the routing stands.

The first sign-off run after the ECO found five M2 wires of the database missing from the
GDS (LVS, item gds/wires). The ECO session had extracted parasitics itself, which drops the
router's patches from the database that it then wrote. Extraction now runs in a session of
its own (``flow/eco_extract.tcl``).

==================  =========  =========
figure              r09        r10
==================  =========  =========
setup SS (flow)     -8.6 ps    +6.4 ps
hold FF (flow)      +1.4 ps    +1.4 ps
SLVT cells          9,320      9,548
==================  =========  =========

The whole sign-off run on the result (``signoff run --record``) passed 25 checks. Setup at
SS is met with 6.4 ps to spare, and the figures went into ``runs/signoff.csv``. What still
misses is what ``signoff/pending`` lists: one scan input 16.4 ps short of hold in shift at
SS, the static drop of 5.3% and 6.6% at the two FFT register files, and the RTL comparison
of merged registers. The run's other figures (power 114.5 mW, wire 363,100 um, 83,687
cells) are within 0.1% of run r09. The own scripts, run on the database before the
extraction fix (the same cells), gave the same results as in r09 apart from SLVT at 11.4%.
