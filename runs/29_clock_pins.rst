.. ===========================================================================
.. 29_clock_pins.rst : clock-layer exceptions at the trunk pins
.. ===========================================================================

================================
Run 29: Clock trunk pins
================================

The rule report's clock-layer rule counts every wire below Metal4 on a
clock net above the last buffer level. Cells and tracks were already
aligned: every cell sits on the 0.48 um site grid, which is the Metal4 track
grid, so each pin has a track within 0.24 um. The exceptions fall into the
classes of the following table.

================================================  ===========  ===========
Cause                                             Partition    Top
================================================  ===========  ===========
Every Metal4 track over the pin lies under a      51           307
1.20 um supply strap, so the router goes under
it on Metal3 (jogs of 1.0 to 1.9 um)
The partition's Metal2 clock pin at its edge,     -            8
where the wide clock rule keeps the via 0.84 um
away
Another clock wire holds the track over the       8            41
pin, or the net's own trunk passes beside it
================================================  ===========  ===========

A fix was tried on a branch (``clock-pins``). Before global routing, every
cell with a pin on a trunk net is moved along its row, or mirrored, to the
nearest place where no track over its trunk pins lies under a strap, and
fixed there; nets into a block's pin return to the default rule; after
detailed routing, nets still entered by a jog are routed again with a new
seed, up to four times. The figures are listed in the following table.

=================================  =====================  =====================
Figure                             Before                 With the fix
=================================  =====================  =====================
Partition exceptions               59                     0
Partition router DRC               0                      0
Partition slack before the ECO     +0.070, +0.044 ns      -0.785, -0.038 ns
(sign-off extraction)
Partition slack after the ECO      +0.302, +0.104 ns      +0.133, +0.104 ns
(router)
Partition clock skew               0.457 ns               0.684 ns
Top exceptions (run-20 floorplan)  356                    2
Top slack after the ECO (router)   +0.071 ns              -0.093 ns
=================================  =====================  =====================

At the partition, 345 of 2,572 trunk cells moved, and one leaf net grew
from 2,906 to 3,718 um, which is the likely cause of the larger skew. At the
top, 1,275 of 4,942 trunk cells moved, and the two remaining jogs sit where
other clock wires hold the track. The top's setup miss lies on the
``pix_ready`` input, whose budget counts from a register that the
constraints choose when they are read, before the tree has parasitics: the
fix moved that register's clock from 2.620 to 3.096 ns. The top runs used
the run-20 partition views and the turned row buffers of run 20.

The fix is not taken into the flow: the skew margin of the partition
(0.016 ns) and the top's setup miss would trade a listed rule exception for
misses of timing targets. Both rule-report items stay listed with their
cause. Putting the partitions' clock pins on Metal4, and keeping Metal4
straps away from the columns of trunk buffers, were not tried.

The branch ``clock-pins`` was not kept in the repository, and its commits
cannot be checked out. Runs 39 and 40 take a later form of the fix into the
flow.
