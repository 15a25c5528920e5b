.. ===========================================================================
.. 51_make_signoff.rst : make signoff with the crossing entry
.. ===========================================================================

================================
Run 51: Sign-off of both levels
================================

``make signoff`` ran as one command in a clean checkout of commit b5d5cde,
with an empty build folder. Beyond run 49 the commit carries the
``[[crossing]]`` entry for the ring reset into the clk side of the START and
AXI_ERROR crossings and the open items as run 49 measured them. The RTL,
the constraints and the flow are those of run 49, and the layouts of both
levels came out the same: every figure that both runs record is equal.

=============================  ==========================  ==========================
Figure                         Partition                   Top
=============================  ==========================  ==========================
Verdict                        SIGNOFF OPEN, 28 passed     SIGNOFF OPEN, 27 passed
Open                           goals (block rate 291)      mutants, levels, goals
Setup, hold                    +0.094, +0.123 ns           +0.082, +0.104 ns
Cells after synthesis          46,658                      59,282
Die                            2.589 mm2                   13.743 mm2
Utilization at placement       61.6%                       61.2%
Mutants, all and control       28 of 30, 19 of 20          25 of 30, 14 of 20
Coverage, lines and branches   100% / 99.82%               99.78% / 99.51%
Power, static IR drop          93.2 mW, 0.100%             416.3 mW, 0.083%
Block rate, latency            291, 18 cycles              293 (306 at 16 blocks), 18
=============================  ==========================  ==========================

.. code-block:: text

   SIGNOFF OPEN obmc_part (not signed off): 28 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN obmc (not signed off): 27 passed; open: mutants, levels,
     goals; not applicable: frozen, rebuilt, faults, record

The top's level check is open because the partition's run is open on its
block rate. The kit's extra DRC rules were not run at either level
(``extra_rules = false``, which the command allows above 10,000 cells).

The own checks gave the results of run 49, listed in the following table.
Every bad-input check failed its bad input as it must. ``make signoff``
returned 2, on the top's routed rule report, in 1 h 47 min.

============================================  ==========================================
Check                                         Result
============================================  ==========================================
Floorplan checks                              pass at both levels, outline open
Rule reports, placed                          0 at both levels
Rule report, partition routed                 0
Rule report, top routed                       1 (clock layers, listed): 0.12 um of
                                              Metal3 on ``clknet_0__002414_``
Partition clock report                        insertion 2.044 ns, skew 0.609 ns
Flat setup, func and shift                    +0.082, +0.475 ns
Flat hold                                     +0.104 ns
Flat insertion, skew (slow corner)            3.590 ns, 0.798 ns (open, listed)
Density, both levels                          pass
Strict antenna deck                           no gate over 220 on either level
Equivalence, synthesized and routed           equivalent at both levels
Reset X simulation, scan flush                pass at both levels
============================================  ==========================================

.. code-block:: text

   rule 3 clock layers       exceptions        1   clock nets above the
     last buffer level: 1576, allowed layers Metal4, Metal5, TopMetal1
   rule 3: net clknet_0__002414_: 0.120 um on Metal3 (125.760 2373.420)
     to (125.880 2373.420)
   OPEN  flat_clock_skew            0.798 ns, limit <= 0.70 ns

The layout pictures, the hand-off tables of the integration notes and
``runs/signoff.csv`` were written from this run's build with ``make
pictures integration-tables`` and the command's ``--record``.

``.ci/run`` passed in a clean checkout of commit abedc56, with an empty
home folder: 20 targets in 41 min, the two-lane and six-lane benches
included. Not run: ``make release``, whose bars accept no listed item.
