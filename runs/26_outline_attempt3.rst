.. ===========================================================================
.. 26_outline_attempt3.rst : outline attempt 3, two lanes
.. ===========================================================================

================================
Run 26: Outline attempt 3
================================

The third attempt synthesizes attempt 2 with ``LANES`` at 2, the smallest
size that the specification accepts, to find how much of the gap the lanes
hold. Two lanes need 512 cycles a block (plan section 3.9), so the attempt
gives up the block rate and serves as a bound, not as a revision.

==========================  =====================  =====================
Figure                      Attempt 2, 4 lanes     Attempt 3, 2 lanes
==========================  =====================  =====================
Partition cells             51,872                 48,614
Partition flops, latches    4,884, 9,376           4,720, 9,376
Partition placed cells      1,017,158 um2          973,598 um2
Partition die               1,593.60 x 1,360.80    1,584.00 x 1,330.56
Die                         11.538 mm2             11.290 mm2
==========================  =====================  =====================

Two lanes take only 4% of the partition's placed cells away, against the
third of the cells that the specification expects, because the stores, the
read path and the scheduler do not scale with the lanes. The die stays 4.3
mm2 over the limit.

After three attempts the outline stays listed with its best figure of
11.538 mm2 at four lanes (run 25). What limits it is the partition's logic
outside its stores (0.649 mm2 as placed at freeze, plan section 5.3.1) and
its 9,376 store latches (0.289 mm2), against a budget of 0.50 mm2 of
placed cells. Closing the outline needs a datapath with fewer and shallower
stores, which is a new architecture, and the conflict with the 256-cycle
rate at four lanes stands open (design review O4).
