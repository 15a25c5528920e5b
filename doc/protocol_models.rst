.. ===========================================================================
.. protocol_models.rst : Murphi models of tile residency and lookup
.. ===========================================================================

==============================
Seaspray-OBMC Protocol Models
==============================

1 Models
========

The tile residency protocol (tables, bursts, fill chain, ready tokens,
releases) and the lookup pipeline of the fetch scheduler are model-checked
with rumur before their RTL is written. Two models cover them.

``model/murphi/residency.m`` works at the level of messages. It holds the
top's tables and lookup queues, an AXI read port with a pool of burst IDs that
returns beats out of order and interleaved, the fill chain (in order, no
backpressure, written on arrival), the request chain, and partitions that send
phase-1 and phase-2 requests, read their windows through the slot lists of
their tokens and release them. Lookup is one tile per step. A message that a
state does not expect fails an assertion.

``model/murphi/lookup_pipe.m`` works cycle by cycle. It holds one table with
keys, valid bits and use counts, and the three-stage lookup pipeline of plan
section 3.4: the table is read in stage 1 and written in stage 3, a lookup
whose tile matches a key held by stage 2 or 3 stalls, and there is no bypass.
A miss takes the first zero-count slot after the last allocation. A release
may arrive in any cycle, and the count moves by the sum of the stage-3
increment and the release.

The lookup model also holds the intake lookup of plan section 3.4. It names
up to three tiles on the next request's holder, and while it runs the table
treats every lookup as the intake's: a hit holds the slot, and a miss takes
no slot. If any tile missed, the last lookup clears that holder on every
slot. Otherwise the lookup becomes the holder's request. It starts only when
its holder holds no request and no stage is busy, and no request arrives
while it runs.

``make -f model/murphi/murphi.mk model`` (from the repository root) builds and
runs every configuration of section 2 with rumur. It fails on a build error,
a time-out of 300 s, a failed check of a passing configuration, or a variant
whose counterexample is no longer found. Runs use two threads and write to
``build/murphi``.

2 Configurations and results
============================

The configurations are listed in the following table. Keys and burst IDs are
scalarsets, so the counts are of states after symmetry reduction.

============================  ===============================================  ================  ==========  =========
Run                           Configuration                                    Result            States      Time (s)
============================  ===============================================  ================  ==========  =========
residency_plan                1 partition, 3 slots, 4 keys, 2 IDs, 2 beats     pass, liveness    422,893     95
residency_block_end           as above, release at block end                   deadlock          225,569     15
residency_two_parts           2 partitions, 2 slots, 3 keys, 1 ID, 1 beat      pass              337,759     19
residency_shared_queue        as above, one oldest-first queue for both        deadlock          13,889      1
lookup_plan                   3 slots, 4 keys, 2 requests, 1-3 lookups         pass              315,635     30
lookup_no_skip                free-slot search sees busy slots                 assertion         352         0
lookup_no_stall               hit on a busy slot does not stall                assertion         46,077      2
lookup_intake_busy_tracker    intake lookup on a holder still in use           invariant         26,508      1
lookup_intake_busy_pipe       intake lookup with lookups in flight             assertion         2,414       0
============================  ===============================================  ================  ==========  =========

The whole target took 4 min 18 s, compilation included, beside a bench build
on two other threads. The state counts of
the counterexample runs vary from run to run, because the two threads reach
the failing state after different amounts of search.

In every residency run a request names 1 or 2 tiles (a duplicate tile stands
for two windows that share it), the fill chain holds 2 beats (1 in the
two-partition runs), the request chain holds 1 message, and a partition has at
most two requests that it has sent and not yet read. Partitions may finish
blocks at most one apart, which stands for the merger's block order.

2.1 Checks
----------

The residency model checks the following:

- a slot is allocated only with a use count of zero, no holding request, no
  beat owed to it and no unread token naming it;
- a fill beat never writes a slot that an unread token names;
- a token reaches the partition only after every beat of the tiles it names
  has been written, and the slots it names hold those tiles;
- a read finds a nonzero use count and the tile's data in every row;
- the use count of every slot equals the number of requests holding it, a
  release never takes a count below zero and arrives in request order, and
  every burst has exactly one owning request;
- no two valid entries hold one key, and a held slot keeps its key;
- no state without an enabled rule (deadlock), and in residency_plan, from
  every state a state where the partition holds no request is reachable.

The lookup model checks that no two valid slots hold one key, that every count
equals the number of requests holding the slot, that no allocation takes a
slot with a nonzero count or one named by stage 2 or 3, and that every lookup
completes on a slot holding its key. An intake lookup on a holder that a
request still uses clears that request's holds when it misses, so the count
falls below the number of holders (lookup_intake_busy_tracker). One that
starts with a request's lookups in flight makes them look only, so a missed
tile completes without a slot (lookup_intake_busy_pipe).

2.2 Progress argument
---------------------

The two-partition runs check deadlock but not liveness, to stay within the
time limit. Every rule other than a block finish consumes a bounded quantity
(unread requests, record entries, owed beats, queued messages), so a path
without block finishes is finite and ends in a state where only a block
finish could be enabled. A state with no enabled rule is reported. The
one-partition run also proves liveness directly.

2.3 What the models leave out
-----------------------------

- The second reference. One table per partition stands for both, so the
  token's wait for both tables is not modelled.
- Phase-1 requests with more than one window of two tiles, and the 4-row
  tile. Bursts have 2 beats (1 in the two-partition runs).
- In the two-partition runs, partition 1 sends one single-tile phase-2
  request per block, always for the same tile, with one request unread, and
  partition 0 sends window 4 alone. The cache is 2 slots there. Runs with 3
  slots and full requests in both partitions exceeded 300 s.
- AXI read address backpressure, the limit of 8 bursts per partition and the
  round-robin between tables (any waiting table may issue). Fill beats to the
  banks do not contend with reads.
- Data in a reallocated slot is treated as unknown until its new beats arrive.
- The lookup model has no burst issue or fill and keeps at most two requests.
  A request's lookups enter stage 1 one per cycle.
- The residency model has no intake lookup. A taken token answers no
  request and comes only while its partition has no token outstanding, so
  the token order of finding 4 is kept, but no message-level run checks it.

3 Findings and decisions
========================

The following rules were needed for the checks to pass and belong in the
specification.

1. A partition counts a request from the moment it sends it until it has read
   all of its windows, and has at most two such requests. This bounds the
   token slot lists that it stores to two requests per reference.
2. Slot uses are released after the read of each request (plan section 3.4),
   never at block end. With release at block end a block's phase-1 request
   holds its slots while its phase-2 request waits for a free one, so the
   cache would have to hold both requests of a block. A block-end release
   would also need two masks, because one slot can be counted by both
   requests.
3. Each partition and reference has its own lookup queue. A request that
   finds no free slot waits only in its own queue. One oldest-first queue
   across partitions deadlocks through the merger's block order (scenario
   S2). "Oldest first" applies within a partition only.
4. A ready token leaves only after the tokens of every older request of the
   partition. A hit on a slot whose burst an older request issued is then
   safe without further tracking, because that request's token, and with it
   every beat of the slot, goes first.
5. A burst counts as returned when its last beat is on the fill chain, and
   its ID is then free. The token follows on the same chain.
6. Releases are applied in the order the partition sends them, and each
   release message retires exactly one request.
7. In the lookup pipeline the free-slot search skips every slot named by
   stage 2 or 3, and starts after the newest allocation, including one not
   yet written. Without it two misses in consecutive cycles take the same
   slot (scenario S3).
8. A hit on a slot that stage 2 or 3 is allocating to another key stalls
   until that write is done. Without it a lookup can hit an evicted key
   (scenario S4). These two interlocks compare slot numbers, not keys, and
   add no bypass.
9. Stage 3 updates the use count from its current value, so a release in the
   same cycle or between stage 1 and stage 3 is never lost.

4 Counterexamples as bench scenarios
====================================

Each counterexample below is a scenario that a bench must run. The first two
must not hang and the last two must not corrupt the table.

S1 Block needs more slots than the cache (release at block end)
  A block's phase-1 request names tiles A and B and its phase-2 request C
  and D in a 3-slot cache. The phase-2 request takes the third slot and waits
  for a fourth, while A and B are held until block end. At full size a block
  whose two requests need more than 52 distinct tiles reproduces it. The
  bench checks that the block completes.

S2 Head-of-line wait across partitions (shared queue)
  Partition 0 finishes a block, so it may not finish its next block before
  partition 1 finishes one. Partition 0's next request holds the cache, and
  the request after it waits for a slot. Partition 1's request arrives behind
  it and is never looked up. The bench sends one partition's requests well
  ahead of the other's (vectors of its columns first in a row) with a full
  cache and checks that both proceed.

S3 Back-to-back misses (allocation interlock)
  Two lookups of different missing tiles in consecutive cycles. Both read
  the table before the first one's stage-3 write and choose the same slot.
  The bench checks that consecutive misses take different slots.

S4 Hit on a slot being reallocated
  Slot s holds tile K with a count of 0. A lookup of tile L misses and
  allocates s. In the next cycle a lookup of K reads the table, still finds
  K in s and hits. After the stage-3 write s holds L. The bench releases a
  request so that a cached tile's count drops to 0, then looks up a new tile
  followed directly by the cached one, and checks the slot lists against
  the tiles.

4 Differences from the RTL
==========================

The RTL keeps two holder bits per slot, one for each of a partition's two
request trackers, in place of a use count, and takes a hit on a slot being
allocated as a miss in place of a stall. Both rest on the limit of two
requests per partition and give the same outcomes as the modelled counts and
stall, but the models were not rerun with them. The RTL's lookup pipeline
serves both references of a partition, where the models have one table.
