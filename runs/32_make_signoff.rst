.. ===========================================================================
.. 32_make_signoff.rst : make signoff and the release bars for release 1.0
.. ===========================================================================

================================
Run 32: Release sign-off
================================

``make signoff`` ran as one command in a clean checkout of commit 006d9ac,
with an empty build folder and nothing else on the machine until its top
run had started. It built both levels from synthesis to GDS, ran the
sign-off command (version 1.6d) whole on the partition and then on the top,
both with ``--record``, and the own checks, in 2:12:23 (7,943 s, 12.5 GB at
most in one process). The phases of the target overlapped as the following
table states.

================================================  ==========  ==========
Step                                              Start       End
================================================  ==========  ==========
Partition, synthesis to GDS and timing views      05:21:54    05:31:36
Top, synthesis to GDS                             05:31:36    05:51:20
Partition sign-off run, beside the top's build    05:31:36    05:56:28
Partition strict antenna deck, one thread         05:31:36    05:54:46
Top sign-off run                                  05:56:28    06:48:28
Top strict antenna deck, one thread               05:56:28    06:52:03
Other own checks                                  06:52:03    07:34:17
================================================  ==========  ==========

The layouts came out identical to those of runs 23, 28, 30 and 31, and so
did every figure of both sign-off runs (runs/signoff.csv is unchanged by
their ``--record``). The verdicts were::

    SIGNOFF PASS obmc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN obmc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The top's open checks are on the pending list: the mutants at 25 of 30
caught, with 2 more proved equivalent (bar 26), and the goals of 292 cycles
a block and 13.832 mm2. The main figures of both runs are listed in the
following table.

==============================  =======================  =======================
Figure                          Partition                Top
==============================  =======================  =======================
Verdict                         PASS, 29 passed          OPEN, 28 passed
Setup, slow corner              +0.157 ns                +0.272 ns
Hold, fast corner               +0.100 ns                +0.075 ns
Clock latency, skew (own)       1.627 ns, 0.326 ns       2.980 ns, 0.211 ns
Router DRC, kit DRC             0, 0                     0, 0
LVS                             10 of 10                 11 of 11
Static IR drop                  0.102%                   0.085%
Power                           81.7 mW                  370.0 mW
Cells (synthesis), registers    47,715, 13,753           57,369, 17,790
Block cycles, latency           237, 18                  292 (305 narrow), -
Coverage, lines and branches    100.0%, 99.63%           99.77%, 99.49%
Mutants, all and control        29 of 30, 18 of 20       25 of 30, 15 of 20
==============================  =======================  =======================

The top's power is that of the sustained workload at the 1080p width
(``case=wide,test=workload``), counted from 230.2 to 457.5 us over block
rows 2 and 3, with each partition at the 81.7 mW of its own run.

The own checks gave the figures of the following table. The target ended
with status 2, because the rule reports and the partition's open bench
case fail on their listed items, as they must.

==============================  ==========================================
Own check                       Result
==============================  ==========================================
Floorplan checks                pass; utilization 61.8% and 59.2% at
                                placement; outlines open (listed)
Partition clock report          insertion 1.702 ns, skew 0.457 ns
Flat timing (func)              setup +0.156 ns, hold +0.072 ns
Flat timing (shift)             setup +0.672 ns, hold +0.072 ns
Flat insertion, skew            3.309 ns, 0.621 ns (limits 5.1, 0.7)
Rule reports                    clock layers 59 and 411 (listed); padding
                                and reserved tracks 0
Density, both levels            pass
Strict antenna deck             no gate over 200 on either level
Equivalence, both levels        RTL to synthesized to routed, proved
Reset X simulation              8 and 5 control outputs known
Scan flush                      2 chains and 10 chains, 0 mismatches
Partition open bench case       26 cycles against 18 (listed)
Bad inputs of every script      each fails as it must
==============================  ==========================================

Release bars
============

``make release`` then ran ``signoff run --release`` on the partition and
then on the top in the same checkout and build, from 07:41:50 to 08:50:48.

The partition passed in 18 min, its record check comparing 17 figures
with runs/signoff.csv. The top failed in 51 min on exactly the two checks
that stand open in its sign-off run, since the release bars accept no
listed item. Its record check compared 20 figures, and every other check
passed. The last lines of the two runs were::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS obmc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 2097 s
    FAIL  goals        0 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL obmc (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

The top's mutants failed at 25 of 30 caught with 2 more proved equivalent
(bar 26), and its goals at 292 cycles a block and 13.832 mm2. Under the
release bars the command skipped the kit's extra DRC rules at both levels,
as it does for any release of over 10,000 cells, and its RTL check of the
partition rests 54 of 42,741 compare points on 20,000 random cycles.

Hand-off
========

``make integration-tables`` then built the hand-off views from the same
build, checked them against the sums in the sign-off reports, and wrote
the generated tables of the integration notes::

    PASS  26 views, 22 read back, 0 failures

The four views not read back are the constraint files, which the sign-off
runs read. ``make pictures`` drew the layout pictures of the README from
this build.
