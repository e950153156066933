r03: logic mapped for 760 ps
============================

ABC's delay target moved from 909 to 760 ps, so that each stage leaves room for the
register overhead. Nothing else changed from r02.

==================  =========  ==========
                    r02        r03
==================  =========  ==========
WNS before repair   -262.0 ps  -215.7 ps
WNS after repair    -91.7 ps   -53.5 ps
TNS after repair    -26.5 ns   -4.9 ns
violating ends      705        295
cells placed        79,435     77,872
utilization         57.2%      56.8%
SLVT share          8.1%       9.5%
==================  =========  ==========

The worst paths after repair, by start and end:

====================================  ======  =========
group                                 paths   worst ps
====================================  ======  =========
u_eng.u_recip -> u_eng.u_recip        5       -53.5
u_fft.u_stage2 -> u_fft.u_twiddle1    35      -43.9
u_eng.u_cmul -> u_eng.u_cmul          70      -35.0
u_bfly Booth digits -> products       24      -33.0
====================================  ======  =========

The worst path ran from the reciprocal's seed register through a full product and its
carry-propagate add in one stage, about 30 levels::

    u_eng.u_recip.seed3[4] -> u_eng.u_recip.product4[19]   slack -53.54 (VIOLATED)

The reciprocal's two Newton products were then reduced to carry/save pairs, finished in
the following stage's existing addition, with unchanged latency and coefficients (r04).
