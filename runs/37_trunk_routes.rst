.. ===========================================================================
.. 37_trunk_routes.rst : trunk routes on the track grid and inside pins
.. ===========================================================================

================================
Run 37: Trunk pins, attempt 3
================================

This is the third attempt at the clock-layer exceptions, on branch
``trunk-pins`` after attempt 2 (run 33). Two causes remained once the trunk
cells stood clear of the straps. In the crowded partition the global router
left the track grid on the upper layers, which cut its congestion rounds
short (9 rounds, 3,637 overflow tracks and 7.03 M um of wire, against 37
rounds, 1,939 tracks and 6.35 M um on the grid). Trunks laid off the grid
then reached their pins by Metal3 jogs, and the repair on those global
routes lost the slack of run 33. Elsewhere the detailed router joined a
trunk from another part of a buffer's output pin, even where the track over
the pin was free, and the wide clock rule (0.56 um spacing against the
0.48 um pitch) kept trunks off tracks beside other wires.

Change
======

The flow now holds global routing to the track grid at both levels. After
detailed routing, each trunk net that the rule would count is routed again,
up to three times, with its vias up to Metal3 kept inside the pin, and from
the second call on together with the Metal4 wires beside its pins. The
partition's ``clk`` and ``ring_clk`` pins moved from Metal2 to Metal4 at the
same place, so the top's trunks need no Metal2 jog into them. The changes
are commits e8c2a6e and 1489ee0 on the branch. Each level was run from its
floorplan (partition) or clock tree (top) through routing, the ECO round and
the rule report. The top kept the release's netlist, and a top synthesized
again against the new partition views was checked only to detailed routing
(1 exception, no DRC marker).

Results
=======

The figures are listed in the following table, with sign-off slack from the
command's timing checks (``--only``) on each layout.

====================================  ==============  ==============  ==============
Figure                                Release 1.0     Attempt 2       Attempt 3
====================================  ==============  ==============  ==============
Partition exceptions                  59              4               1
Partition slack before the ECO        +0.070 ns       -0.826 ns       -0.177 ns
Partition sign-off setup, hold        +0.157, +0.100  +0.056, +0.076  +0.081, +0.079
Partition skew (clock report)         0.457 ns        0.431 ns        0.511 ns
Top exceptions                        411             94              1
Top sign-off setup, hold              +0.272, +0.075  +0.054, +0.102  +0.071, +0.104
Top skew (sign-off, own registers)    0.211 ns        0.230 ns        0.287 ns
Router DRC, both levels               0               0               0
====================================  ==============  ==============  ==============

The partition's last exception is a trunk whose only usable track lies
beside the Metal4 of two other clock nets, which come back there after
being routed again. The top's is a trunk cell that found no clear place
within 12 sites. Setup was not recovered: the slack before the ECO round
follows the global routes of the crowded partition, which change with any
change of placement or pins, and the round repairs only to its 0.05 ns
margin. The partition's long leaf net into the capture gate of bank 2 grew
from 1.74 mm to about 2.4 mm on the grid, which raised its skew.

The sign-off command then ran whole on the partition of attempt 3, with
``--record`` on the branch, from 09:48 to 10:13::

    SIGNOFF PASS obmc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It measured setup +0.081 ns, hold +0.079 ns, its own skew 0.439 ns, 81.5 mW
and no DRC marker, and the rule report on the same layout found the one
exception of the table::

    rule 3: net clknet_4_2__f_clk: 1.200 um on Metal3 (995.760 1230.600) to (996.960 1230.600)
    total exceptions 1

Not run: the top's whole sign-off run, the top's GDS, the strict antenna deck and
flat timing on the new layouts. The attempt is not in release 1.0, and both
rule items stay listed with their release figures and the attempt's.

The branch ``trunk-pins`` was not kept in the repository, so commits
e8c2a6e and 1489ee0 cannot be checked out. Run 39 writes attempts 2 and 3
again on the main line from runs 33 and 37 and takes them into the flow.
