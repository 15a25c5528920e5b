.. ===========================================================================
.. 09_partition_eco.rst : ECO round on the routed partition
.. ===========================================================================

====================================
Run 09: Routed partition ECO
====================================

The routed partition of run 08 missed setup by 0.167 ns (TNS -2.233 ns) at
the scheduler's range unit (``u_sched.g_range[*].u_unit.half_word_high``),
where the column arithmetic and the clamp share a cycle, and by up to
0.079 ns at recovery checks from ``scan_mode`` into reset pins. One scripted
ECO round on the routed database (``make part-eco``) repaired setup on the
extracted wires with unchanged cells locked, removed the wires of the 172
touched nets, and routed them again.

The figures are listed in the following table.

==========================  ===================  ===================
Figure                      Run 08 (9_route)     Run 09 (10_eco)
==========================  ===================  ===================
Setup WNS / TNS (slow)      -0.167 / -2.233 ns   +0.053 / 0.000 ns
Recovery, scan_mode paths   -0.079 ns            +0.073 ns
Hold WNS (fast)             +0.096 ns            +0.096 ns
Router DRC                  0                    0
Cells resized / added       -                    73 / 0
Insertion delay / skew      2.072 / 0.669 ns     2.073 / 0.669 ns
Rule report                 0 / 0 / 58           0 / 0 / 58
Stage run time              83 s (detail)        24 s
==========================  ===================  ===================

A second run wrote the same DEF byte for byte, and a check-only route of
the filled database found no violation. The margin is thin (+0.053 ns).
The sign-off command's slack check then ran on the ECO database
(``signoff run signoff/obmc_part.toml --only slack``, 194 s). It passed 38
of its 39 items: hold in both modes at every corner (worst +0.051 ns) and
setup in shift mode. Setup in func mode at the slow corner misses by
0.114 ns at 36 of 27,844 endpoints (1.849 ns in all), from
``u_sched.state`` to the range unit's ``luma_x``. The router's own timing
read +0.053 ns on the same database, so the ECO round repaired against a
milder timing than sign-off's. An OpenROAD session of our own read -1.22 ns
on both databases; that setup was not reconciled either. The next round
should repair against sign-off's parasitics, as the sign-off notes advise.
