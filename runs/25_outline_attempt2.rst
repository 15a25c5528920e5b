.. ===========================================================================
.. 25_outline_attempt2.rst : outline attempt 2, latch rings
.. ===========================================================================

================================
Run 25: Outline attempt 2
================================

The second attempt adds the block accumulator to attempt 1: each lane's
ring becomes a latch array with a reset read pointer (commit d675a3b of the
branch ``outline-attempts``). A step reads the oldest sum at the pointer and
writes the newest into the word read one step earlier, so the ring keeps one
word more than its sums (64 against 63). With 63 words the read and the
write met on one word at one edge, and all twelve partition runs failed on
pixels (736 mismatches in the workload run).

Both benches and the lookup unit bench pass with the frozen RTL's output,
and the synthesized partition is proved equal to its RTL. The figures are
listed in the following table.

==========================  =====================  =====================
Figure                      Attempt 1              Attempt 2
==========================  =====================  =====================
Partition flops, latches    7,724, 6,432           4,884, 9,376
Partition cells             48,058                 51,872
Partition placed cells      1,072,397 um2          1,017,158 um2
Partition die               1,641.60 x 1,375.92    1,593.60 x 1,360.80
Die                         11.906 mm2             11.538 mm2
==========================  =====================  =====================

``make top-floorplan`` on the commit then built the partition from
synthesis through its routing, ECO round and views (803 s on eight layout
threads), synthesized the top and derived the same outline from the
partition's own abstract::

    outline: 4147.20 x 2782.08 um, 11.538 mm2, aspect 1.49, cells 1269278 um2 (padded 1329930), west strip 870.0 um

The routed partition with its latch arrays reached -0.025 ns of setup slack
(0.034 ns total) and +0.114 ns of hold on the router's own extraction after
its ECO round, with no router DRC fault. Its timing was not taken through
the sign-off command.

The rings save 55,239 um2 of placed cells a partition, 5.2%, for 92 read
multiplexer bits a lane. The die of 4,147.20 x 2,782.08 um is the best
figure that keeps the 256-cycle rate, and misses 7 mm2 by 4.5 mm2. With
every store a latch array, the partition's placed cells are still twice its
budget of 0.50 mm2.
