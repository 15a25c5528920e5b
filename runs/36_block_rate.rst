.. ===========================================================================
.. 36_block_rate.rst : fill beats behind the read path
.. ===========================================================================

================================
Run 36: Block rate, attempt 1
================================

At the 1080p width the top measures 292 cycles a block against 256 (run
22). A probe of partition 3, bound into a bench build and not kept,
confirmed the split of run 22. Per block the lanes need 253.9 cycles and
wait 23.0 while fill writes hold the bank pair, 9.8 while rows are still in
the read pipeline and about 1 for other causes. Fill beats arrive back to
back, up to 8 bursts for a partition, and every write took the banks ahead
of the read path, so a run of beats stopped the reads until their lead over
the lanes ran out.

Change
======

On branch ``block-rate-fill-queue`` (commit b9f185c) the partition gives
the read path priority at the banks. Its fill and token beats wait in an
8-entry queue in arrival order, so a token still acts only after every
older beat is written. A beat that reaches a full queue writes the head and
holds the read path for that cycle, since the fill chain has no
backpressure. The fetch scheduler starts each partition's bursts at least 8
cycles apart, so that its beats take at most half of the partition's bank
cycles. The plan (sections 3.5, 3.6 and 3.9) and the interface notes were
changed with the RTL.

Results
=======

Partition 3's fill stalls fell to 2.6 cycles a block. Its lanes still wait
6.9 cycles in the read pipeline after window and plane changes and 3.1 for
window 4's token, which the spacing delays. The variants tried are listed
in the following table, as the top bench's wide and narrow figures.

==========================================  ======  ======
Variant                                     Wide    Narrow
==========================================  ======  ======
Release 1.0                                 292     305
Reads first, fill queue of 4                288     302
Fill queue of 8                             282     300
Fill queue of 16 and a half-row buffer      267     300
Fill queue of 4, bursts 8 cycles apart      275     316
Fill queue of 8, bursts 8 cycles apart      271     311
Bursts 12 cycles apart, queue of 4 or 8     273     324
==========================================  ======  ======

The chosen variant gives the figures of the following table.

=====================================  ===================  ===================
Figure                                 Release 1.0          Branch
=====================================  ===================  ===================
Block cycles at the 1080p width        292                  271
Block cycles, 16-block pan             305                  311
Partition bench block cycles, latency  237, 18              234, 18
Open latency case                      26                   26
Benches, both levels                   pass                 pass
Top mutants, all and control           25, 15               24, 14
Partition mutants, all and control     29, 18               29, 17
Partition cells (registers)            47,715 (13,753)      48,648 (14,789)
=====================================  ===================  ===================

The attempt does not reach 256, and cannot in the merger's block order.
Partition 3's row holds 60 four-window blocks and one two-window block, or
15,488 lane cycles, and partitions 0 to 2 follow that row through the
merger, so no partition can average below 15,488 / 60 = 258 cycles a block.
Meeting 256 at the 1080p width needs another block order at the output or
another split of the last block column, both of which change the
specification.

The top lost two mutants of the same draw that the changed traffic no
longer exposes (a tile table's holder bit and window 4's late vector), and
gained a control survivor that only reverts the bank priority. The narrow
pan's rise comes from the burst spacing and was not traced. Not run: the
layout of either level, gate-level simulation, equivalence and power.

The branch ``block-rate-fill-queue`` was not kept in the repository, so
commit b9f185c cannot be checked out, and the figures above are all that
remain of the attempt. It was not written again: it leaves the goal unmet,
costs a top mutant (24 of 30) and 1,036 partition registers, and makes the
narrow pan slower.
