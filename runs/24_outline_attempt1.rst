.. ===========================================================================
.. 24_outline_attempt1.rst : outline attempt 1, latch arrays
.. ===========================================================================

================================
Run 24: Outline attempt 1
================================

The first attempt of the outline revision (plan section 5.3) turns the
stores whose words are written one at a time from one data source into
latch arrays (``obmc_latch_array``): at the partition the filter row groups,
the half-row queue, the output buffer, the slot lists and the window
vectors (6,432 bits), and at the top the tile keys, the window queues and
the burst queues (9,832 bits). Both tables of a partition share one key
array, since stage 3 of the lookup pipeline writes at most one slot a cycle.
The RTL is commit 22d5317 of the branch ``outline-attempts``, which stays
off the main line.

Both benches give the same output as the frozen RTL, line for line (12 of
12 runs at each level, and the lookup unit bench), and the synthesized
netlist of each level is proved equal to its RTL. The sign-off command's
lock, design and bench checks pass at both levels with the latch cells
listed. The synthesized figures and the outlines that the floorplan stages
derive from them are listed in the following table.

==========================  =====================  =====================
Figure                      Frozen                 Attempt 1
==========================  =====================  =====================
Partition flops, latches    13,753, 0              7,724, 6,432
Partition placed cells      1,283,458 um2          1,072,397 um2
Partition die               1,756.80 x 1,481.76    1,641.60 x 1,375.92
Top flops, latches          17,790, 0              8,386, 9,832
Top placed cells            1,648,130 um2          1,330,850 um2
Die                         13.832 mm2             11.906 mm2
==========================  =====================  =====================

The top's outline was derived by its floorplan stage with a copy of the
frozen partition abstract resized to the attempt's partition die, since the
top's outline depends only on the partition's size. ``make top-floorplan``
on the commit builds the partition's own abstract first; for attempt 2 that
gave the same figure (run 25). The die misses 7 mm2 by 4.9 mm2.

The sign-off command's bench now takes about five times as long at the
partition and five to ten times at the top (96 s and 764 s against 20 s
and 70 to 155 s), since its latch model wakes on every edge of each latch's
gate and data. Gate-level simulation, mutants, layout timing and the
two-pulse array test were not run.

The branch ``outline-attempts`` was not kept in the repository, so the
commits named in runs 24 to 26 cannot be checked out, and these records are
what remains of the three attempts.
