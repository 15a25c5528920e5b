.. ===========================================================================
.. 08_rebuild.rst : both levels rebuilt on the current RTL
.. ===========================================================================

======================================
Run 08: Rebuild on the current RTL
======================================

Both levels were rebuilt from synthesis on the RTL of the merger change
(partition RTL of 08:04, 64 um capture channels), the partition through
detailed routing and the top through global routing, with the flow checks,
the early sign-off checks, the floorplan and rule checks, the clock report
and the logic checks. Four threads a tool run.

The figures are listed in the following table.

============================  ========================  ========================
Figure                        Partition                 Top
============================  ========================  ========================
Cells / registers             46,533 / 13,704           57,402 / 17,790 (own)
Outline                       1,737.60 x 1,481.76 um    4,495.20 x 3,024.00 um
Area                          2.575 mm2                 13.593 mm2 (limit 7)
Utilization at placement      61.4% padded              61.6% padded
Placed WNS func / shift       +0.262 / +0.633 ns        -0.236 / -0.236 ns
After global route            -                         -0.489 ns, 1 edge over
After detailed route          -0.167 ns, hold +0.096    not run
Router DRC                    0                         not run
Insertion delay / skew        2.072 / 0.669 ns          not built
Rule report                   0 / 0 / 58                0 / 0 / trunk unrouted
Early sign-off                PARTIAL, nothing failing  PARTIAL, nothing failing
============================  ========================  ========================

The merger's local copy of the frame settings moved the top's placed WNS
from -0.919 to -0.236 ns. The remaining worst paths at the top are the
clk-domain reset into partitions 2 and 3 (3.44 ns against the 3.2 ns share
of the split bound) and, at global route, the merger's clock gate enables,
which take the reset as data so that the gates open during reset.

The routed partition misses setup by 0.167 ns at about ten endpoints of the
scheduler's range unit (``half_word_high``), where column arithmetic and
clamp share a cycle, and its clock-layer rule shows 58 pin-access jogs on
Metal3. Both are open items. The SRAM clock pins arrive 0.08 to 0.20 ns
before the mean flop arrival (limit 0.3, design review R10).
