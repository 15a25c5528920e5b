.. ===========================================================================
.. 44_utilization_attempt2.rst : mouth keep-out, merger padding, aspect
.. ===========================================================================

==========================================
Run 44: Top utilization, attempt 2
==========================================

Attempt 1 (run 43) met the utilization with a west strip of 950 um, and
the top's detailed routing did not converge where the row channel opens
into the east strip, in front of which global placement had packed the
merger. This run keeps the sizing of attempt 1 and adds the fixes that the
congestion report and the placement justified, in four builds of the top
in the checkout of run 40 (partition and synthesized top unchanged by
content), each from the floorplan or the routing stage through the ECO
round with ``make top-route``.

Changes
=======

* Commit a970f53: a placement blockage over the row channel's mouth in the
  east strip, from the partitions' keep-out to the core's edge, which
  stays to the end of placement; and two sites of placement padding on
  each side of the merger's cells, so that global placement spreads them
  along the strip.
* Commit 06a50d8: the west strip is widened where the outline would fall
  below 1.5:1, the low end of the planned 1.6:1 with the floorplan check's
  tolerance of 0.1. At 950 um the outline was 4,534.56 x 3,024.00 um, or
  1.4995:1, and the floorplan check reported the aspect as a miss.
* Commit 125fb8d: from the second round of the trunk reroute, the jogged
  trunk nets are routed ahead of their neighbours (a router option that
  routes the named nets first and lets them give way last).
* Commits 48c5215 and 043219f: before the ECO round routes, each trunk cell
  whose pin a jog of the routed database reaches is mirrored in place, so
  that the pin comes to another Metal4 track, and its nets are routed
  again with the ECO's.

Results
=======

=====================================  ====================  ====================  ====================
Figure                                 a970f53 (950 um)      06a50d8 (960 um)      043219f (960 um)
=====================================  ====================  ====================  ====================
Outline                                4,534.56 x 3,024.00   4,544.64 x 3,024.00   same
Area, aspect                           13.713 mm2, 1.4995    13.743 mm2, 1.503     same
Utilization at placement start         62.0%                 61.3%                 same
Utilization after placement            63.0%                 62.2%                 same
Overflow after incremental routing     794                   2,009                 same
Congestion entries, mouth corner       176 of 2,304          159 of 2,187          same
Detailed route, first call             0 violations          0 violations          same
Setup, hold after detailed route       +0.027, +0.061 ns     +0.068, +0.094 ns     same
Trunk jogs after the routed stage      1                     1                     1
Trunk cells mirrored in the ECO        -                     -                     1
Setup, hold after the ECO round        not run               +0.201, +0.094 ns     +0.201, +0.094 ns
Trunk jogs after the ECO round         not run               1                     0
Rule report, exceptions                not run               1 (clock layers)      0
=====================================  ====================  ====================  ====================

The first build was stopped after its detailed route, once the floorplan
check had shown its aspect. In the second, the trunk reroute of both the
routed stage and the ECO round left one jog: 1.20 um of Metal3 on the net
``clknet_0__002081_``, from the input pin of the clock buffer
``clkbuf_2_1__f__002081_`` to the Metal4 track 1.44 um west of it. A
signal net held the Metal4 track next to the one over the pin, and the
clock rule's spacing of 0.56 um exceeds the pitch of 0.48 um, so the trunk
could not climb over its pin. The signal net was routed again with the
trunk in the later rounds and took the same track each time. The rule
report counted that jog as the top's one clock-layer exception. Routing
the jogged nets first (commit 125fb8d, third build, not in the table)
gave the same database to the byte. Mirroring the buffer brought its input
pin to another track, and the ECO round left no jog and no exception. The
change of commit 125fb8d stays in the flow; it changed nothing here, and the
partition's reroute never reaches its second round.

The mouth corner is the window of 160 x 240 um at the channel's east end
that held 483 of 2,455 entries in run 43. The global route's setup estimate after repair was -4.377 ns in the
second build, on a scan path whose estimated wire between two tile tables
took 6.7 ns; detailed routing and extraction gave +0.068 ns on the same
netlist. Commit 043219f is the one that run 45 signs off. After run 45
found flat hold missed by 0.049 ns on this layout, the changes of runs 43
and 44 were taken back (commits af1d0bf and 168d59e); they remain in the
history at the commits named above.
