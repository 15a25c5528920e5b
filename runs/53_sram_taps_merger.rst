.. ===========================================================================
.. 53_sram_taps_merger.rst : SRAM clock taps, merger spread, trunk check
.. ===========================================================================

==========================================
Run 53: SRAM clock taps and the merger strip
==========================================

Run 51 missed the flat clock skew (0.798 ns against 0.7) and left one
clock-layer exception on the routed top. Three changes went into one build
of both levels, which ran in the main work tree from the partition's clock
tree through the top's GDS, followed by the sign-off command's timing group
on both levels (``--only timing``), the own flat timing and the partition's
clock report.

The partition's SRAM clock taps of run 50 are back (commit 385c04d). Each
SRAM clock buffer stands beside its tap's driver and drives the long wire
itself, so bank 1's 1.2 mm tap no longer loads the tree net of the
partition's latest register.

With those partition views, run 50's top had missed setup by 7.3 ns after
repair at placement. The path ran from ``u_merge/in_north`` through 20
buffers that stood in the row channel up to 3.5 mm west of their loads, and
the reset tree to the merger crossed the die three times. The merger's
cells had been moved into the 50 um east strip at the heights that global
placement gave them, where they filled about 500 um of it to about 90% of
its sites with their padding. Repair found no room beside its loads and
placed its buffers in the channel. The top's placement now spreads the
merger's cells, in their order in y, over 55% of the strip's sites about
the channel's mouth (commit 7cd2e95).

The flow's trunk check measured a jog's distance to a pin from the pin's
bounding box, and the rule report from its shapes. A clock buffer's
L-shaped output reaches 0.5 um past its shapes in the box, so the 0.12 um
Metal3 pad on ``clknet_0__002414_`` passed the flow. The check now reads the
pins' shapes (commit 5637ce7) and finds that pad on run 51's database.

.. code-block:: text

   Merger cells spread over 659 um of the east strip, 658 um below the row
     channel, 18189 um2 padded in 50.2 um of rows
   Trunk nets with jogs below Metal4 after 3 rounds: 1
   Trunk cells mirrored for jogs of the routed database: 1
   rule 3 clock layers       exceptions        0   clock nets above the last
     buffer level: 1545, allowed layers Metal4, Metal5, TopMetal1

The figures are listed in the following table, with run 51 for comparison.

===================================  ==============  ==============
Figure                               Run 51          Run 53
===================================  ==============  ==============
Partition skew, own report           0.609 ns        0.385 ns
Partition setup, hold (sign-off)     +0.094, +0.123  +0.048, +0.121
Top setup at placement (router)      -0.226 ns       +0.437 ns
Top setup at clock tree (router)     +0.046 ns       +0.115 ns
Top setup, hold (sign-off)           +0.082, +0.104  +0.063, +0.092
Flat setup func, shift               +0.082, +0.475  +0.048, +0.588
Flat hold                            +0.104 ns       +0.092 ns
Flat insertion, slow                 3.590 ns        3.471 ns
Flat skew, slow and fast             0.798, 0.366    0.496, 0.240
Rule report, routed top              1               0
Utilization at placement, top        61.2%           61.1%
===================================  ==============  ==============

The flat skew and the routed top's rule report now meet their limits, and
their pending rows were removed. The flat skew spans from bank 2's SRAM
clock in partitions 2 and 3 to a tile table register of the top. The rest
of the sign-off command (bench, mutants, DRC, LVS, power and the rest) did
not run on this build, and ``make signoff`` in a clean checkout follows as
run 54.
