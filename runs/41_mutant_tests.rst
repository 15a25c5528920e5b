.. ===========================================================================
.. 41_mutant_tests.rst : tests and proofs for the surviving mutants
.. ===========================================================================

==================================
Run 41: Surviving mutants
==================================

The sign-off command's mutants check of run 38 left two survivors in the
partition's draw over all modules and six in the top's. Each partition
survivor and the top's new sixth were traced through the RTL to the reason
that no bench run sees them. One gets a new bench run, and two are shown
to change no output. The RTL was not changed.

Row limit of a range unit (partition 21)
========================================

Mutant 21 holds bit 5 of the last luma row (``height_last``) at 0 in the
compare that clamps the first row of a tile area, in the scheduler's
reference-0 range unit (``u_sched.g_range[0].u_unit``). These units give
the tile areas of the phase-1 windows, which decide whether window 4 lies
inside one of them. With the bit stuck, a first row above ``height_last -
32`` clamps to ``height_last``, the window's first tile row moves down to
the last one, window 4 is no longer contained, and the partition sends a
phase-2 request that the model does not expect.

``height_last`` is 8 VH - 1, so bit 5 is set only for VH from 5 to 8 and
from 13 to 16. Of the partition runs only the two ``edges`` runs (VH 16)
have it. The reference model's tile areas with the mutant's clamp give
five blocks of partition 0 there, from (13, 1) to (16, 1), whose decision
the mutant turns, and none of partition 3. Both are latency runs, which
pace every block, so since run 38 the bench's intake lookup takes window 4
of each such block, and a taken block reads window 4 through its own token
without the decision. The same run with only the first block paced
(``+pace=first``) fails on the mutant at (13, 1).

The partition bench now takes ``+then=CASE``, as the top bench does, and
runs that case after the first on the idle partition with no reset in
between. The frame header brings the new geometry, and every check of the
first case applies to the second. The ``shear`` run of partition 2 is
followed by ``split`` (8 x 5, last luma row 39), the case that follows
``shear`` in the top bench. Reference 0 keeps one motion there, so the
reference-0 first rows of block rows 2 to 5 (11 to 35) lie in the last 32
rows, and the same emulation gives seven blocks of partition 2 whose
decision the mutant turns. One block of the partition is taken. The
bench keeps its twelve runs, and the chained run takes 0.1 s.

The mutant was made by hand in a copy of the RTL under the build folder,
with a parameter on the range unit that is set in the reference-0 instance
only. The chained run fails on it::

    run: case split follows, VW 8, VH 5, 1 frame(s)
    frames: phase-2 request for block (2,5) where phase 1 of block (3,4) is due
    frames: phase-2 request for block (3,4) where phase 1 of block (3,5) is due
    BENCH FAIL (7 errors)

``split`` alone fails on it at partitions 0 and 2, as ``resident`` does at
partition 1, while the unchanged RTL passes every run.

Release flag of the read path (partition 18)
============================================

Mutant 18 leaves the read path's ``phase1_released`` out of the reset. The
flag is read only in states ``P_WAIT`` and ``P_NEXT``, by the window-4
start, the phase-1 release and the clearing of the phase-1 slot mask.
Reset puts the sequencer in ``P_IDLE``, which loads the flag on every clock
edge, the edge that leaves it included. Whatever the flag holds through a
reset, it is written again before it can be read, so no test can catch the
mutant. The command's proof did not finish in its minute, and the command
still counts it as a survivor.

A copy of the clk reset run, with a probe that is not kept, asserted the
reset while the flag was set in ``P_WAIT`` (partitions 0 and 3) on the
mutant. The flag held 1 through the reset, ``P_IDLE`` loaded it at the
first edges after the release, and the run passed. The new proof
``tb/formal/readpath_flag.sv`` (``make bench-formal``) binds two copies of
the flag without a reset to the read path, one held through reset and one
loaded on every edge, and proves by k-induction from a reset that both
equal the flag in every state other than ``P_IDLE``. The mutant is
therefore equivalent. A copy that is not loaded in ``P_IDLE`` fails the
proof, which shows that its assertions are not vacuous.

Miss flag of the intake lookup (top 12)
=======================================

The top's sixth survivor leaves partition 1's intake-lookup miss flag
``probe_missed`` out of the reset. The flag is read only through
``probe_failed``, which needs ``probe_here`` and so ``probe_active``. Its
next value is ``probe_here`` AND other terms. ``probe_active`` is 0 through
reset, on the same clock and reset, and can rise only at a clock edge, the
edge that loads the flag with 0. No input sequence can show the stale flag
at a top port, so no test was added. The proof ``tb/formal/fetch_flag.sv``
shows the same for the fetch scheduler: copies of the flag without a reset
equal it whenever ``probe_active`` is set, and a copy that ignores
``probe_here`` fails. The top's count does not change, and its pending row
stands.

Results
=======

The function checks ran through the sign-off command (``--only
lock,design,bench,coverage``, then ``--only mutants``, each level in its own
folder), and the partition's open case through ``make bench-part-open``.
The partition's draw is that of run 38. Its mutants check ran twice on
one thread, before and after the chained case got counters of its own,
with the same verdict for every mutant::

    PASS  mutants      2 of 2 items passed, 1458 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    note: survivor 18 (all): rtl/obmc_part_readpath.v:193: u_readpath.phase1_released is never reset

The top's draw is also that of run 38, and its check took 52 minutes on
two threads with the same verdict for every mutant::

    OPEN  mutants      1 of 2 items passed, 3142 s
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    note: survivor 12 (all): rtl/obmc_fetch.v:334: u_fetch.g_part[1].probe_missed is never reset

The proofs report::

    readpath_flag: successful proof by k-induction.
    fetch_flag: successful proof by k-induction.

The cases ``shear`` and ``split`` regenerate unchanged with ``make
cases``. The chained run prints the latency of its second case as
``FIGURE block_latency_split`` (18 cycles). The figures of run 38 and of
this run are listed in the following table.

=====================================  ===================  ===================
Figure                                 Run 38               Run 41
=====================================  ===================  ===================
Benches, both levels                   pass                 pass
Partition open case (resident, all)    18, 18 cycles        18, 18 cycles
Lines, branches (partition)            100%, 99.64%         100%, 99.64%
Lines, branches (top)                  99.91%, 99.61%       99.91%, 99.61%
Partition mutants, all and control     28, 18               29, 18
Top mutants, all and control           24, 15               24, 15
=====================================  ===================  ===================

The partition's two control survivors (a vector-store bank enable stuck at
1, the sequencer's idle compare stuck at 1 in the position start) were not
traced in this run, since the draw passes its bar of 14.

Not run: synthesis, layout, the gate-level runs and the whole sign-off
runs, since neither the RTL nor the constraints changed. ``make
bench-formal`` is not part of ``make ci``.
