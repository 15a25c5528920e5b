.. ===========================================================================
.. 33_trunk_pins.rst : trunk cells cleared of the Metal4 straps in place
.. ===========================================================================

================================
Run 33: Trunk pins, attempt 2
================================

This is the second attempt at the clock-layer exceptions of the rule
reports (59 in the partition, 411 at the top). Run 29 moved trunk cells far
enough to raise the partition's skew to 0.684 ns. This attempt moves them by
the fewest sites instead, after the tree's repair.

The partition's Metal4 straps are 1.20 um wide and stand every 20.16 um (42
tracks), each edge 0.36 um from a track. A via to a trunk pin must keep the
wide-metal spacing and half its pad from a strap, so every strap blocks 5
track positions, about 12% of the site columns. After the tree, 279 of
2,572 trunk cells in the partition had a trunk pin with no clear track, and
55 of the 59 exceptions lay on such pins. With the trunk cells fixed but not
moved, the count stayed at 59.

Cause and change
================

After the tree's hold repair and the last legalization, each trunk cell
whose trunk pins have no clear Metal4 track is mirrored in place or shifted
along its row by the fewest sites, up to 12. Every trunk cell is then fixed
and the other cells are legalized around them. The step is
``flow/trunk_pins.tcl``, called from both clock-tree stages, on branch
``trunk-pins`` (commits 85ff024 and 67e3f4e). A first version ran before the
repair and put an SRAM's clock buffer under the SRAM's pin edge, whose net
was then routed on Metal1 to Metal3 (342 exceptions), so the step follows
the repair.

In the partition 232 cells were mirrored and 47 shifted by 1 to 3 sites. At
the top, 1,036 of 4,586 trunk cells had a blocked pin: 914 were mirrored and
292 shifted by 1 to 10 sites, and 4 found no clear place. Each level was
run from its clock tree through routing, the ECO round and the rule report,
the top with the partition of run 32. The figures are listed in the
following table.

====================================  ====================  ====================
Figure                                Run 32                Attempt 2
====================================  ====================  ====================
Partition exceptions                  59                    4
Partition skew, insertion (slow)      0.457, 1.702 ns       0.431, 1.666 ns
Partition slack before the ECO        +0.070, +0.044 ns     -0.826, +0.039 ns
(sign-off extraction)
Partition slack after the ECO         +0.302, +0.104 ns     +0.290, +0.102 ns
(router)
Partition sign-off setup, hold        +0.157, +0.100 ns     +0.056, +0.076 ns
(``--only slack,clocks``)
Top exceptions                        411                   94
Top router setup, hold after the ECO  +0.367, +0.099 ns     +0.191, +0.102 ns
Top sign-off setup, hold              +0.272, +0.075 ns     +0.054, +0.102 ns
(``--only parasitics,timing``)
Flat setup (func), hold               +0.156, +0.072 ns     +0.054, +0.098 ns
Flat insertion, skew                  3.309, 0.621 ns       3.305, 0.622 ns
Router DRC, both levels               0                     0
====================================  ====================  ====================

The partition's four remaining exceptions are entered past other clock
wire: the net's own Metal4 trunk runs over a large buffer's output pin off
the track grid (3), or another clock gate's output wire holds the track (1).
At the top, one exception still lies under a strap, 8 are the partitions'
Metal2 clock pins, and most of the rest are pins whose clear track, or a
track beside it, holds another net's Metal4 wire. The clock rule's 0.56 um
spacing exceeds the 0.48 um pitch, so a trunk wire needs both neighbouring
tracks clear, and the step does not look at them.

Result
======

The attempt removes 93% of the partition's exceptions and 77% of the top's
without changing the tree, but neither level reaches zero, and setup margin
fell at both. The loss comes from the repair on global routes, which took
another course on the changed placement (one data net of 3,431 um in the
partition, weaker buffers ahead of ``build_valid`` at the top), not from the
clock arrivals. The ECO round's 0.05 ns margin then set the top's setup
slack. The change is not taken into release 1.0: it leaves both rule items
open and cuts the slack margins to about 0.05 ns. The routed-stage gate of
the partition (before its ECO round) fails on -0.212 ns with the change.

Not run: the whole sign-off runs of either level with the change, and the
top's GDS. The class counts come from scratch scripts that read the routed
DEF, not from the rule report. Trunk cells stand FIXED in the DEF after the
step. Still untried: keeping the tracks beside each trunk pin free of other
trunk pins, and the partitions' clock pins on Metal4.

The branch ``trunk-pins`` was not kept in the repository, so its commits
named above cannot be checked out. Run 39 writes the step again on the main
line from this description.
