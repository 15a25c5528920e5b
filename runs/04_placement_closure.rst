.. ===========================================================================
.. 04_placement_closure.rst : placement of both levels brought to timing
.. ===========================================================================

=====================================
Run 04: Placement closure
=====================================

The flow of both levels was brought from the first placement (run 02) to
placed timing, while the RTL changed underneath it. Timing is at the slow
corner with 5% OCV and 0.2 ns setup uncertainty, ideal clocks, placement
parasitics, in the flow's own mode (scan controls free) unless stated.

Causes and fixes:

- The outline counted plain cells at 62%, while placement sees padded scan
  flops, so the partition started at 74%. Both levels now count padded scan
  cells over the free rows (design review R12), and the partition's aspect
  is 1.2 so that the top comes near 1.6:1.
- The top read the kit's LEFs, and the sign-off command the platform's
  (an unknown via rule stopped its early run). The top now reads the
  platform's views.
- The top had no timing repair and no scan enable tree, and the resets were
  bounded twice over, through the partition view's reset arc into the
  partition's synchronizer first stages. The bound is now split, 3.2 ns in
  each level, the views carry no clocked arc on those pins, and ``scan_en``
  has a tree of about 3,100 buffers. Top WNS went from -5.489 to -0.748 ns.
- The flow checks found 26,638 unconnected supply pins on swapped flops and
  repair buffers. A ``global_connect`` after the swap and after repair joins
  them.
- ``part_id`` was timed in shift mode under the 6.45 ns crossing bound
  (-15.76 ns). It is bounded as a static strap.
- The partition view times its scan inputs in every mode, and the top's
  scan ports lie at the southwest corner. Scan inputs into the partitions
  and scan outputs get six clk periods outside shift mode, since the
  chains only shift at 40 ns.
- A fence for the merger over the east strip was tried and dropped (WNS
  -4.943 ns): the merger also depends on the west strip.

The partition's remaining paths were RTL depth (chain inputs used before a
register, vertical filter, range unit, blend), shortened in the RTL. The
partition's figures by RTL version are listed in the following table.

==========  ========  =========  ============  ========  ========
RTL         Cells     Registers  Outline mm2   WNS ns    TNS ns
==========  ========  =========  ============  ========  ========
06:03       49,724    13,371     2.577         -0.627    -152.8
06:37       48,524    13,869     2.603         -0.651    -136.3
06:59       47,231    13,899     2.589         +0.436    0.000
07:35       45,783    13,442     2.522         +0.365    0.000
==========  ========  =========  ============  ========  ========

At the RTL of 07:35 the top placed at WNS -0.852 ns (func mode -0.386,
shift -0.852) and routed globally at -0.013 ns with no overflow. Placement
estimates take the platform's Metal2 and Metal3 wire values for the 5 mm
top nets, so the placed figure reads about 0.8 ns/mm on them and moves by
up to 0.7 ns between placements. A build from an empty folder took about 12
minutes on four threads. Hold, the fast corner and routing of the top were
not checked.
