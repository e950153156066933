r02: engine pipelined, register file at 12 entries
==================================================

The engine's complex multiplier now sums three partial products in carry-save form, its
adder, reciprocal and phasor have more stages, and the register file registers one-hot read
selects and the bypass compare a cycle ahead. Alone, the engine met timing after repair
(-206 ps before). The full block ran to detailed placement with setup repair.

==================  =========  ==========
                    r01        r02
==================  =========  ==========
WNS before repair   -624.9 ps  -262.0 ps
WNS after repair    n/a        -91.7 ps
TNS after repair    n/a        -26.5 ns
violating ends      n/a        705
==================  =========  ==========

The repair log ended::

    final |  4 | 4360 | 60 | 7 | 44 | +0.1% | -86.870 | -26301.5 | -25104.1 | 705 | u_bfly.u_y_real.partial[1][14]

Nearly every stage needed repair. Synthesis had mapped the logic for the whole 909 ps
period, while clock-to-output, setup and the 27 ps uncertainty take about 130 ps of it.
The run took 38 minutes, most of it in repair.
