.. ===========================================================================
.. 01_first_synthesis.rst : first synthesis of both levels
.. ===========================================================================

=============================
Run 01: First synthesis
=============================

Both levels were synthesized at full size from the first complete RTL
(partition at ``LANES`` 2, 4 and 6 with high effort, top with the
partitions as black boxes), at the slow corner with the technology LEF.

The counts are listed in the following table.

==============  ========  =========  ==========================  =====================
Netlist         Cells     Registers  Area (um2, SRAMs included)  Synthesis estimate
==============  ========  =========  ==========================  =====================
obmc_part, 2    44,091    12,273     1,280,397                   misses by 0.37 ns
obmc_part, 4    48,235    13,324     1,364,309                   misses by 0.54 ns
obmc_part, 6    51,839    13,476     1,403,388                   misses by 0.71 ns
obmc (own)      74,193    22,222     not separated               misses by 0.16 ns
==============  ========  =========  ==========================  =====================

Every count is far above the plan's 27,500 and 20,000. Registers dominate:
at the top the eight tile tables hold 15,368 of them (keys, use counts,
pipeline and slot-list staging), and in the partition the accumulator
(2,944), slot-list contexts (about 1,700), filter row stores (1,792) and
output buffer (1,280). A first trial without the technology LEF took the
library's wire-load model and doubled the top.

``LANES`` stays at 4. It is the value whose modelled block time meets 256
cycles with the count nearest the plan's 27,500 (2 lanes need 512 cycles;
6 lanes meet the time but add 3,600 cells).

The cell counts give the outline of run 02, which misses the 7 mm2 limit.
That item is open (plan review A1).
