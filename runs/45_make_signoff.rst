.. ===========================================================================
.. 45_make_signoff.rst : make signoff with the top's new floorplan
.. ===========================================================================

================================
Run 45: Sign-off of both levels
================================

``make signoff`` ran as one command in a clean checkout of commit 043219f,
with an empty build folder. Beyond run 40 the commit carries the top's
floorplan and placement changes of runs 43 and 44, the trunk reroute's
order and the ECO round's trunk-cell mirroring. The RTL, the constraints
and the partition's flow are those of run 40. The target built both levels
from synthesis to GDS, ran the sign-off command (version 1.6d) whole on the
partition and then on the top, both with ``--record``, and then the own
checks. It had not ended at 01:13, 3 h 57 min after its start, with the
top's density deck still running, and it was left to be ended with the
session, so it has no exit status and the own checks after that deck did
not run. A clean checkout of commit 28ecead ran ``.ci/run`` beside its
first hour (18 of 18 in 3,526 s, on the floorplan of commit
06a50d8). The phases are listed in the following table.

================================================  ==========  ==========
Step                                              Start       End
================================================  ==========  ==========
Partition, synthesis to GDS and timing views      21:16:25    21:30:43
Partition sign-off run, beside the top's build    21:30       22:12:27
Partition strict antenna deck, one thread         21:30       22:00
Top, synthesis to GDS                             21:30:43    22:04:09
Top sign-off run                                  22:12       00:05:26
Top strict antenna deck, one thread               22:12       23:46
Own checks, up to the top's density deck          00:05       not ended
================================================  ==========  ==========

The verdicts were::

    SIGNOFF PASS obmc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN obmc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The top's open checks are on the pending list: the mutants at 24 of 30
caught, with 2 more proved equivalent (bar 26), and the goals of 292
cycles a block and 13.743 mm2. The partition's layout is the same as run
40's to the byte (its routed DEF has the same checksum in both checkouts),
and so are its figures. The main figures of both runs are listed in the
following table.

==============================  =====================  =====================  =====================  =====================
Figure                          Partition, run 40      Partition, run 45      Top, run 40            Top, run 45
==============================  =====================  =====================  =====================  =====================
Verdict                         PASS, 29 passed        PASS, 29 passed        OPEN, 28 passed        OPEN, 28 passed
Setup, slow corner              +0.059 ns              +0.059 ns              +0.063 ns              +0.058 ns
Hold, fast corner               +0.018 ns              +0.018 ns              +0.093 ns              +0.044 ns
Clock latency, skew (own)       1.733, 0.291 ns        1.733, 0.291 ns        2.986, 0.214 ns        3.293, 0.220 ns
Router DRC, kit DRC             0, 0                   0, 0                   0, 0                   0, 0
LVS                             10 of 10               10 of 10               11 of 11               11 of 11
Static IR drop                  0.098%                 0.098%                 0.072%                 0.083%
Power                           81.5 mW                81.5 mW                368.5 mW               369.6 mW
Cells (synthesis), registers    46,812, 13,705         46,812, 13,705         59,841, 18,051         59,841, 18,051
Die                             2.589 mm2              2.589 mm2              13.863 mm2             13.743 mm2
Utilization at placement        61.7%                  61.7%                  58.8%                  61.3%
Block cycles, latency           237, 18                237, 18                292 (305 narrow)       292 (305 narrow)
Coverage, lines and branches    100.0%, 99.64%         100.0%, 99.64%         99.91%, 99.61%         99.91%, 99.61%
Mutants, all and control        28 of 30, 18 of 20     29 of 30, 18 of 20     24 of 30, 15 of 20     24 of 30, 15 of 20
==============================  =====================  =====================  =====================  =====================

The partition's mutants count the tests of run 41, which came after run
40. On the new top layout the sign-off command's hold margin at the fast
corner fell from 0.093 to 0.044 ns, and its clock latency rose by
0.31 ns. Why the top's tree grew was not traced.

The own checks gave the following results.

============================================  ==========================================  ======
Own check                                     Result                                      Where
============================================  ==========================================  ======
Floorplan check, partition                    pass, outline open (2.589 mm2)              run 45
Floorplan check, top                          pass: 61.3% at placement; outline open      run 45
Rule reports, both levels                     0 exceptions each                           run 45
Partition clock report                        insertion 1.851 ns, skew 0.412 ns           run 45
Flat timing, setup and hold (func)            +0.058 ns, fail: -0.049 ns                  run 45
Flat timing, setup and hold (shift)           +0.396 ns, fail: -0.049 ns                  run 45
Flat insertion and skew, slow corner          3.593 ns, 0.682 ns                          run 45
Strict antenna deck, both levels              no marker over 220                          run 45
Density, partition                            pass                                        run 45
Density, top                                  not ended at 01:13                          run 45
Equivalence, reset X, scan flush, bad inputs  not run: after the top's density deck       run 45
============================================  ==========================================  ======

The open latency case did not run either.

The sign-off command's antenna check passed both levels again, and its
closing notes at version 1.6d still state that it does not see nets
across the partition's edge, so the tool item stays listed. The strict
copy of the kit's deck found no gate over 200 on either level.

Flat timing, which drives ``clk`` through a ``sg13g2_buf_2`` with the
late derate, missed hold by 0.049 ns at the fast corner, in both modes,
on 47 endpoints of the top: the intake's vector registers behind
``vec_data`` (the worst at ``u_intake.held_vector[33]``) and the
distributor's beat registers behind ``axi_rdata`` and ``axi_rid``. The
worst path inside a partition kept its +0.018 ns, and the worst across the
partition edge +0.348 ns. Run 40's layout had no miss in flat timing. The
top's ECO round repairs hold only below 0.05 ns on the command's own
extraction, where these ports had more, and a repair against the flat
clock was not tried.

The layout closed the utilization and kept the rule report at zero, but
it misses a timing check that run 40's layout meets, so the changes of
runs 43 and 44 were taken back after this run (commits af1d0bf and
168d59e), and the flow is again that of run 40.

Not run: ``make release``, whose bars accept no listed item; the top has
its open mutants and goals.
