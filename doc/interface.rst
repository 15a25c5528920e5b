.. ===========================================================================
.. interface.rst : ports, chain formats and registers
.. ===========================================================================

==============================
Seaspray-OBMC Interfaces
==============================

1 Top-level ports
=================

The ports of ``obmc`` are listed in the following table. All but the ring and
scan ports are timed to ``clk``.

==================  ====  =====  ===========================================
Port                Dir   Width  Function
==================  ====  =====  ===========================================
clk                 in    1      core clock, 155 MHz
rst_n               in    1      clk-domain reset, active low
ring_clk            in    1      ring clock, 25 MHz
ring_rst_n          in    1      ring-domain reset, active low
vec_valid           in    1      vector beat valid
vec_ready           out   1      vector beat accepted
vec_data            in    64     raw vector pair (plan section 2.2)
axi_arvalid         out   1      AXI4 read address valid
axi_arready         in    1      AXI4 read address ready
axi_arid            out   4      burst ID
axi_araddr          out   32     tile address
axi_arlen           out   8      always 3
axi_rvalid          in    1      read data valid
axi_rready          out   1      high outside reset
axi_rid             in    4      burst ID of the beat
axi_rdata           in    128    one tile row
axi_rresp           in    2      nonzero sets the sticky error bit
axi_rlast           in    1      last beat of a burst (not needed)
pix_valid           out   1      pixel beat valid
pix_ready           in    1      pixel beat accepted
pix_data            out   40     four 10-bit samples (plan section 2.7)
ring_in_valid       in    1      ring byte valid
ring_in_data        in    8      ring byte
ring_out_valid      out   1      ring byte valid
ring_out_data       out   8      ring byte
scan_en             in    1      scan shift enable
scan_mode           in    1      scan test mode
scan_in             in    10     scan chain inputs
scan_out            out   10     scan chain outputs
==================  ====  =====  ===========================================

Vectors, AXI and pixels use valid/ready handshakes: a beat transfers in a
cycle where both are high. ARSIZE is 16 bytes and ARBURST is INCR.

The scan chains are assigned as follows: chain 0 holds the top's clk-domain
flops, chain 1 the top's ring-domain flops, and chains 2+2p and 3+2p the clk
and ring domain flops of partition p.

2 Partition ports
=================

The ports of ``obmc_part`` are listed in the following table. Edges are given
in the partition's own R0 frame.

==================  ====  =====  =====  =========================================
Port                Dir   Width  Edge   Function
==================  ====  =====  =====  =========================================
clk                 in    1      north  core clock
rst_n               in    1      north  clk-domain reset, raw
ring_clk            in    1      north  ring clock
ring_rst_n          in    1      north  ring-domain reset, raw
scan_en             in    1      north  scan shift enable
scan_mode           in    1      north  scan test mode
scan_in             in    2      north  chain 0 clk domain, chain 1 ring domain
scan_out            out   2      north  chain outputs
part_id             in    2      north  partition number strap
fill_in_valid       in    1      west   fill beat from the west
fill_in_data        in    144    west   fill beat (section 3.2)
fill_out_valid      out   1      east   fill beat to the east
fill_out_data       out   144    east   fill beat
vec_in_valid        in    1      west   vector beat from the west
vec_in_ready        out   1      west   vector beat accepted
vec_in_data         in    81     west   vector beat (section 3.1)
vec_out_valid       out   1      east   vector beat to the east
vec_out_ready       in    1      east   vector beat accepted
vec_out_data        out   81     east   vector beat
pix_in_valid        in    1      west   pixel beat from the west partition
pix_in_ready        out   1      west   pixel beat accepted
pix_in_data         in    40     west   pixel beat
pix_out_valid       out   1      east   pixel beat to the east
pix_out_ready       in    1      east   pixel beat accepted
pix_out_data        out   40     east   pixel beat
req_in_valid        in    1      east   request beat from the east partition
req_in_ready        out   1      east   request beat accepted
req_in_data         in    88     east   request beat (section 3.3)
req_out_valid       out   1      west   request beat to the west
req_out_ready       in    1      west   request beat accepted
req_out_data        out   88     west   request beat
ring_in_valid       in    1      west   ring byte in
ring_in_data        in    8      west   ring byte
ring_out_valid      out   1      east   ring byte out
ring_out_data       out   8      east   ring byte
==================  ====  =====  =====  =========================================

The fill chain has no backpressure. Every partition output is driven from a
register.

The top connects the partitions as follows. ``u_part0`` (south west) and
``u_part2`` (south east) form the south chain, and ``u_part1`` (north west)
and ``u_part3`` (north east) the north chain. The first partition of a chain
gets its fill and vector beats from the top, sends its requests to the top,
and has ``pix_in_valid`` tied low. The last partition's fill and vector
outputs are unused, its ``pix_out`` goes to the merger, and its
``req_in_valid`` is tied low. Partition 3 may pass column ``VW`` on at
``vec_out``, where nothing reads it. The ring runs top node, ``u_part0``, ``u_part1``, ``u_part2``,
``u_part3``, then ``ring_out``.

3 Chain formats
===============

3.1 Vector beat
---------------

The vector beat is 81 bits.

=======  ============================================================
Bits     Field
=======  ============================================================
63:0     vector pair, or for a header: VW in 7:0 and VH in 15:8
71:64    row of the smoothed field
79:72    column of the smoothed field
80       1 for the frame header, 0 for a vector
=======  ============================================================

A frame header leads every frame on both chains. Vectors then follow in
raster order of the extended field. A partition stores the vectors of its
columns (plan section 3.3) and passes on the header and every vector whose
column lies beyond its own last stored column.

3.2 Fill beat
-------------

The fill beat is 144 bits. Bits 127:0 are the data, and bits 143:128 are the
header listed in the following table.

=========  ==================  =============================================
Bits       Data beat           Token beat
=========  ==================  =============================================
129:128    destination p       destination p
130        reference           reference
131        0                   1
137:132    slot                133:132 window index, 134 phase, 135 last beat,
                               136 taken at the intake
139:138    tile row            0
143:140    0                   0
=========  ==================  =============================================

A data beat carries tile row ``r`` of the slot: samples 0 to 11 in bits
119:0 (sample k in bits 10k+9 to 10k). A token beat carries the 16-entry slot
list of one window for one reference, entry e in bits 6e+5 to 6e. A token has
two beats for each window of the request, window by window and reference 0
first, and the last beat has bit 135 set. Phase-1 windows are numbered 0 to 2
in request order and window 4 is number 3. Every partition passes every beat
on, unchanged, one cycle after it arrives.

A partition needs the first beat of a ready token to reach ``fill_in`` at
least 3 cycles after the last beat of its request has left ``req_out``.
Sooner, it stalls for good or applies the token to an older request. The top
always takes longer, at least 35 cycles, because it looks every tile up in a
three-stage pipeline and then reads the slot lists back.

A token with bit 136 set answers no request of the partition. The top sends
it for window 4 of the block whose last vector it holds at the intake (plan
section 3.4), while the partition waits for exactly that vector, and the
vector follows the token's last beat. The partition then sends no phase-2
request for the block and releases the token's slots after window 4.

3.3 Request beat
----------------

The request beat is 88 bits.

=======  ===========================================================
Bits     Field
=======  ===========================================================
63:0     window vector pair, or a 52-bit slot mask in 51:0 for a release
71:64    block row i
79:72    block column j
81:80    source partition
83:82    kind: 0 phase-1 window, 1 phase-2 window, 2 release, 3 notice
84       last beat of the message
85       reference of a release beat
87:86    window index of a phase-1 beat (0 to 2)
=======  ===========================================================

A phase-1 request has one beat for each phase-1 window, a phase-2 request one
beat, and a release two beats (reference 0, then reference 1). A corner block
other than (0, 0) has no phase-1 window, and its partition sends a one-beat
notice (bits 63:0 zero) in its place, so that the top knows which block
waits. A notice takes no tracker and is never released. A partition
passes the east partition's messages on whole and never interleaves the beats
of two messages. The top accepts every beat outside reset, except in the
cycle after it starts an intake lookup of window 4 for a partition on that
chain, when its ready is low for one cycle.

3.4 Pixel beat
--------------

The pixel beat is 40 bits, four samples as in plan section 2.7. The last
partition of each chain first passes the west partition's block and then its
own, for each block index. The merger takes whole blocks alternately from the
south chain and the north chain, and after each row the north chain's block
of column ``VW`` alone.

4 Register ring
===============

4.1 Packets
-----------

The ring carries packets of six bytes on consecutive ``ring_clk`` cycles.
A cycle with ``ring_in_valid`` low ends a packet early, and the partial packet
is ignored. The bytes are listed in the following table.

=====  ==============================================================
Byte   Content
=====  ==============================================================
0      bit 7 read, bits 6:4 node (0 top, 1 to 4 partitions 0 to 3, 7 all),
       bits 3:0 are ignored and passed on
1      register address
2-5    data, least significant byte first
=====  ==============================================================

Every node delays the stream by one ring cycle and passes every packet on.
A node that a write names updates the register once byte 5 has passed.
A node that a read names replaces bytes 2 to 5 with the register's value. A
read of node 7 is passed unchanged. An address that a node does not have
reads 0 and ignores writes.
Bits that the register tables do not name read 0 and ignore writes.

4.2 Top registers
-----------------

The top node's registers are listed in the following table.

=======  ==============  ======  ====================  ===========================================
Addr     Name            Access  Default               Function
=======  ==============  ======  ====================  ===========================================
0x00     ID              RO      0x0B3C0001            fixed identity
0x04     CONTROL         RW      0                     bit 0 START: write 1 to start a frame
0x08     STATUS          RO/W1C  0                     bit 0 BUSY, bit 1 AXI_ERROR, bit 2 START pending
0x0C     GEOMETRY        RW      0x00A0_87F0           7:0 VW, 15:8 VH, 23:16 STRIDE
0x10     REF0_LUMA       RW      0                     base address, bits 5:0 read 0
0x14     REF0_CHROMA     RW      0                     base address, bits 5:0 read 0
0x18     REF1_LUMA       RW      0                     base address, bits 5:0 read 0
0x1C     REF1_CHROMA     RW      0                     base address, bits 5:0 read 0
0x20     FRAMES          RO      0                     frames completed since clk reset, 16 bits
=======  ==============  ======  ====================  ===========================================

Writing 1 to START sets START pending. The clk domain takes the request once
the unit is idle, copies GEOMETRY and the four base addresses into its own
registers, sends the frame header and raises ``vec_ready``. START pending then
clears and BUSY is set until the frame's last pixel beat has left. Writes to
0x0C to 0x1C are ignored while START is pending, so the copied values are
held for the crossing. Writing 1 to bit 1 of STATUS clears AXI_ERROR. CONTROL
reads as START pending in bit 0.

A ring read sees FRAMES counted up within 12 ``ring_clk`` cycles of the last
pixel beat, and BUSY clear within 5 unless a START is pending. It sees START
pending clear within 5 ``ring_clk`` cycles of the clk domain taking the
START. Each bound runs from the ``clk`` edge that takes the beat or the START
to the ``ring_clk`` edge that takes the read's address byte, with ``clk`` at
least as fast as ``ring_clk`` (plan section 4).

4.3 Partition registers
-----------------------

Each partition node has the registers in the following table.

=======  ==========  ======  ========  ==================================================================
Addr     Name        Access  Default   Function
=======  ==========  ======  ========  ==================================================================
0x00     PART_ID     RO      p         the ``part_id`` strap
0x04     BLOCKS      RO      0         own blocks finished in the frame, 16 bits, kept until the next frame starts
0x08     STATUS      RO      0         bit 0 BUSY: the partition has a frame open
0x0C     SCRATCH     RW      0         free for software
=======  ==========  ======  ========  ==================================================================

5 Resets
========

While ``rst_n`` is low, or its synchronizer has not released, ``vec_ready``,
``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are low. A clk reset clears
every clk-domain register of both levels, including the active frame
configuration, the tables, AXI_ERROR and FRAMES, and leaves the ring registers
as they are. The AXI fabric is reset with it, so no read data is owed. After
the reset the unit is idle and starts a frame only after a new START (one that
was pending when the reset came is taken).

While ``ring_rst_n`` is low, or its synchronizer has not released,
``ring_out_valid`` is low and ring bytes are dropped. A ring reset returns
every ring register to its default, and clears AXI_ERROR. A frame in progress
finishes with the configuration it copied at its start. A START that the clk
domain has not yet taken is dropped, and one that it has taken still runs with
the settings written for it. An AXI error response that arrives while the
ring reset is asserted, or before its clk-side synchronizer has released, is
not recorded in AXI_ERROR. While the clk domain is in reset, BUSY,
AXI_ERROR and FRAMES read 0.

6 Requests that meet
====================

The outcome where two requests meet on one resource is listed in the
following table.

===============================================  ===========================================================
Case                                             Outcome
===============================================  ===========================================================
Fill write and read on one bank in a cycle       the fill writes; the read is retried next cycle
Fill write and vector store access               the fill writes; the vector access waits
Vector arrives while its row is still needed     ``vec_in_ready`` stays low until the row is free
Two partitions need one tile                     each table fetches its own copy; the order is free
Two windows of one request need one tile         one lookup allocates, the other hits; counted once
Two requests need one slot                       the later one hits; the slot is held until both release
Lookup meets a slot being written                the lookup stalls until the write is done
No free slot for a request                       the request waits; other partitions and references go on
Release and lookup on one slot in a cycle        both apply; the count moves by their sum
Two tables issue a burst in one cycle            round-robin between the eight tables
Ring write to a configuration register
during a frame                                   taken at once; acts at the next frame start
Ring write while START is pending                ignored for 0x0C to 0x1C
Ring access during a clk reset                   served; BUSY and counters read 0
Pixel beats from both chains ready               the merger's block order decides (section 3.4)
===============================================  ===========================================================
