r06: engine multiplier fanout and rounding
==========================================

Two changes to the engine's complex multiplier (``leq_eng_cmul``), both on the paths that
r05 left as the worst:

* each first factor is registered three times, one copy for each of its 6-bit partial
  products, and synthesis keeps the flops of registers marked keep apart;
* the rounding bit stays below the quotient after the shift, and the last stage adds it to
  the low 18 bits only. The range test reads the quotient. A SAT miter in Yosys showed the
  new narrowing equal to the old one for every shifted value that a 38-bit total can give,
  and failed on a copy with one bit of the range test dropped.

The bench passed all ten cases unchanged. Synthesis has 144 more flops and 74 fewer engine
cells.

==================  =========  ==========
                    r05        r06
==================  =========  ==========
WNS before repair   -170.7 ps  -138.8 ps
WNS after repair    -55.2 ps   -22.1 ps
TNS after repair    -3.1 ns    -0.9 ns
violating ends      249        99
utilization         56.9%      57.2%
SLVT share          9.6%       8.5%
==================  =========  ==========

The repair log ended::

    final | 1 | 1947 | 3 | 1 | 8 | +0.0% | -21.486 | -574.2 | -618.2 | 99 | u_eng.u_cmul.low\[23\]$_DFF_P_/D

The worst path now runs through one 18 x 6 Booth product from a second-factor register
(``u_eng.u_cmul.y[3][3]`` to ``low[23]``, 24 cells). Placed setup is inside the -45 ps aim.
Utilization here counts standard cells and macros over the core less the keep-out.
