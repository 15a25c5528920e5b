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
Not checked: sign-off timing on the ECO database. An OpenROAD session of
our own reading the DEF and SPEF with the project's constraints read
-1.22 ns on both databases alike; the difference from the router's own
report was not followed up, so the routed slack rests on the router's
extraction and timing setup until a sign-off slack run.
