r04: reciprocal products in carry-save form
===========================================

The reciprocal's two Newton products now register a carry/save pair and finish their add
in the following stage's existing addition, with latency and coefficients unchanged.

==================  =========  ==========
                    r03        r04
==================  =========  ==========
WNS after repair    -53.5 ps   -55.7 ps
TNS after repair    -4.9 ns    -4.3 ns
worst path          recip      cmul
==================  =========  ==========

The reciprocal left the list of worst paths, and the total fell, but the worst path moved
to the complex multiplier's first stage::

    u_eng.u_cmul.x[0][7] -> u_eng.u_cmul.high[92]   slack -55.7 (VIOLATED)

Of that path, 138 ps were one cloned HB4xp67_ASAP7_75t_R, a hold buffer, which repair had
chosen to split the operand register's fanout. The hold buffers and the weak xp cells were
then kept out of placement repair (r05).
