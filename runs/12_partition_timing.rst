.. ===========================================================================
.. 12_partition_timing.rst : partition setup closed at sign-off
.. ===========================================================================

====================================
Run 12: Partition setup at sign-off
====================================

Run 09 left the routed partition 0.114 ns short of setup in the sign-off
command's slack check, although its ECO round had read +0.053 ns on the
router's own extraction. Two changes followed.

The ECO round now reads the sign-off extraction of the routed stage
(``signoff run --only parasitics -D stage=9_route``, one SPEF a corner, 350
s) and repairs against it. On the netlist of run 08 it closed to +0.099 ns
on the router's timing. After the chroma fix of run 13 the same round
could not repair the range unit (``RSZ-0062``): the path ran from
``u_sched.state`` through the plane select, which fans out to both
references' units, into the six-sample word sum (683 h + 11, six shifted
terms) and the clamps, and the round ended at -0.184 ns.

The window unit now sums both planes' positions side by side and selects
the plane's result afterwards, so the late select no longer precedes the
sum. The partition grew by 1,186 cells, and its outline by one 9.60 um
width step.

The figures are listed in the following table. Slack is the router's
timing on its own extraction unless the row says otherwise.

===============================  ===================  ===================
Figure                           Sum after select     Sum before select
===============================  ===================  ===================
Cells / registers                46,533 / 13,704 [1]  47,719 / 13,753
Outline                          1,737.60 x 1,481.76  1,756.80 x 1,481.76
Setup WNS, clock tree            +0.150 ns            +0.362 ns
Setup WNS, global route          -0.472 ns            -2.105 ns
Setup WNS, detailed route        -0.191 ns            +0.014 ns
Setup WNS after ECO              -0.184 ns            +0.149 ns
Hold WNS after ECO               +0.053 ns            +0.096 ns
Sign-off slack, 40 items         -                    all met (run 14)
===============================  ===================  ===================

[1] Run 08's count, before the chroma fix, which changed few cells.

The global-route estimate after its repair reads far worse on the new
netlist (-2.105 ns) and still ends better once extracted. The estimate of
that stage is not a guide to the routed slack here. The partition bench
and the mutant run passed on the changed unit (run 13).
