.. ===========================================================================
.. plan.rst : Seaspray-OBMC specification and implementation plan
.. ===========================================================================

===================================
Seaspray-OBMC Specification
===================================

1 Design
========

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter. It builds each interpolated frame from the two source
frames around it, using one forward and one backward quarter-pel vector for
every 8x8 block. It is implemented in IHP SG13G2 at 155 MHz as one top level,
``obmc``, and four identical hardened partitions, ``obmc_part``.

The levels are listed in the following table.

===========  =============  ==========================  ================  ======================
Level        Module         Instances                   Planned cells     SRAMs
===========  =============  ==========================  ================  ======================
obmc         ``obmc``       1                           20,000 own logic  2 vector row buffers
obmc_part    ``obmc_part``  ``u_part0`` to ``u_part3``  27,500            4 tile-cache banks
===========  =============  ==========================  ================  ======================

All 18 SRAMs are RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um) behind
the wrapper ``obmc_sram_256x64``. Clock gates sit behind ``obmc_clock_gate``
(sg13g2_slgcp_1) and synchronizers behind ``obmc_sync``.

The sizing parameter ``LANES`` of ``obmc_part`` is the number of final
interpolated samples per clock. It is even, and half of the lanes serve each
reference frame. Section 3.9 gives the block time that it sets.

2 Function
==========

2.1 Frame geometry
------------------

A frame is ``VW`` x ``VH`` vector blocks of 8x8 luma pixels, so it is
``8*VW`` pixels wide and ``8*VH`` rows high. At 1080p ``VW`` is 240 and ``VH``
is 135. ``VW`` must be a multiple of 4 from 8 to 240, and ``VH`` lies from 2
to 135. The stripe width is ``S = VW/4`` output block columns.

Video is 10-bit 4:2:2. The chroma planes have ``4*VW`` samples a row and the
full number of rows.

2.2 Vectors
-----------

A vector pair is 64 bits. Each component is a 16-bit two's complement value
in quarter-pel luma units.

=======  ==================================
Bits     Field
=======  ==================================
15:0     forward horizontal ``fx``
31:16    forward vertical ``fy``
47:32    backward horizontal ``bx``
63:48    backward vertical ``by``
=======  ==================================

The forward vector points into reference 0 and the backward vector into
reference 1. The full range is accepted.

2.3 Vector median
-----------------

The intake smooths the raw field with a 3x3 vector median, separately for the
forward and the backward vectors. The neighbourhood of block (r, c) is the nine
blocks (r+dr, c+dc) for dr and dc in -1, 0, +1, with each coordinate clamped to
the frame (edge replication). The candidates are numbered 0 to 8 in this order:
the centre first, then the eight others in raster order. For each candidate k
the cost is the sum over all nine vectors of the L1 distance
``|x_k - x_m| + |y_k - y_m|``, computed without overflow. The smoothed vector
is the candidate with the lowest cost, and the lowest number wins a tie.

The smoothed field is extended to 241 x 136 at 1080p. Column ``VW`` repeats
column ``VW-1`` and row ``VH`` repeats row ``VH-1``.

2.4 Output blocks and windows
-----------------------------

Output blocks are offset by half a block from the vector grid. Output block
(i, j), for i from 0 to ``VH`` and j from 0 to ``VW``, covers luma pixels
x = 8j-4+u and y = 8i-4+v for u and v from 0 to 7. Its chroma samples are
xc = 4j-2+uc for uc from 0 to 3, on the same rows.

The windows of block (i, j) are those of vector blocks (a, b) with
a in {i-1, i} and b in {j-1, j}, each clamped to the frame
(``a' = min(max(a, 0), VH-1)``, likewise b). Windows that clamp to the same
vector block are one window, and their weights add.

The raised-cosine window weight table, in 64ths, is the following.

======  ====================================================
n       0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
w[n]    1   5  14  26  38  50  59  63  63  59  50  38  26  14   5   1
======  ====================================================

Note that w[n] + w[n+8] = 64 for every n. For luma column u the horizontal
weight of window column b = j is w[u] and that of b = j-1 is w[u+8]. Rows take
w[v] for a = i and w[v+8] for a = i-1. For chroma column uc the horizontal
weights are those of luma column u = 2uc. After clamping, a window's
horizontal weight ``WX`` is the sum of the weights of the columns that map to
it, and its vertical weight ``WY`` likewise. Its 2-D weight is
``W = WX * WY`` (0 to 4096), and the weights of a block's windows sum to 4096
at every sample.

The block's last vector is (i, j) of the extended field. Window 4 of the block
is the clamped (i, j). The other distinct windows, in the order
(i-1, j-1), (i-1, j), (i, j-1) with duplicates and copies of window 4 left
out, are the phase-1 windows (none, one or three).

2.5 Interpolation
-----------------

Each window predicts the block's samples from each reference with its own
vector. For luma, with vector (vx, vy), the integer position is
``xi = x + (vx >>> 2)`` and ``yi = y + (vy >>> 2)``, and the phases are
``px = vx & 3`` and ``py = vy & 3``. For chroma the horizontal vector is
``cvx = vx >>> 1`` (quarter chroma samples), so ``xi = xc + (cvx >>> 2)`` and
``px = cvx & 3``, and the vertical part is as for luma.

Every sample read at (xs, ys) is clamped to the plane: xs to 0 .. width-1 and
ys to 0 .. ``8*VH``-1. The reference therefore behaves as if edge samples were
repeated without end.

The 4-tap filters, in 64ths, are listed in the following table. Tap k applies
to integer position xi-1+k (or yi-1+k).

=====  =====  =====  =====  =====
Phase  Tap 0  Tap 1  Tap 2  Tap 3
=====  =====  =====  =====  =====
0        0     64      0      0
1       -4     54     16     -2
2       -4     36     36     -4
3       -2     16     54     -4
=====  =====  =====  =====  =====

The horizontal pass gives ``h = sum(c[px][k] * s[ys][xi-1+k])`` (18-bit
signed) and rounds it to ``h' = (h + 8) >>> 4`` (14-bit signed). The vertical
pass gives ``v = sum(c[py][k] * h'[yi-1+k])`` (21-bit signed) and the
prediction ``p = clip((v + 128) >>> 8, 0, 1023)``. A whole-sample vector
therefore returns the reference sample unchanged.

2.6 Blending
------------

Each output sample is

``out = (sum over windows of W * (p0 + p1) + 4096) >> 13``

where p0 and p1 are the window's predictions from reference 0 and reference 1.
The sum is at most 23 bits and the result lies in 0 to 1023.

2.7 Output order
----------------

A block leaves as 32 beats of four 10-bit samples, sample 0 in bits 9:0. For
each row v from 0 to 7 there are four beats, listed in the following table.

=====  ==========================================
Beat   Samples
=====  ==========================================
4v     Y(0,v) Y(1,v) Y(2,v) Y(3,v)
4v+1   Y(4,v) Y(5,v) Y(6,v) Y(7,v)
4v+2   Cb(0,v) Cr(0,v) Cb(1,v) Cr(1,v)
4v+3   Cb(2,v) Cr(2,v) Cb(3,v) Cr(3,v)
=====  ==========================================

Blocks leave in the following order. For each output row i, and for each
block index k from 0 to S-1, the blocks (i, k), (i, S+k), (i, 2S+k) and
(i, 3S+k) follow each other. Block (i, ``VW``) follows the row's last group
alone. Blocks are emitted whole, and the frame writer discards samples outside
the frame.

2.8 Reference frames in memory
------------------------------

Each reference has a luma plane and an interleaved CbCr plane (Cb0 Cr0 Cb1 Cr1
and so on), both ``8*VW`` samples wide. Both are stored tiled. A tile is 12
samples by 4 rows and takes 64 bytes, one 128-bit beat a row. Sample k of a
beat lies in bits 10k+9 to 10k, and bits 127 to 120 are zero. Tile (tx, ty)
holds samples 12tx to 12tx+11 of rows 4ty to 4ty+3, and lies at

``base + (ty * STRIDE + tx) * 64``

where ``base`` is the plane's base address (64-byte aligned) and ``STRIDE`` is
the number of tile columns of a row, at least ``ceil(2*VW/3)``. A tile is one
4-beat INCR burst.

3 Architecture
==============

3.1 Units
---------

The top holds the following units.

=================  ================================================================
Unit               Work
=================  ================================================================
``obmc_intake``    vector port, 3x3 median with two row buffers, smoothed vector chains
``obmc_fetch``     request queues, tile tables and lookup pipelines, AXI AR
``obmc_distrib``   AXI R routing by ID, fill chains, ready tokens
``obmc_merge``     pixel port, block order of the two pixel chains
``obmc_ring``      register ring node and configuration registers
=================  ================================================================

Each partition holds the vector store and request logic, the tile cache, the
read path, ``LANES`` filter lanes, blending and accumulation, the output buffer
with the pixel chain merge, and its ring node.

3.2 Chains
----------

The partitions sit in two rows. P0 and P2 form the south chain and P1 and P3
the north chain. Smoothed vectors and fill beats travel east along a chain
from the top, pixels travel east to the merger, and requests travel west to
the top. Every hop is registered. The register ring passes the top node, then
P0, P1, P2 and P3.

3.3 Vector store and pacing
---------------------------

The intake sends each smoothed vector, with its row and column, on every chain
whose partitions need it. Partition p needs columns pS-1 to pS+S-1 (from 0 for
P0). P3 also receives the replicated column ``VW``, which only triggers its
last block of a row, as row ``VH`` does in every partition. A partition
stores the pairs of its 61 columns for three rows in words 210 to 255 of its
four banks (entry n = (row mod 3) * 61 + c - pS + 1, bank n mod 4, word
210 + n/4, so P0's local column 0 is unused). It accepts a vector of row r
(r of 3 or more) only once block row r-2 has been read. It accepts a frame
header only once the last beat of its previous frame has left ``pix_out``
and the last release of that frame is on its way out on ``req_out``, where it
may still wait for ``req_out_ready``, so ``vec_ready`` follows the
partitions' progress.

Partition p works through its blocks in raster order: rows 0 to ``VH``,
columns pS to pS+S-1, and for P3 also column ``VW``. For each block it sends
two requests westward:

- phase 1, once the vectors of its phase-1 windows are stored, naming those
  windows;
- phase 2, once its last vector has arrived, naming window 4. No phase-2
  request is sent when the top has already sent window 4's token, taken at
  the intake (section 3.4), or when window 4's tile area lies inside one
  phase-1 window's tile area for both planes and both references. In the
  second case the partition reads window 4 through that window's slots (the
  first such window in request order).

A block with no phase-1 window sends only phase 2. Each such corner block
other than (0, 0) first sends a one-beat notice in place of phase 1, which
names the block that waits and takes no tracker. A taken token takes
precedence over containment, so a taken block reads window 4 through its own
slots. A partition counts a request from the moment it sends it until it has
read all of its windows, and has at most two such requests. A taken token
counts as the block's phase-2 request.

3.4 Tile tables and lookup
--------------------------

The fetch scheduler keeps one table for each partition and reference (eight
in all), and one lookup pipeline for each partition, which serves both of
its tables. A table has 52 slots, each with a tile key (plane, tx, ty), a
valid bit and two holder bits, one for each of the partition's two request
trackers. Slot s occupies words 4s to 4s+3 of the reference's two banks in
that partition.

A window's tile area is computed from its clamped sample area per plane and
reference (section 2.5): luma x from ``8j-5+(vx>>>2)`` to 10 samples on,
chroma interleaved index from ``2*(4j-3+(cvx>>>2))`` to 13 on, rows from
``8i-5+(vy>>>2)`` to 10 rows on, each end clamped to the plane. It is at most
2 tile columns by 4 tile rows per plane. Its slot list has 16 entries, and
entry ``plane * 8 + row offset * 2 + column offset`` (plane 0 luma, 1
chroma) names the slot of that tile. Entries outside the area are 0.

For each request the pipeline looks up every tile inside the area of every
named window, in slot-list order, reference 0 and then reference 1. A
window needs at most 32 lookups, so a block needs at most 128 of the
partition's 256 cycles. A hit on a valid key takes that slot. A miss
allocates the first slot that no request holds, searching from the slot
after the last allocation, and issues the tile's burst. The request's holder
bit is set on each slot it takes, so a slot is held while either request
holds it. The pipeline reads the table in its first stage and writes it in
its third, and there is no bypass. Two interlocks compare slot numbers:

- the free-slot search skips every slot that stage 2 or 3 names, and starts
  after the newest allocation even before it is written, so two misses in
  consecutive cycles never take one slot;
- a lookup that hits a slot which stage 2 or 3 is giving to another key is
  taken as a miss, through a mask of the slots being allocated, so a lookup
  never hits an evicted key. The outcome equals a stall and a new read.

A release clears the holder bit of its tracker, so a release in the same
cycle as a lookup is never lost. The first window of a request waits until
the request two before it, which used the same tracker, has been released.
A request that finds no free slot waits, and holds only its own partition.
"Oldest first" applies within a partition only. The slot lists of a token
are read back from the tables once the request's lookups are done, one
window at a time.

Every frame start clears the tables' valid bits and returns the allocation
pointer to slot 0, since a tile key does not hold the plane's base address.

The intake holds every smoothed vector for one cycle before it leaves on the
chains. The fetch scheduler looks window 4 up there when all of the following
hold for the partition that owns the block:

- its last phase-1 request or notice names exactly that block, and no
  phase-2 request has followed;
- every token of its requests has been sent;
- its next tracker holds no slot, that is the request two before the next
  one has been released;
- its lookup pipeline, its window queue and the chain's area pipeline are
  idle, because the table treats every lookup as the intake's while it runs.

The lookup is window 4's phase-2 request, computed from the held vector and
put on the chain's area pipeline in a cycle in which the chain's ready is
low. It only looks: a miss takes no slot and issues no burst. When every tile
of both references hits, the slots stay held by the next tracker, the token is
built and sent with the taken bit set, and the vector leaves the intake the
cycle after the token's last beat enters the fill chain. When any tile
misses, the tracker's holder bits are cleared, the request is dropped without
a token, and the vector leaves. The partition then sends its own phase-2
request as before. Only one intake lookup runs at a time.

A partition releases a request's slots once the read path has read all of its
windows: the phase-1 request after the phase-1 windows (or after window 4 when
window 4 uses them), the phase-2 request after window 4. A release carries
one 52-bit slot mask per reference and is always accepted.

3.5 AXI reads and fill
----------------------

Bursts are issued oldest first within each partition and round-robin between
the eight tables. Each burst has its own ID (16 in all), ARLEN 3, 16-byte
beats and INCR. At most 8 bursts may be outstanding for each partition.
Beats may return out of order and interleaved between IDs. The distributor
finds the partition, reference and slot by ``axi_rid`` and the row by
counting the ID's beats, and puts the beat on the partition's fill chain.
``axi_rready`` is high outside reset. A beat with an error response is
written like data and sets the sticky error bit.

A burst counts as returned, and its ID is free, once its last beat is on
the fill chain. Once both tables have looked up a request and every burst of
it has returned, the distributor sends the request's ready token on the fill
chain. Tokens of one partition leave in request order, so a hit on a slot
that an older request is still filling is safe. Releases are applied in the
order sent, and each retires exactly one request.

The protocol and the lookup pipeline were model-checked before their RTL, as
the Seaspray-OBMC Protocol Models document describes. Its four scenarios (S1
to S4) are bench cases. The lookup pipeline's model also covers the intake
lookup, and two variants of it fail as they must: one that starts before the
next tracker is free and one that starts with lookups in flight. The token
carries the slot lists of the request's windows. A partition writes every fill
beat in the cycle after it arrives, ahead of any read, so a token acts only
after every older beat is written.

3.6 Tile cache and read path
----------------------------

Per reference a partition has an even bank (tile samples 0 to 5) and an odd
bank (samples 6 to 11). Tile row r of slot s is word 4s+r of both. A pair
read takes one word of each bank, so 12 consecutive samples of one row can be
read in a cycle even when they lie in two tiles.

The read path is pipelined as listed in the following table. Nothing lies
between the macro's data output and the capture register.

========  ===============================================================
Stage     Work
========  ===============================================================
R0        bank addresses from the window vector, the slot list and the position
R1        SRAM access
R2        capture registers beside the macro pins
R3        bank select and gather of the 12 samples of a pair
R4        per-lane sample select across words, repeating edge samples
H1, H2    horizontal 4-tap filter
V1, V2    vertical 4-tap filter, and the sum of the two predictions in V2
B1        weighting and accumulation into the newest accumulator entry
========  ===============================================================

Fill writes take priority at the banks, then the read path, then the vector
store. The read path runs ahead of the lanes through a buffer of 10 half
rows shared by both references, and a half row may overtake queued half
rows bound for other lanes, so that a pass change leaves no gap. The output
beat leaves a register through multiplexers only, at four lanes and more.
At two lanes the first beat's four luma samples take four cycles of the
vertical stage instead of two. V1 and V2 then form one stage, and the beat
is taken from the B1 sum ahead of its register, which keeps the latency of
section 3.8.

Every chain input of the partition (``vec_in``, ``req_in``, ``pix_in``) and
``part_id`` pass a register before any logic. The vector and request
buffers hold one entry, so those chains carry a beat every other cycle on
each hop, well above their rates (one vector and a few request beats a
block). The pixel chain's buffer holds two entries and runs at full rate.
The input register is the first of the 18 cycles of section 3.8, which a
block started by its vector uses in full (17 from a token).

3.7 Lanes and accumulation
--------------------------

Half of the lanes serve each reference. The lanes work on windows back to
back, phase-1 windows first and window 4 last. Each window is worked as a
luma pass and then a chroma pass, rows 0 to 7 each. Window 4's luma pass
reads the four rows of the first beat first. The horizontal stage is 11/8 as
wide as the vertical stage, because 11 filtered rows feed 8 output rows. The
accumulator holds the block's 128 sums. Window 4 completes each sample, and
the output buffer, which holds one block, puts the beats back into the order
of section 2.7. Window 4 of the next block starts once the previous block's
32 beats have left. Unless window 4 reads a phase-1 window's slots, it waits
for the phase-1 release and may start in the cycle of that release, since its
reads never add to the phase-1 mask. It also waits until the block's last
vector is stored, because a taken token can arrive ahead of it.

A partition counts a block in BLOCKS once its last beat has left
``pix_out``, and shows BUSY from the frame header until its last block has
left in the chain order.

3.8 Latency
-----------

A block's first output beat leaves ``pix_out`` at most 18 cycles after the
later of its last vector's arrival at ``vec_in`` and its last ready token's
arrival at ``fill_in``, when the partition is otherwise idle and the pixel
chain is not held. The count runs from the handshake cycle of that vector
or of the token's last beat to the cycle in which the first beat is valid
at ``pix_out``. When window 4's tiles are resident, its token is taken at the
intake and reaches the partition ahead of the vector, and with window 4 inside
a phase-1 window's tile area there is no second token. In both cases, and for
corner blocks taken at the intake, the count starts at the vector. The first
beat holds four luma samples, and window 4 reads the four rows that it needs
first.

3.9 Block rate
--------------

With all four windows distinct, a block needs 1,024 final samples, so the
lanes need ``1024/LANES`` cycles (256 at four lanes). A block with fewer
distinct windows takes proportionally less. In the reference model the block
rate is the slowest of three limits: the lanes, the busier bank pair, and
the partition's share of the R channel when all four partitions run
together. Waits for filtered rows add to the lanes' time at every lane count,
so the measured rates below lie above these limits wherever every block has
four distinct windows. The edge blocks at column 0 and column ``VW`` have
fewer, which lowers a partition's mean lanes time to 254 and 508 cycles at
four and two lanes for partition 3 at the 1080p width, and to 248 and 496
for partition 0 of a frame 64 blocks wide. The fastest pans there measure
within a few cycles of it.

The reference model counts each block at the 1080p stripe width. Its limits
for each workload are listed in the following table (mean over the selected
blocks, 12 x 4 tiles). They are limits of the model, not measured rates.

==========================  ========  ========  =====================  ========
Per block                   Pan       Still     Four distinct vectors  Collide
==========================  ========  ========  =====================  ========
R beats, both references     43.4      43.4       95.5                 113.8
R channel cycles, 4 parts   173.5     173.5      382.1                 455.1
Bank cycles, busier pair    208.1     189.2      231.8                 224.2
Lookups per table            48        48         54.3                  49.8
Slots held in one table      25.4      26.8       44.4                  42.2
Block time, LANES 2          512       512        512                   512
Block time, LANES 4          256       256        382.1                 455.1
Block time, LANES 6          208.1     189.2      382.1                 455.1
==========================  ========  ========  =====================  ========

A pan therefore meets 256 cycles at four lanes, bound by the lanes. When all
four window vectors differ (random motion within 24 pixels in every
partition), the R channel limits the unit to about 382 cycles a block, 1.49
times the budget. The four-motion corner of the collide workload is slower
again, at about 455 cycles, and occurs only where motions meet.

Tiles of 12 x 4 were chosen over 12 x 8. In a pan with vertical offsets of 0
to 7 pixels, 12 x 8 tiles need 28% more R beats (47.6 against 37.2 a block),
and a table of 26 such tiles cannot hold a three-window request of up to 36
tiles, which deadlocks under random motion.

The merger takes each row's blocks in the order of section 2.7, and a
partition starts window 4 of a block only once its previous block has left,
so partitions 0 to 2 run at the row time of partition 3, whose row holds the
extra block of column ``VW``. They take about (S+1)/S of partition 3's block
time, which costs 1/60 at the 1080p width but a quarter in a frame 16 blocks
wide. Block rates are therefore stated at the 1080p width.

The measured block rates are listed in the following table. Each workload is
a uniform pan or a still frame. A level's rate counts the cycles from the
first beat of its first block of row 2 to the first beat of its first block
of row ``VH``, over its blocks of rows 2 to ``VH``-1, rounded up, and the top
takes that of its slowest partition. The ranges were measured by ``make
bench-rate`` in run 52. Its random draws are 720 frames 240 blocks wide
(seeds 1000 to 1719), 720 frames 64 blocks wide (seeds 2000 to 2719) and
1,440 frames 16 blocks wide (seeds 3000 to 4439), half of them still. A
draw's seed sets its pan (each component within 64 quarter-pels), its stride
padding of 0 to 2 tiles, its AXI latency bound and the latencies that the
benches draw. The runs also hold the
workloads of run 47 and five fixed inputs at the unpadded stride on bench
seeds 1 to 24. The top's AXI reads return 1 to 10 or 1 to 30 cycles after
the request in frames 240 and 64 blocks wide, and 1 to 3 cycles in frames
16 blocks wide (one still frame 1 cycle). The partition alone takes its
tiles and tokens 1 to 2 cycles after they are due, and on time in the
workloads of run 47. The workload run is ``case=wide,test=workload`` of the
sign-off benches.

===========================  ==================================  ======  ==============
Level                        Workload                            Runs    Cycles a block
===========================  ==================================  ======  ==============
Top                          workload run, 240 x 4 pan           1       293
Top                          pans, 240 x 4                       774     267 to 300
Top                          pans, 64 x 4                        770     268 to 310
Top                          pans and still, 16 x 4 and 16 x 8   1,469   289 to 322
Partition 3 alone            workload run, 240 x 4 pan           1       290
Partition 3 alone            pans, 240 x 4                       774     264 to 293
Partition 0 alone            pans, 64 x 4                        770     250 to 288
Partition 3 alone, 2 lanes   pans, 240 x 4                       774     506 to 522
Partition 0 alone, 2 lanes   pans, 64 x 4                        770     493 to 511
===========================  ==================================  ======  ==============

Each range is what its runs gave, not a bound. A maximum is set by one draw
or a few, and the maxima of the four quarters of a sweep lie up to 4 cycles
apart at the top and up to 3 for the partition alone, so a larger sweep can
find a few cycles more. A budget taken from this table should therefore
allow 2% above the maximum. The partition bench's own figure for its
workload run counts from the first beat of row 1 and gives 291.

The lanes need 254 to 256 cycles a block at the 1080p width, and the R
channel is 58% busy. Partition 3's lanes wait for filtered rows, mostly
while fill writes hold the bank pair, which have priority over reads, and
the merger's order bounds every partition at 258 cycles. The rate misses
the specification's 256 cycles, and the item is open.

Four lanes were chosen, as the only even value whose modelled block time in
the sustained workload meets 256 cycles with a cell count nearest the plan's
27,500 (two lanes need 512 cycles). The synthesis record gives the counts.
Two lanes still carry 720p60: each partition then needs 216,000 blocks a
second, which at 522 cycles a block takes 112.8 MHz of the 155 MHz clock,
and 115.0 MHz with the 2% allowance.

4 Clocks, resets and modes
==========================

The clocks are listed in the following table. The SDC clock names equal the
port names.

==========  ============  =========  =========  ============================
Clock       Port          func       shift      Registers
==========  ============  =========  =========  ============================
clk         ``clk``       6.45 ns    40 ns      all but the ring nodes
ring_clk    ``ring_clk``  40 ns      40 ns      ring node of each level
==========  ============  =========  =========  ============================

The clocks are asynchronous, and ``clk`` must be at least as fast as
``ring_clk``. Setup uncertainty is 0.2 ns and hold
uncertainty 0.05 ns, with 5% OCV. Every crossing goes through ``obmc_sync``
as a two-flop synchronizer or a handshake whose data is held and qualified
by one, and is bounded by 6.45 ns.

The clk port budgets refer to the register nearest the mean clock arrival.
Flat timing takes that mean over every partition register as well, which
puts it about 0.09 ns earlier than the partition views give it at the top,
so the top's ECO round repairs hold at the clk input ports with 0.15 ns
more margin than elsewhere.

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through ``obmc_reset_sync``
inside each level. ``scan_mode`` bypasses the reset synchronizers.

There are two modes. In ``func`` the clocks run as above. In ``shift`` both
clocks run at 40 ns and ``scan_en`` and ``scan_mode`` are 1. Every flop is on
a scan chain, with separate chains for each clock domain, and no chain ends
on a synchronizer's first stage.

5 Floorplan
===========

5.1 Partition
-------------

The partition's core holds its synthesized cells and its four SRAMs at 62%
utilization, with the aspect of the 2 x 2 partition grid (1,420 : 1,010).
The die height is a multiple of 15.12 um, the least common multiple of the
3.78 um row and the 1.68 um reserved-track period, so that the reserved
Metal5 tracks meet the top's in both R0 and MX when the partition's origin
lies on the top's 1.68 um period. The width steps by 9.60 um, so that small
netlist changes leave the outline as it is.

The SRAM pairs are stacked against the south edge, reference 0 on the edge,
4 um apart. The lower SRAM of each pair is mirrored, so that both face a
capture channel of 64 um whose wires leave through its two ends on Metal3
and Metal5. The SRAMs' wells and buried n-layer reach their outline, so
standard cells keep 3.36 um from their sides and 3.2 um from their outer
ends, the kit's spacing between buried n-layer regions. With 0.96 um, the
kit's well rules failed along every side (run 17). The
plan's 50 um channel left too few tracks at the channel ends once Metal1 to
Metal4 are blocked over the macros and a quarter of Metal5 is reserved, and
global routing could not finish (run 06). The
256 capture registers are placed beside the SRAM data pins. The chain ports
lie on the west and east edges at equal heights above the SRAM block, on
Metal3 at a 0.84 um pitch, and the clock, reset, scan and identity pins lie
on the north edge with ``clk`` at the middle.

5.2 Top
-------

The partitions form a 2 x 2 grid with 30 um channels between rows and
columns. P0 (south west) and P2 (south east) are placed R0, P1 (north west)
and P3 (north east) MX, so that every partition's north pins face the row
channel. The west strip holds the intake with its two row buffers, the
fetch scheduler, the distributor and the ring node, and the clock root at
the southwest corner. The row buffers stand at the strip's north end,
unturned, the lower one mirrored so that its pins face north and the upper
one's south, across a channel that holds the intake's cells at 62%. Each
capture register starts at its pin's column in the first rows past the pin
channel. Turned R90 with their pins facing east, the buffers' pin wires had
to leave on Metal2 across its direction and step onto the 0.42 um grid,
where neighbouring pins' steps ended 0.20 um apart against the 0.21 um that
the kit needs, at pin pairs that no position on the grid avoided (run 28).
Placed about the middle of the strip, the pair cut off the strip's
north-south wires. The east strip, 60 um wide,
holds the merger and the pixel port, whose pins lie in the 1,200 um of the
east edge about the row channel, where both pixel chains arrive. The west
strip is sized so that the top's cells fill 62% of every free row of the
top, the east strip's rows included, of which the merger takes about a
tenth, and the outline is kept at 1.5:1 at the least. Utilization at
placement is then 61.1% (run 53). The row channel's mouth into the east
strip is kept free of logic during placement, and the merger's cells are
padded by two sites, so that the mouth does not congest (run 44). Once in
the strip, the merger's cells keep their order in y and are spread over 55%
of its sites about the mouth (about 660 um), so that repair finds room for
the buffers of the merger's select and reset nets beside their loads
(run 53).
When the west strip was sized as if the east strip's rows served all of
the top's cells, the placer spread the fetch scheduler into the east strip
and split the merger across the die (run 11). Logic is kept out of the
channels during global placement, which are then opened for repeaters.

Synthesis keeps the merger as a module of its own. A placement region that
held the merger to the east strip was tried and dropped, since global
routing then ran out of tracks along the narrow strip (run 11). Without it,
global placement pulled part of the merger west towards the intake and the
distributor, and a few of the fetch scheduler's chain-end registers east,
and the slack at global route fell to -4.8 ns (run 18). After global
placement, every cell therefore goes back to its own strip at its own
height, in the order that global placement gave it, before the scan chains
are stitched and the cells legalized.

5.3 Outline
-----------

The outline is derived from the synthesized area, with each flop counted as
its scan version and padded cells with their padding (design review R12).
The RTL at freeze gives the figures in the following table (runs 12, 17
and 20 of the run table).

=========================  ===================  ===================  =================
Figure                     Partition            Top                  Plan
=========================  ===================  ===================  =================
Synthesized cells          47,719               58,640 own logic     27,500 and 20,000
Registers                  13,753               17,790               about a quarter
Die                        1,756.80 x 1,481.76  4,573.92 x 3,024.00  3,330 x 2,080
Area                       2.603 mm2            13.832 mm2           6.9 mm2
=========================  ===================  ===================  =================

The outline misses the specification's 7 mm2 by a factor of 1.98 (plan
review A1). The following sections break the area down by unit, derive
each level's budget from 7 mm2, and give the revision that is weighed
against it.

5.3.1 Area by unit
~~~~~~~~~~~~~~~~~~

Each level was synthesized again with its module boundaries kept
(``make area-breakdown``, run 21), and every cell was counted in its unit.
Placed area counts each flop as the scan flop (63.50 um2) and every cell
with five or more signal pins with one site of padding on each side (3.63
um2), so a register takes 67.13 um2 as placed. The sums lie within 1% of
the flat netlists. The partition's units are listed in the following table.

=====================  ======  ======  ===========  ===========  ===========
Unit                   Flops   Cells   Logic        Registers    Placed
                                       um2          um2          um2
=====================  ======  ======  ===========  ===========  ===========
``vecin``              314     748     4,364        15,401       25,574
``sched``              2,714   8,344   54,374       133,006      240,931
``reqchain``           183     513     3,313        8,965        15,598
``readpath``           1,747   12,138  96,307       85,600       225,002
``hstore``             3,139   5,331   21,887       153,783      235,433
``hlane``, eight       240     2,936   27,414       11,757       45,659
``lanes``              3,335   10,897  73,427       163,394      304,857
``outbuf``             1,474   3,288   18,815       72,209       121,235
``fill``, ``ring``     292     464     1,707        14,304       21,455
Bank ports             0       571     4,930        0            5,137
Capture, glue          266     1,994   14,281       13,033       32,623
Total                  13,704  47,224  320,819      671,453      1,273,504
=====================  ======  ======  ===========  ===========  ===========

The top's own units are listed in the following table. ``obmc_fetch``,
with the eight tile tables, their lookup pipelines and the request queues,
takes 81% of the top's placed area.

=====================  ======  ======  ===========  ===========  ===========
Unit                   Flops   Cells   Logic        Registers    Placed
                                       um2          um2          um2
=====================  ======  ======  ===========  ===========  ===========
``obmc_intake``        1,580   7,983   62,259       77,404       172,925
``obmc_fetch``         14,769  45,851  339,191      724,927      1,355,057
``obmc_distrib``       880     3,184   20,592       43,112       83,517
``obmc_merge``         146     592     4,091        7,152        14,267
``obmc_ring``, glue    415     1,420   9,007        20,330       37,563
Total                  17,790  59,030  435,140      872,926      1,663,329
=====================  ======  ======  ===========  ===========  ===========

Stores of more than 500 bits are listed in the following table with their
ports. Together they take 49% of the partition's placed area and 43% of
the top's.

=============================  =====  ======  ==================  ===============================  ========
Store                          Level  Bits    Words x width       Ports                            Placed
                                                                                                   um2
=============================  =====  ======  ==================  ===============================  ========
Block accumulator rings        part   2,898   4 x 31 x 23 + 46    shift register, one read         194,551
Filter row groups              part   1,792   16 x 112            one write, all read              120,302
Token slot lists               part   1,536   16 x 96             one write, one pair read         103,116
Half-row queue                 part   1,290   10 x 129            one write, one read              86,601
Output buffer                  part   1,280   32 x 40             one write, one read              85,930
Window vectors                 part   512     8 x 64              one write, two reads             34,372
Tile keys                      top    7,488   416 x 18            one write a table, all compared  502,690
Request queues                 top    1,512   24 x 63             one write, three reads           101,505
Burst records                  top    832     32 x 26             one write, one read              55,854
Holder bits                    top    832     416 x 2             set by slot, cleared by mask     55,854
=============================  =====  ======  ==================  ===============================  ========

5.3.2 Budget
~~~~~~~~~~~~

The budget inverts the floorplan's own rules (sections 5.1 and 5.2) for a
die of 7 mm2 at about 1.6:1. Every partition keeps its four SRAMs in one
column with the two 64 um capture channels, which takes 791.2 x 617.4 um
(0.489 mm2) with the keep-outs, and the west strip keeps the two row
buffers with their halos (0.236 mm2). With the 30 um channels and the
margins, about 4.5 mm2 of rows remain, which hold 2.8 mm2 of placed cells at
62%. The split in the following table gives a die of 3,387.4 x 2,026.1 um
(6.863 mm2, aspect 1.67) with partitions of 1,353.6 x 982.8 um (aspect 1.4).

=========================  ===============  ===============  ===============
Figure                     Partition        Top              Whole design
=========================  ===============  ===============  ===============
Placed cells, budget       0.50 mm2         0.60 mm2         2.60 mm2
Placed cells, frozen RTL   1.274 mm2        1.663 mm2        6.757 mm2
Cut needed                 61%              64%              62%
=========================  ===============  ===============  ===============

The partition's units apart from the six stores already take 0.649 mm2 as
placed, more than the partition's whole budget. Stores alone can therefore
not close the outline, and a revision must also cut the read path, the
lanes and the scheduler, which hold the function's datapath at four lanes.

5.3.3 Revision
~~~~~~~~~~~~~~

The revision keeps the function, the 256-cycle block rate, the 18-cycle
latency and the fixes of design review items C1 to C5, S3 and S4. Its
levers are listed in the following table with the placed area that each
removes, estimated from section 5.3.1. A kit latch takes 30.84 um2 with no
padding, against 67.13 um2 for a padded scan flop.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Lever
     - Change
     - Saving, um2
     - Cost and risk
   * - Latch arrays, partition
     - Filter row groups, half-row queue, output buffer, slot lists and
       window vectors become latch arrays: one registered write word for
       each array, one clock gate and one row of latches for each word.
       Cycle behaviour is unchanged.
     - 4 x 203,000
     - write data registers (441 bits); latch timing and test (section
       5.3.5)
   * - Latch rings, partition
     - Each lane's accumulator ring becomes a latch array addressed by a
       pointer, with a 31-to-1 read multiplexer.
     - 4 x 80,000
     - read multiplexers of 92 bits a lane
   * - Latch arrays, top
     - Tile keys, request queues and burst records become latch arrays.
       The keys feed the comparators directly, so no read multiplexer is
       added.
     - 347,000
     - write data registers (about 300 bits)
   * - Direct-mapped tile tables
     - A table maps each tile to one of 48 slots by its plane, ``tx mod 4``
       and ``ty mod 6``, with a 12-bit tag (``tx / 4``, ``ty / 6``), and a
       lookup reads one entry, so the 416 comparators go. A window's 2 x 4
       tiles never share a slot, but windows of one request can. Requests
       are therefore split by window, with four trackers for each
       partition, and window 4 reads through a phase-1 window only when no
       later window maps another tile onto that window's slots.
     - about 230,000 after the latch keys
     - residency protocol and lookup pipeline change, and the protocol
       models must be checked again; 704 more holder bits for four
       trackers; look-ahead of one window, not one block
   * - Output order in window 4
     - Window 4's luma and chroma rows are worked in output order, so the
       output buffer, once a latch array, shrinks to a two-beat skid.
     - 4 x 45,000
     - read-path sequencing of the last window
   * - East strip
     - The strip narrows to the merger's cells at 62%.
     - die width
     - none

With every lever, the partition comes to about 0.95 mm2 and the top to
about 1.09 mm2 as placed, which gives a die of about 10.6 mm2. The
remaining gap lies in the datapath at four lanes: the read path's bank
select and alignment, the eight horizontal and four vertical filter lanes
and the lookup logic. Two lanes, which the specification allows, would
take about a third of the cells away but need 512 cycles a block (section
3.9), and still leave a die of about 8 mm2. The 7 mm2 outline and the
256-cycle block rate at four lanes therefore cannot both be met with this
architecture, and the conflict stands open with the specification's
owner (design review O4).

5.3.4 Attempts
~~~~~~~~~~~~~~

Each attempt is synthesized at both levels, and its outline is derived by
the floorplan stages' own rules. The attempts' RTL stood off the main
line, in a branch that was not kept in the repository, so only the run
records remain of it. Placed cells are the floorplan's
figures: flops as scan flops, and padded cells with their padding. The
attempts are listed in the following table.

=======  ================================  ==========  ==========  ==========  ======
Attempt  Change                            Partition   Top         Die         Run
                                           placed mm2  placed mm2  mm2
=======  ================================  ==========  ==========  ==========  ======
Frozen   none                              1.283       1.648       13.832      20
1        latch arrays of the stores        1.072       1.331       11.906      24
2        1, and latch rings                1.017       1.331       11.538      25
3        2 at two lanes (512 cycles)       0.974       1.331       11.290      26
=======  ================================  ==========  ==========  ==========  ======

Every attempt keeps the function: both benches give the frozen RTL's output,
and each synthesized netlist is proved equal to its RTL. None reaches the
budget. The best figure that keeps the block rate is attempt 2's 11.538 mm2,
and even two lanes leave 11.290 mm2, since the stores, the read path and the
scheduler do not scale with the lanes. The frozen RTL and its layout stay the
design of record, and the outline stays open with that figure. The latch
arrays are not taken into it: they save 2.3 mm2 of die, but do not close the
outline, and they slow the sign-off command's gate-level and mutant runs
five to ten times.

5.3.5 Latch arrays
~~~~~~~~~~~~~~~~~~

A latch array (``obmc_latch_array``) replaces a store whose words are
written one at a time from one data source. The write data is registered
once for the whole array, in a scan flop for each bit, at the edge where the
store wrote before. Each word has its own clock gate, whose output opens the
word's kit latches (``sg13g2_dlhq_1``) in the high phase after that edge, so
the word holds the new data from the next cycle on, as the register did.
The held data changes only at a rising edge, half a cycle after every
latch has closed, so no hold race exists between the data register and the
latches. Reads take the latch outputs through the same multiplexers or
comparators as before.

The latches are not on a scan chain. In shift mode the clock gates' test
enable opens every word, so every word follows the write data register and
holds the same pattern at the end of the shift. One capture pulse
therefore tests neither the write decode nor the read select. The arrays
are tested with two capture pulses at the functional clock after each
shift: the first writes the word that the scan-loaded enables name, with
the scan-loaded data, and the second captures the word that the read
select names into the flops behind the multiplexers or comparators. Each
latch is thereby tested through one write and one read, as the SRAMs are
through their ports. The coverage of this test has not been measured. The
sign-off configuration lists the latch cells with this reason.

5.4 Clock trees
---------------

The partition's tree is built from its ``clk`` pin with leaf clusters of
eight sinks at most, the kit's fanout limit. The SRAM clock pins are taken
off the tree and fed afterwards by a buffer of their own from a tree net
that arrives 0.07 to 0.22 ns before the mean register arrival (design
review R10). The buffer stands beside its tap's driver and drives the long
wire to the SRAM itself, so that the wire does not delay the tap net's
other loads. Routed, such a clock arrives about 0.18 ns a millimetre of
tap earlier than the placement estimate, and each tap is judged on the
estimate less that amount.

The top's tree is built from the ``clk`` port at the southwest corner. The
partitions' clock pins are sinks that carry the insertion delay of the
partition's timing view (about 2 ns at the slow corner), so the tree
reaches them that much earlier than the top's own registers, and the
registers of every level are clocked at about the same time. Flat timing
measures every flop and SRAM clock pin of the core domain at both corners.
At the slow corner the skew is 0.496 ns, from bank 2's SRAM clock pin of
partitions 2 and 3 (2.975 ns, early by design) to a register of the top's
tile tables (3.471 ns), and each partition spreads 0.418 ns. At the fast
corner the skew is 0.240 ns (run 54). Clock nets above the last buffer
level are held to Metal4, Metal5 and TopMetal1 by name before routing.

5.5 Routing and views
---------------------

The partition routes Metal1 to Metal5 and the top Metal1 to TopMetal1, with
global-route capacity cut to 35% on Metal2, 50% on Metal3 and 85% above.
After detailed routing the partition takes one ECO round that repairs setup
and hold against the sign-off extraction of the routed layout, with only
new and resized cells placed and only their nets routed again. The
partition's abstract and its slow, typical and fast timing views are
written from that database, one corner a session, and the top is built on
them. The top's detailed route is called up to three times, each later call
routing the nets of the remaining faults again. The top then takes one ECO
round against the sign-off extraction of its routed layout, as the
partition does, and repairs the antennas that its new wires bring. On the
router's own extraction the round reached +0.110 ns, where the sign-off
command then read -0.068 ns (run 19).

6 Power and manufacturability rules
===================================

The partition grid has Metal1 rails, Metal4 straps that lift them, Metal5
straps 0.84 um wide centred between reserved tracks, and TopMetal1 straps
4.0 um wide that carry the supply pins. A via stack straight from a rail to
TopMetal1 would land on or beside a reserved track in three rows out of four,
so the Metal4 straps are needed. Over each SRAM, Metal5 straps cross the
macro's Metal4 supply pins every 6.72 um and join the TopMetal1 straps. The
top adds TopMetal1 and TopMetal2 straps and joins each partition from
TopMetal2. The static IR-drop limit of 3% is shared as 1.5% in the top and
1.5% in each partition.

The three manufacturability rules are applied at build time from the
installed kit: every cell with five or more signal pins gets one site of
padding on each side, every fourth Metal5 track (a period of 1.68 um from
the die origin) is blocked across the whole outline, and clock nets above the
last buffer level are held to Metal4 and Metal5 (TopMetal1 at the top). The
rule report measures all three on each level and lists every exception.

Each level's GDS is merged from its routed DEF with the kit's cell and SRAM
layouts, and the partition enters the top as its own filled GDS. Ports are
drawn on the pin datatype with their names as text, where the extractor
finds them. Fill is drawn in each level's top cell in tiles of 48 um: the
free area of a tile, 0.42 um from every shape on the layer (3.0 um on the
top metals), is cut into pieces of 1 to 5 um (5 to 10 um on the top metals)
until the layer's target density is met. Metal5 fill lies only in the 1 um
between the keep-outs of two reserved tracks, 0.34 um from each track's
centre. The top's TopMetal2 straps cross each partition every 37.8 um, at
13.60 um from its lower edge in R0 and at 30.08 um in MX, so the partition
fills TopMetal2 only 4.2 um or more from both (26.6% against the kit's 25%
minimum), and the top fills the rest of its TopMetal2 and Activ outside its
cells.

Antenna diodes stand at the partition's edge, since its abstract shows the
top's router neither the gates behind an input pin nor the driver behind an
output pin. The partition places a diode beside each input port, and the
top places one beside each of its gates that a partition output drives.
Nets that the top's router leaves over the ratio after its metal jumpers
get diodes beside their gates and one more detailed route.

The kit's antenna deck decides once for each net, with every layer joined,
whether a diffusion protects its gates, so a gate whose driver only a
higher metal reaches is judged with a diode and passes. Nets across the
partition's edge are such nets. Both GDS files are therefore also checked
with a strict copy of the kit's deck, made from the installed kit at run
time, in which a layer's area counts only while no diffusion is joined to
the gate through that layer and those below it. A ratio of up to 220
against the rule's 200 may stand.

7 Verification
==============

The reference model gives the bit-exact output of every workload and the
per-block counts of section 3.9. The residency protocol and the lookup
pipeline are model-checked as the Seaspray-OBMC Protocol Models document
describes. The top bench and the partition bench are written from this
specification and the interface document, apart from the RTL, and compare
every pixel beat with the model's. The top bench's sustained workload runs a
pan at the 1080p width (240 x 4 vector blocks) and prints
``FIGURE block_cycles``, the cycles per block of the slowest partition from
its first block of output row 2 to its first block of the last row. Row 0
fills the tables, row 1 still catches up from it, and the last row's blocks
have only two windows, so none of them counts. The same measure on a pan 16
blocks wide prints ``FIGURE block_cycles_narrow``. The partition bench
prints ``FIGURE block_latency`` in every run and ``FIGURE block_cycles`` in
its own sustained workload. A frames run of either bench can take a second
case after the first without a reset (``+then=CASE``), so that a test can
join one of the twelve runs, and the partition bench then prints that
case's latency as ``FIGURE block_latency_CASE``. Frame geometry is
programmable down to 8 x 2 blocks, so that the other bench runs stay short.

The project's own scripts cover what the sign-off command leaves out: the
rule report, the floorplan and scan target check, utilization, a scan shift
simulation through every chain, a four-state simulation of the reset, the
equivalence of the last netlist of each level with the RTL, and flat
timing. The equivalence is proved in two steps: the synthesized netlist
against the RTL, then the routed netlist against the synthesized one
register by register. Flat timing reads the top and its four partitions
with each level's sign-off netlist and parasitics, times setup at the slow
corner and hold at the fast one in both modes, and measures the clock
insertion delay and skew to every flop and SRAM clock pin of the core
domain across the hierarchy.
