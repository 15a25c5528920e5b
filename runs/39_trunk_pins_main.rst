.. ===========================================================================
.. 39_trunk_pins_main.rst : clock-layer fix written again on the main line
.. ===========================================================================

================================
Run 39: Clock-layer fix in the flow
================================

Attempts 2 and 3 at the clock-layer exceptions (runs 33 and 37) stood on a
branch that was not kept in the repository. This run writes them again
from those records and takes them into the flow at both levels.

Change
======

The change has four parts, each at one of the causes that runs 29, 33 and
37 found.

* After the tree's repair, ``flow/trunk_pins.tcl`` mirrors each trunk cell
  whose trunk pins have no Metal4 track clear of the supply straps, or
  moves it along its row by the fewest sites, up to 12. A track is clear
  when it lies more than 0.60 um from a strap's edge. Every trunk cell is
  then fixed and the other cells are legalized around it.
* Global routes are held to the track grid at both levels.
* After each detailed route, in the routed and ECO stages of both levels,
  ``flow/trunk_routes.tcl`` finds the trunk nets with wire below Metal4
  more than 1 um from their pins, removes their wires and routes them again
  with the vias below Metal4 kept inside the pins. From the second of three
  rounds the nets with Metal4 wire within 1.2 um of the jog or of the
  net's pins are routed again with them.
* The partition's ``clk`` and ``ring_clk`` pins are on Metal4 at their old
  places (878.40 and 888.00 um on the north edge), 3.36 um and 6.24 um from
  the nearest strap. A pin within 2 um of a strap would go halfway between
  two straps.

Results
=======

Both levels were built from synthesis through the ECO round with
``make flow`` on commit a9115a1 (29 min), and the sign-off command's timing
checks ran on each layout (``--only slack,clocks``). The rule counts come
from ``make part-eco-rules`` and ``make top-route-rules``. The figures are
listed in the following table, whose middle column gives the trunk-cell
counts of run 33 and the other figures of run 37.

====================================  ===============  ===============  ===============
Figure                                Release 1.0      Runs 33, 37      This run
====================================  ===============  ===============  ===============
Partition trunk cells mirrored,       -                232, 47, -       208, 22, 6
moved, without a clear place
Top trunk cells mirrored, moved,      -                914, 292, 4      779, 198, 1
without a clear place
Partition exceptions                  59               1                0
Top exceptions                        411              1                1
Partition slack before the ECO        +0.070 ns        -0.177 ns        +0.105 ns
(sign-off extraction)
Partition sign-off setup, hold        +0.157, +0.100   +0.081, +0.079   +0.105, +0.062
Top sign-off setup, hold              +0.272, +0.075   +0.071, +0.104   +0.081, +0.092
Router DRC, both levels               0                0                0
====================================  ===============  ===============  ===============

In the partition the routed stage found 6 jogged trunk nets, and the first
round of routing them again cleared all 6. At the top, 107 trunk nets were
jogged after detailed routing, 4 after the first round and 2 after the
third, and the ECO round's own rounds left 1::

    rule 3 clock layers       exceptions        1   clock nets above the last buffer level: 1640, allowed layers Metal4, Metal5, TopMetal1
    rule 3: net clknet_0__002066_: 1.680 um on Metal3 (465.840 1336.440) to (467.520 1336.440)

That pin (input A of ``clkbuf_leaf_1__002066_``, 465.21 to 466.15 um) has
one clear track, at 466.08 um, the first track beside a VSS strap. The
Metal4 trunk of ``clknet_leaf_84_clk`` runs along that track for 40 um and
comes back to it each time it is routed again. A trial with six rounds, in
which the jogged nets were routed first, left the same two nets after the
top's routed stage and was not kept.

Second pass with the intake lookup
==================================

The flow then ran again on the netlists of the intake lookup (run 38). The
partition's routed stage kept one jog of the same kind, on
``clknet_3_3__f_clk`` at (1216.80, 1086.96) um, so the clearance of a
trunk pin's track from a strap's edge went from 0.60 to 1.10 um, which
keeps trunk pins off the first track that the clock rule allows beside a
strap (1.08 um from its edge). With it the partition moved 376 trunk cells
(300 mirrored, 76 shifted) and 10 found no clear place, and its routed
stage had no jog left after the first round. The partition's sign-off
timing check on that layout then failed hold by 0.029 ns at the fast
corner, from ``u_vecin.write_data[39]`` to ``u_bank2.u_macro/A_DIN[39]``,
against the SRAM's hold time of 0.395 ns. The ECO round had repaired hold
to 0.05 ns on the routed stage's extraction, and its own new wires took
the rest, so its hold margin went to 0.10 ns, the margin of the earlier
stages. The top's clock-tree stage stopped on one trunk cell moved outside
the rows, which the top cuts round its macros, so a move now stays inside
one row's extent. These changes are commit 1fab560, and run 40 carries
them through sign-off.

Not run in this record: the whole sign-off runs, the GDS, the strict
antenna deck and flat timing on these layouts. Run 40 runs them all in one
``make signoff``.
