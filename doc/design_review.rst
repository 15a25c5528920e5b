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
     - top bench ``case=still,test=registers`` (first block row and frame,
       twice), ``case=wide,test=workload`` (block_cycles)
   * - R2
     - Tiles made for one block's window need about 84 beats a block in a
       pan, 336 per 256 cycles against the 256 that the R channel carries.
     - serious
     - Tiles are fixed 12 x 4 pieces of each plane, keyed by position and
       shared by every window and block. A tile is one 4-beat burst.
     - reference model counts (plan section 3.9), top bench
       ``case=wide,test=workload``
   * - R3
     - Each window needs 11 horizontally filtered rows for 8 output rows, so
       lanes of one horizontal sample take 352 cycles a block.
     - serious
     - ``LANES`` counts final samples and the horizontal stage is 11/8 as
       wide.
     - partition bench ``case=pan,test=workload,part=3,stall=0,latency=1``
       (block_cycles)
   * - R4
     - The output grid is 241 x 136 but the vector field 240 x 135, so edge
       blocks never start, and partition 3's extra block shifts the chain
       merge.
     - serious
     - The intake emits the replicated column and row. The chain merges and
       the merger count blocks from the frame geometry.
     - top bench ``case=still,test=registers``, ``case=twoframes,test=frames``
   * - R5
     - A vector of -2.25 pixels in column 0 reads the last sample of the row
       above, and row 0's halo reads before the plane's base address.
     - serious
     - Tile areas are clamped to the frame and every sample read is clamped
       (edge repetition).
     - top bench ``case=edges,test=frames``
   * - R6
     - Replicated edge windows took the block's own last vector, so the
       first request could not be prepared and 376 blocks a frame missed the
       latency.
     - moderate
     - A replicated window has the same patch as the window it copies, so
       its weight is folded into that window.
     - partition bench ``case=edges,test=latency,part=3,stall=0`` and
       ``case=edges,test=latency,part=0,stall=0`` (block_latency in every
       run)
   * - R7
     - 44 fill beats arrive back to back at banks that the read path uses
       176 of 256 cycles, and about 30 beats find no write cycle.
     - moderate
     - Fill writes take priority at the banks, the read path runs ahead
       through a short buffer, at most 8 bursts are outstanding for each
       partition, and a token acts only after every older beat is written.
     - top bench ``case=burst,test=frames``, partition bench
       ``case=burst,test=frames,part=0,stress,then=collide,tail_hold``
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
     - hold at every corner (not run yet), partition bench block_latency,
       first synthesis (run 01)
   * - C1
     - Four motions meet at a block. Each window needs 16 tiles per
       reference, 64 in all against 52 slots. The first request holds 48
       until block end and the second finds 4 free, so the partition stops.
     - serious
     - Each request's slots are released once its windows have been read,
       not at block end, so the phase-1 windows make room for window 4.
     - top bench ``case=collide,test=frames,stall=2,pause=1500``, partition
       bench ``case=collide,test=frames,part=2,full`` (the table runs full
       and phase 2 waits 563 cycles for the phase-1 release), protocol model
       S1
   * - C2
     - One oldest-first queue across partitions: partition 0's request
       waits for slots held by a block that waits for the merger, which
       waits for partition 3, whose younger request is never served.
     - serious
     - One table, lookup pipeline and queue per partition and reference.
       Releases are always accepted.
     - protocol model S2, top bench ``case=collide,test=frames,stall=2,pause=1500``
       (partition 3's vectors held back every row, so partition 2 runs ahead
       with a full table under pixel stalls)
   * - C3
     - One shared scheduler needs 128 lookups a block against the 64
       cycles that four partitions leave it.
     - serious
     - One table per partition and reference, and one lookup pipeline per
       partition serving its two tables. A block needs at most 128 lookups
       (the model counts at most 64 per reference) of the partition's 256
       cycles.
     - reference model counts, top bench ``case=wide,test=workload``
   * - C4
     - The latency counted from the second token hides the round trip of
       a phase-2 request: a still picture's last window needs no new tile,
       yet its first sample leaves about 50 cycles after its vector.
     - serious
     - A block whose window 4 lies inside a phase-1 window's tile area
       sends no phase-2 request and counts from its vector. Where window 4
       needs resident tiles outside the phase-1 areas, the fetch scheduler
       looks window 4 up at the intake while the partition waits for the
       block, and the token, marked as taken, reaches the partition ahead
       of the vector (plan section 3.4, run 38). Corner blocks other than
       (0, 0) send a notice so that they are taken too.
     - partition bench ``case=pan,test=latency,part=3,stall=0``, the
       edge-block runs and ``case=resident,test=resident`` (``make
       bench-part-open``, 18 cycles from the vector, run 38), which check
       corner takes too; top bench ``case=shear`` followed by
       ``case=split`` (a reference-1 miss); the partition's assertion that
       a taken token comes ahead of its vector
   * - C5
     - The scheduler allocates any free slot, but nothing tells the
       partition which slot holds a tile.
     - serious
     - Every ready token carries the slot lists of its request's windows,
       hits included, and the read path addresses the banks through them.
     - partition bench (its scheduler model allocates freely), every top
       bench run
   * - S3
     - Two misses in consecutive cycles both read the table before the
       first one's write and take the same slot (protocol model).
     - serious
     - The free-slot search skips every slot that stage 2 or 3 names.
     - protocol model ``lookup_plan``; the lookup pipeline's unit bench
       (16 misses in consecutive cycles); every top bench run (104 to 143
       back-to-back misses a run)
   * - S4
     - A hit on a slot that stage 2 is giving to another key reads the
       evicted tile (protocol model).
     - serious
     - Such a hit is taken as a miss through a mask of the slots being
       allocated, which gives the outcome of a stall and a new read.
     - protocol model ``lookup_plan`` (with a stall); the lookup pipeline's
       unit bench (``make bench-units``), which forces S4 with stage 2 and
       with stage 3 allocating. No top bench run reaches S4 from the ports.
   * - A1
     - The registers that the plan's cell estimate leaves out (tile tables,
       block accumulator, slot lists, filter rows, output buffer) need an
       outline of 12.9 mm2 at 62% utilization against 7 mm2.
     - serious
     - Open. The outline revision of plan section 5.3 weighs latch arrays,
       latch rings, direct-mapped tile tables and the output order of
       window 4 against a budget of 0.50 mm2 of placed cells for each
       partition and 0.60 mm2 for the top. It was reviewed as section 2
       lists.
     - first synthesis and floorplan of both levels (runs 01 and 02); area
       breakdown (run 21); the three attempts of plan section 5.3.4 (runs
       24 to 26, best 11.538 mm2)

2 Outline revision
==================

The outline revision of plan section 5.3 was reviewed by one reviewer who
had only the requirements and the revised plan, and who worked concrete
cases through it. The budget, the latch arrays' timing and cycle behaviour,
and the output order of window 4 held. The faults found are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Requests split by window, with two trackers, deadlock a still frame
       (8 x 2 blocks) at block (1, 1) of partition 0: window (1, 0) waits
       for the tracker of the request that window 4 reads through, which
       is released only after window 4.
     - serious
     - The direct-mapped lever needs four trackers for each partition
       (704 more holder bits, counted in its saving in plan section
       5.3.3), and states its release per window.
     - not covered: the lever is not among this revision's attempts; the
       protocol models would be run again before its RTL
   * - O2
     - Under a direct-mapped table, window (2, 1) with vector (0, +96)
       maps all its tiles onto the slots that window 4's read-through
       request (1, 1) holds, and waits on it while that request waits on
       window 4 (block (2, 2) of a 16 x 8 frame).
     - serious
     - Window 4 reads through a phase-1 window only when no later window
       maps another tile onto that window's slots; otherwise it sends its
       own request.
     - not covered: as O1
   * - O3
     - Under full scan, shift opens every latch word, so all words hold
       one pattern, and a single capture pulse tests neither the write
       decode nor the read select of a latch array.
     - serious
     - Plan section 5.3.5 defines a test of two capture pulses at the
       functional clock, one to write and one to read. Its coverage is not
       measured.
     - not covered: a four-state simulation of a stuck word enable under
       one and two pulses was not run
   * - O4
     - With every lever the placed cells come to 4.84 mm2 against 2.60,
       and the die to about 10.5 mm2. The partition's logic outside its
       stores alone exceeds its budget, and two lanes, the smallest size
       that the specification allows, would still need about 8 mm2 and
       512 cycles a block.
     - serious
     - None within this architecture. The conflict between the 7 mm2
       outline and the 256-cycle rate at four lanes stands open, and the
       attempts of plan section 5.3.4 give the best figure.
     - the attempts' synthesis runs (runs 24 to 26); the outline goal in
       signoff/pending
   * - O5
     - The direct-mapped index was given as the low bits of column and
       row, which puts a window's luma and chroma tiles in one slot, and
       48 slots are no power of two.
     - moderate
     - The index is the plane, ``tx mod 4`` and ``ty mod 6``, with a 12-bit
       tag (plan section 5.3.3).
     - not covered: as O1

3 Closure items
===============

The items that the closure of both levels found after the plan's reviews
are listed in the following table, each with the test or run that covers
it. Items that stay open stand in signoff/pending with their figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - A block whose window 4 needs resident tiles outside the phase-1
       areas waits for a phase-2 round trip, and its first beat leaves 26
       cycles after its last vector (design review C4).
     - serious
     - Fixed in the RTL after release 1.0 (run 38, the change of run 34
       written again). The top looks up window 4 at the intake when the
       owning partition waits for the block, and sends the token before
       the vector. The benches measure 18 cycles from the vector, corner
       blocks included, and the lookup-pipeline model covers the take.
       Both levels signed off with it in run 40 (partition PASS, top OPEN
       on its listed items), and the top's mutants stand at 24 of 30 (the lookup's miss flag without its reset, which
       no test at the ports can reach, item K6).
     - partition bench ``case=resident,test=resident`` (``make
       bench-part-open``, 18 cycles, run 38) and the latency runs; top
       bench ``case=shear`` followed by ``case=split``; lookup model
       variants ``lookup_intake_busy_tracker`` and
       ``lookup_intake_busy_pipe``
   * - K2
     - At the 1080p width the top measures 267 to 300 cycles a block
       against 256, and partition 3 alone 264 to 293 (774 runs each).
       Frames 16 blocks wide give 289 to 322, since the merger's order
       adds a quarter there.
     - serious
     - Open. Partition 3's lanes wait for filtered rows while fill writes
       hold the bank pair, and partitions 0 to 2 follow its row of 61
       blocks. Reads ahead of queued fill writes, with bursts spaced, gave
       271 cycles in a trial whose code was not kept (run 36). The
       merger's order bounds every partition at 258 cycles (15,488 lane
       cycles over 60 blocks), so 256 needs another block order than the
       specified one.
     - top and partition benches ``case=wide,test=workload`` and ``make
       bench-rate`` (run 52)
   * - K3
     - Flat clock skew of 0.741 ns at the slow corner, from a partition
       SRAM clock pin to a top register.
     - moderate
     - The row buffers' new place shortened the top's tree, whose sinks
       lie inside the partitions' spread. Each partition's SRAM clock
       buffers stand beside their taps' drivers, so that no tap wire loads
       a register tree net: 0.496 ns at slow and 0.240 ns at fast.
     - flat timing, both corners (runs 28, 53 and 54)
   * - K4
     - Six Metal2 spacing faults of 0.20 um at the turned row buffers'
       pins.
     - serious
     - The row buffers stand unturned with their pins facing across the
       intake's channel, so that pin wires leave along Metal2.
     - router DRC, sign-off routing and DRC (run 28)
   * - K5
     - The rule report's clock-layer rule finds pin-access jogs on Metal2
       and Metal3 on clock nets held to Metal4 and Metal5 (59 in the
       partition, 356 at the top).
     - moderate
     - Fixed in the flow after release 1.0 (runs 39 and 40). Most jogs lay
       where every Metal4 track over a trunk pin was under a supply strap,
       and the rest where another clock wire held the track. Trunk cells
       are mirrored or moved by the fewest sites to a place with a clear
       Metal4 track over each trunk pin, kept off the first clock track
       beside a strap, and fixed. Global routes stay on the track grid,
       trunks that still jog are routed again with their vias inside the
       pins, and the partition's clock pins are on Metal4. Earlier trials
       with a part of this removed the partition's 59 at a skew of
       0.684 ns (run 29), or left 4 and 94 (run 33) and then 1 and 1
       (run 37).
     - rule reports of both routed levels (runs 23, 28, 32 and 40); the
       trials of runs 29, 33, 37 and 39
   * - K6
     - Six top mutants survive (24 of 30 against 26).
     - minor
     - Each survivor was traced through the RTL, and none can change a
       port. No test was added. The sixth, the intake lookup's miss flag
       without its reset, is read only during a lookup and is loaded with
       0 at the first clock edge after reset, before a lookup can start.
       The command proves 2 further mutants equivalent.
     - the command's mutants check (runs 22, 32, 38, 40 and 41); ``make
       bench-formal`` for the sixth
   * - K7
     - The command and the kit's antenna deck do not judge nets across the
       partition's edge.
     - serious
     - A strict copy of the kit's deck runs on both GDS files as an own
       check, and the command's gap is listed as a tool item, which its
       version 1.6d still states.
     - ``make part-antenna``, ``make top-antenna`` (runs 27 and 32)
   * - K8
     - ``make signoff`` had never run end to end in one command.
     - moderate
     - It ran in a clean checkout (run 23), where the top's whole run was
       killed for memory and repeated on the same layout. The target now
       overlaps its phases, and ran whole in one command on the release
       commit in 2 h 12 min, and again after the intake lookup and the
       clock-layer fix (run 40), on the utilization trial (run 45), and
       on the mended RTL in 1 h 37 min (runs 49 and 51), and with the
       SRAM clock taps and the spread merger in 1 h 48 min (run 54).
     - runs 23, 32, 40, 45, 49, 51 and 54
   * - K9
     - Utilization at placement was 59.0% at the top, outside 62% +/- 3.
     - minor
     - Closed. The cause was the east strip's empty rows, which the
       floorplan check counts and the outline's estimate left over. The
       floorplan sizes the west strip over every free row at 1.5:1, keeps
       the row channel's mouth into the east strip free of logic and pads
       the merger's cells, and the top's ECO round repairs hold at the clk
       input ports with 0.15 ns more margin, which flat timing needs there.
       Placement starts at 61.1%.
     - floorplan check and flat timing (runs 48, 49 and 54)

