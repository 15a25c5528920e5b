.. ===========================================================================
.. 11_top_route.rst : top clock tree and routing
.. ===========================================================================

=================================
Run 11: Top clock tree and routing
=================================

The top was taken through clock tree, global route and detailed route for
the first time, on the abstract and timing views of the routed partition
(run 12). Four threads a stage, eight for the detailed router.

Clock tree
----------

The tree builder balanced the partitions' clock pins against the top's
registers with the insertion delay of the partition's view. The partition
pins were clocked at 1.00 to 1.19 ns and the top's registers at 3.0 to
3.4 ns (slow corner), 4,205 buffers for 17,556 sinks, so that the
registers inside the partitions, about 2 ns behind their pins, arrive with
the top's.

Merger placement
----------------

The first placement on the routed views split the merger: 54 of its 149
named cells went to the west strip, beside the fetch scheduler, and the
rest stayed in the 60 um east strip. After the tree, setup missed by
1.55 ns from ``u_merge.space`` to ``u_merge.in_block`` through three long
inverter chains across the die. The attempts that followed are listed in
the following table.

=====================================================  ===============  ==========================
Attempt                                                Placed WNS       Global route
=====================================================  ===============  ==========================
Region over the whole east strip, merger registers     -32.87 ns        1,146 nets short of tracks
Merger kept as a module, region of 1,200 um            +0.023 ns        298 nets short of tracks
East strip 150 um, region of 600 um                    -20.96 ns        overflow over the die
East strip counted for the merger only, fenced         +0.338 ns        495 nets short of tracks
East strip 150 um, region of 400 um, fenced            -0.025 ns        198 nets short of tracks
Module kept, no region, west strip 930 um              -2.340 ns        -5.358 ns after repair
Module kept, no region, west strip 970 um              -0.580 ns        +0.317 ns after repair
=====================================================  ===============  ==========================

A region kept the merger whole but crowded its wires into the strip, whose
60 to 150 um give about 125 to 300 tracks along it, and the repair buffers
of the partitions' east pins into the row channel's end. With a west strip
sized as if the east strip's rows served all the top's cells (930 um), the
placer spread the fetch scheduler's eastern tile tables into the east strip
and the merger across the die again. The floorplan now sizes the west strip
for the top's cells less the merger, and puts the pixel port in the middle
1,200 um of the east edge. Utilization over every row of the top is then
59.0%, outside the floorplan check's 62% +/- 3, and listed.

Detailed route
--------------

Every detailed route ended with four to six Metal2 spacing faults at the
turned row buffers, 0.16 to 0.36 um east of the pin edge, between a data
output pin and its neighbouring bit-mask pin, 0.25 um apart. The router
enters these pins across the Metal2 direction. Two further calls, each
after removing the faulty nets' wires, one of them letting wires leave the
tracks, kept the same faults. Because the route did not close, the router
did not cure antennas, and 304 nets broke the ratio. Metal jumpers on the
detailed routes then cured all but 7 of them.
