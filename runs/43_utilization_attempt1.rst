.. ===========================================================================
.. 43_utilization_attempt1.rst : west strip sized over every free row
.. ===========================================================================

==========================================
Run 43: Top utilization, attempt 1
==========================================

Run 40 started the top's placement at 58.8% of its free rows against
62% +/- 3, and the floorplan check failed on it. The floorplan stage sized
the west strip for the top's cells at 62% less the merger's share, which
the east strip takes. The east strip is 60 um wide over the whole height,
and after global placement every cell goes back to its own strip, so the
merger alone uses it: 14,210 um2 of padded cells in 150,287 um2 of rows,
or 9.5%. The check counts all free rows, the east strip's empty ones too,
and this gap of about 136,000 um2 was the difference.

Change
======

Commit 7f8d2f1 counts the east strip's rows in full when it sizes the
west strip, as the check counts them. The west strip went from 1,000 um
to 950 um, and the outline from 4,584.48 x 3,024.00 um (13.863 mm2) to
4,534.56 x 3,024.00 um (13.713 mm2). The partitions, the east strip and
the other stages were not changed.

Results
=======

The top was built from the floorplan through detailed routing with
``make top-route`` in the checkout of run 40, whose partition and
synthesized top were unchanged by content. A clean checkout of the same
commit ran ``make signoff`` beside it and reached the same layout. The
following table gives the figures beside run 40's.

======================================  ==========================  ==========================
Figure                                  Run 40                      This run
======================================  ==========================  ==========================
Utilization at placement start          58.8% of 2,875,233 um2      62.0% of 2,725,785 um2
Global route overflow before repair     7,576 tracks, 3,209 edges   14,633 tracks, 3,485 edges
Overflow after incremental routing      1,481                       2,555
Setup after repair, global route        +0.173 ns                   -0.237 ns
Detailed route, violations per call     0                           657, 1,018, 1,314
======================================  ==========================  ==========================

The detailed router did not converge, and both builds were stopped in the
third call. Its violations lay at the east end of the row channel, where
the channel opens into the east strip (x 4,435 to 4,492 um, y 1,497 to
1,535 um), and the router named the partitions' obstructions as taking the
tracks. The global route's congestion report put 483 of its 2,455 entries
in that corner, and the nets it named most were the merger's own
(``in_row``, ``out_block``, ``width_local``, ``in_block``,
``second_data``). In this layout global placement put the merger's cells
between y 1,400 and 1,800 um, in front of the channel's mouth. An earlier
build at the old width, of a slightly different netlist (1,688,230 um2 of
padded cells) in a work tree and not a recorded run, had them between
1,300 and 1,600 um, with the same corner the most congested, and routed
clean in its first call. The setup miss at global route lay at the intake's
south row-buffer clock gate, in the west strip, and was not traced further.

The utilization figure met the target, and the layout did not route. The
change stayed, with the fixes of run 44 on top of it, until run 45 found a
flat hold miss on the resulting layout; it was then taken back with them
(commit af1d0bf).
