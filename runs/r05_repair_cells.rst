r05: slow cells kept out of repair
==================================

Global and detailed placement now set the hold buffers (HB*), the weak xp cells and the
flops without scan twins as dont_use. Nothing else changed from r04.

==================  =========  ==========
                    r04        r05
==================  =========  ==========
WNS before repair   -195.7 ps  -170.7 ps
WNS after repair    -55.7 ps   -55.2 ps
TNS after repair    -4.3 ns    -3.1 ns
violating ends      295        249
utilization         56.8%      56.9%
SLVT share          9.7%       9.6%
==================  =========  ==========

The repair log ended::

    final | 3 | 3394 | 10 | 4 | 26 | +0.0% | -50.908 | -2719.7 | -2564.5 | 249 | u_eng.u_cmul.low[96]

and legalization took the worst slack to -55.2 ps. The worst paths stay in the engine's
complex multiplier: the first stage's partial products, whose operand registers fan out to
every slice, and the rounding increment of its last stage. Both need RTL work, which is
the next step. The aim before the clock tree is -45 ps, so placement setup stays open in
``signoff/pending``. The floorplan check passed all eleven items on this database, and the
layout picture ``placement.png`` is made from it by ``make picture``.
