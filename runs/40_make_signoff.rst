.. ===========================================================================
.. 40_make_signoff.rst : make signoff on the intake lookup and clock-layer fix
.. ===========================================================================

================================
Run 40: Sign-off of both levels
================================

``make signoff`` ran as one command in a clean checkout of commit 382e930,
with an empty build folder. The commit carries the intake lookup (run 38)
and the clock-layer fix (run 39). The target built both levels from
synthesis to GDS, ran the sign-off command (version 1.6d) whole on the
partition and then on the top, both with ``--record``, and the own checks,
in 3:55:29 (12.3 GB at most in one process). It ended with exit status 2,
whose only failure was the top's floorplan check. Clean checkouts ran
``.ci/run`` beside it, which lengthened the top's run: one from 16:45,
stopped after its top floorplan check failed on the utilization that this
run found too, and one from 17:40 on commit d3bfef5, which lists that miss
(run 42). The phases overlapped as the following table states.

================================================  ==========  ==========
Step                                              Start       End
================================================  ==========  ==========
Partition, synthesis to GDS and timing views      14:34:48    14:52:29
Partition sign-off run, beside the top's build    14:52       15:40:57
Partition strict antenna deck, one thread         14:52       15:29
Top, synthesis to GDS                             14:52:29    15:36:08
Top sign-off run                                  15:41       17:32:18
Top strict antenna deck, one thread               15:41       17:24
Own checks                                        17:32:18    18:30:15
================================================  ==========  ==========

The verdicts were::

    SIGNOFF PASS obmc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN obmc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The top's open checks are on the pending list: the mutants at 24 of 30
caught, with 2 more proved equivalent (bar 26), and the goals of 292
cycles a block and 13.863 mm2. The main figures of both runs are listed in
the following table, beside those of run 32 (release 1.0).

==============================  =====================  =====================  =====================  =====================
Figure                          Partition, run 32      Partition, run 40      Top, run 32            Top, run 40
==============================  =====================  =====================  =====================  =====================
Verdict                         PASS, 29 passed        PASS, 29 passed        OPEN, 28 passed        OPEN, 28 passed
Setup, slow corner              +0.157 ns              +0.059 ns              +0.272 ns              +0.063 ns
Hold, fast corner               +0.100 ns              +0.018 ns              +0.075 ns              +0.093 ns
Clock latency, skew (own)       1.627, 0.326 ns        1.733, 0.291 ns        2.980, 0.211 ns        2.986, 0.214 ns
Router DRC, kit DRC             0, 0                   0, 0                   0, 0                   0, 0
LVS                             10 of 10               10 of 10               11 of 11               11 of 11
Static IR drop                  0.102%                 0.098%                 0.085%                 0.072%
Power                           81.7 mW                81.5 mW                370.0 mW               368.5 mW
Cells (synthesis), registers    47,715, 13,753         46,812, 13,705         57,369, 17,790         59,841, 18,051
Die                             2.603 mm2              2.589 mm2              13.832 mm2             13.863 mm2
Block cycles, latency           237, 18                237, 18                292 (305 narrow)       292 (305 narrow)
Coverage, lines and branches    100.0%, 99.63%         100.0%, 99.64%         99.77%, 99.49%         99.91%, 99.61%
Mutants, all and control        29 of 30, 18 of 20     28 of 30, 18 of 20     25 of 30, 15 of 20     24 of 30, 15 of 20
==============================  =====================  =====================  =====================  =====================

Setup and hold margins are smaller than in the release. The partition's
hold slack of 0.018 ns lies at an SRAM data input at the fast corner, after
an ECO round that repaired hold to 0.10 ns on the routed stage's
extraction and added 1,529 cells. The clock-layer fix mirrored or moved
376 trunk cells in the partition and 1,391 at the top, and the intake
lookup changed both netlists. Which of these took the setup margin was not
traced. The partition's routed stage found
9 jogged trunk nets and cleared them in the first round, and its ECO round
found none. At the top, the routed stage found 74, and its second and third
rounds took 522 and 426 neighbouring nets with them, because each window
spans every pin of a jogged net: one trunk net came out with 233 short
Metal3 pieces. The ECO round routed that net again and left no jog. The
windows are a weakness of the step, not changed in this run.

The own checks gave the following results.

============================================  =========================================  ======
Own check                                     Result                                     Where
============================================  =========================================  ======
Floorplan check, partition                    pass, outline open (2.589 mm2)             run 40
Floorplan check, top                          fail: utilization 58.8% against 62% +/- 3  run 40
Rule reports, both levels                     0 exceptions each                          run 40
Partition clock report                        insertion 1.851 ns, skew 0.412 ns          run 40
Flat timing, setup and hold (func)            +0.059 ns, +0.018 ns                       run 40
Flat timing, setup and hold (shift)           +0.314 ns, +0.018 ns                       run 40
Flat insertion and skew, slow corner          3.281 ns, 0.451 ns                         run 40
Strict antenna deck, both levels              no marker over 220                         run 40
Density, both levels                          pass                                       run 40
Equivalence, both levels                      synthesized and routed proved              run 40
Reset X simulation, both levels               pass                                       run 40
Scan flush                                    2 and 10 chains, no mismatch               run 40
Open latency case (``make bench-part-open``)  18 cycles                                  run 40
============================================  =========================================  ======

The script checks and the bad-input checks, each of which must see its
script fail on a bad input, passed too. The floorplan check's failure on
the top's utilization is the target's only failure, and the utilization
has been listed since.

The sign-off command's antenna check passed both levels, as in release
1.0, and its closing notes at version 1.6d still state that it does not
see nets across the partition's edge, so the tool item stays listed. The
strict copy of the kit's deck found no gate over 220 on either level.

``make integration-tables`` then ran on this build: ``make handoff`` built
all 26 views and read 22 back against the sums in the sign-off reports,
without a failure, and the hand-off tables of the integration notes come
from it.

Not run: ``make release``, ``make model``, and the tests of run 41, which
came after this run.
