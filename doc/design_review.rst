.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

==========================
Seaspray-OBMC Plan Review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan and its later
changes followed. Each finding that held is listed in the following table
with its failing case, its severity, the fix, and the bench run or flow run
that covers it. Bench runs are named as the sign-off command names them
(their plusargs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Vectors served in raster order leave partitions 1 to 3 idle while
       partition 0 fills its cache, and the merger waits for partition 1's
       first block, so the unit hangs within three blocks.
     - serious
     - Each partition stores its stripe's vectors for three rows in 46
       reserved words of each bank and paces itself with two-phase requests
       on the westward request chain. ``vec_ready`` follows the partitions'
       room.
     - top bench ``case=still,test=frame`` (first block row and frame),
       ``case=pan,test=workload`` (block_cycles)
   * - R2
     - Tiles made for one block's window need about 84 beats a block in a
       pan, 336 per 256 cycles against the 256 that the R channel carries.
     - serious
     - Tiles are fixed 12 x 4 pieces of each plane, keyed by position and
       shared by every window and block. A tile is one 4-beat burst.
     - reference model counts (plan section 3.9), top bench
       ``case=pan,test=workload``
   * - R3
     - Each window needs 11 horizontally filtered rows for 8 output rows, so
       lanes of one horizontal sample take 352 cycles a block.
     - serious
     - ``LANES`` counts final samples and the horizontal stage is 11/8 as
       wide.
     - partition bench ``case=pan,test=workload`` (block_cycles)
   * - R4
     - The output grid is 241 x 136 but the vector field 240 x 135, so edge
       blocks never start, and partition 3's extra block shifts the chain
       merge.
     - serious
     - The intake emits the replicated column and row. The chain merges and
       the merger count blocks from the frame geometry.
     - top bench ``case=still,test=frame``, ``case=twoframes,test=frame``
   * - R5
     - A vector of -2.25 pixels in column 0 reads the last sample of the row
       above, and row 0's halo reads before the plane's base address.
     - serious
     - Tile areas are clamped to the frame and every sample read is clamped
       (edge repetition).
     - top bench ``case=edges,test=frame``
   * - R6
     - Replicated edge windows took the block's own last vector, so the
       first request could not be prepared and 376 blocks a frame missed the
       latency.
     - moderate
     - A replicated window has the same patch as the window it copies, so
       its weight is folded into that window.
     - partition bench runs on edge blocks (block_latency in every run)
   * - R7
     - 44 fill beats arrive back to back at banks that the read path uses
       176 of 256 cycles, and about 30 beats find no write cycle.
     - moderate
     - Fill writes take priority at the banks, the read path runs ahead
       through a short buffer, at most 8 bursts are outstanding for each
       partition, and a token acts only after every older beat is written.
     - top bench ``case=burst,test=frame``
   * - R8
     - Two facing SRAM pairs side by side need 1,569 um in a 1,420 um
       partition, and a 30 um capture channel cannot carry 280 wires.
     - serious
     - The pairs are stacked against the south edge with 50 um capture
       channels.
     - partition placement and global route, floorplan check
   * - R9
     - A 1,010 um partition placed MX shifts its Metal5 tracks by 0.32 um
       against the reserved period.
     - moderate
     - Metal5 tracks follow the LEF pitch from the die origin at every
       level, and the partition's height keeps its reserved tracks on the
       top's in R0 and MX.
     - manufacturability rule report on the top
   * - R10
     - The SRAM read budget was mis-added (6.27 ns of 6.45 ns, not 5.87).
     - moderate
     - The capture register loads the SRAM output alone, and the SRAM
       clock may arrive up to 0.3 ns early.
     - slow-corner setup on the capture registers at placement
   * - R11
     - AR outputs balanced to the partitions' clock arrival would miss
       their budget when counted from the clock pin.
     - none
     - Port budgets count from the mean clock arrival, and port registers
       lie within 300 ps of it (500 ps with macros).
     - sign-off timing checks of port budgets and clocks in both modes
   * - R12
     - SRAM input hold of 0.8 to 1.05 ns, the 18-cycle latency only with a
       first beat of four luma samples, and the outline only while padded
       cells average at most 23.9 um2.
     - minor
     - Hold at every corner, the fixed first beat, and the cell count of
       the first synthesis.
     - hold at every corner, partition bench block_latency, first
       synthesis record
