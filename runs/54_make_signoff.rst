.. ===========================================================================
.. 54_make_signoff.rst : make signoff with the SRAM taps and merger spread
.. ===========================================================================

================================
Run 54: Sign-off of both levels
================================

``make signoff`` ran as one command in a clean checkout of commit 4b1a2fa,
with an empty build folder, in 1 h 48 min. The commit carries the three flow
changes of run 53 (the partition's SRAM clock taps, the merger spread over
the east strip and the trunk check on pin shapes), and the layouts of both
levels came out as in run 53. The command's whole run gave the following
figures at each level.

=============================  ==========================  ==========================
Figure                         Partition                   Top
=============================  ==========================  ==========================
Verdict                        SIGNOFF OPEN, 28 passed     SIGNOFF OPEN, 27 passed
Open                           goals (block rate 291)      mutants, levels, goals
Setup, hold                    +0.048, +0.121 ns           +0.063, +0.092 ns
Cells after synthesis          46,658                      59,109
Die                            2.589 mm2                   13.743 mm2
Utilization at placement       61.6%                       61.1%
Mutants, all and control       28 of 30, 19 of 20          25 of 30, 14 of 20
Coverage, lines and branches   100% / 99.82%               99.78% / 99.51%
Power, static IR drop          93.0 mW, 0.100%             415.5 mW, 0.083%
Block rate, latency            291, 18 cycles              293 (306 at 16 blocks), 18
=============================  ==========================  ==========================

.. code-block:: text

   SIGNOFF OPEN obmc_part (not signed off): 28 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN obmc (not signed off): 27 passed; open: mutants, levels,
     goals; not applicable: frozen, rebuilt, faults, record

The top's synthesis reads the partition's slow view, which changed with
the SRAM clock taps, and gave 173 cells fewer than in run 51. The top's
mutants are those of run 51, with the same verdict for each. The top's
level check is open because the partition's run is open on its block rate.
The kit's extra DRC rules were not run at either level (``extra_rules =
false``, which the command allows above 10,000 cells).

The own checks are listed in the following table. Every bad-input check
failed its bad input as it must, and ``make signoff`` returned 0.

============================================  ==========================================
Check                                         Result
============================================  ==========================================
Floorplan checks                              pass at both levels, outline open
Rule reports, placed                          0 at both levels
Rule reports, routed                          0 at both levels
Partition clock report                        insertion 1.954 ns, skew 0.385 ns
Flat setup, func and shift                    +0.048, +0.588 ns
Flat hold                                     +0.092 ns
Flat insertion, skew (slow corner)            3.471 ns, 0.496 ns
Flat insertion, skew (fast corner)            1.597 ns, 0.240 ns
Density, both levels                          pass
Strict antenna deck                           no gate over 220 on either level
Equivalence, synthesized and routed           equivalent at both levels
Reset X simulation, scan flush                pass at both levels
============================================  ==========================================

.. code-block:: text

   rule 3 clock layers       exceptions        0   clock nets above the
     last buffer level: 1545, allowed layers Metal4, Metal5, TopMetal1
   PASS  flat_clock_insertion       3.471 ns, limit <= 5.10 ns
   PASS  flat_clock_skew            0.496 ns, limit <= 0.70 ns

The layout pictures, the hand-off tables of the integration notes and
``runs/signoff.csv`` were written from this run's build with ``make
pictures integration-tables`` and the command's ``--record``.

``.ci/run`` passed in a clean checkout of commit 1141c47, with an empty
home folder: 20 targets in 35 min. Not run: ``make release``, whose bars
accept no listed item.
