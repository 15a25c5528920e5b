.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Seaspray-OBMC Integration Notes
================================

1 Placement on the die
======================

The unit is one hard macro, ``obmc``, with its four partitions placed
inside it. Vectors and AXI enter on the west edge, pixels leave on the east
edge, and the ring, clocks and resets enter at the southwest corner, beside
the chip's clock generator. Scan ports lie on the south edge, west half.
The macro routes signals up to TopMetal1. TopMetal2 carries its power
straps and fill only, and the chip joins the straps from above.

One Metal5 track in four is left empty across the whole outline for the
chip's video feedthroughs. The reserved tracks lie at a period of 1.68 um
from the macro's origin, so the macro must be placed with its origin on that
period of the chip's own track grid.

The Metal5 fill bars between the reserved tracks keep 0.34 um from each
track's centre, which is 0.24 um from a 0.20 um feedthrough wire on that
track. The kit's fill rule wants 0.42 um from fill to metal, so the chip
must thin or remove the fill bars beside each track that it uses.

2 Clocks and resets
===================

``clk`` (155 MHz) and ``ring_clk`` (25 MHz) are asynchronous. Each level
releases its resets through its own synchronizers, so ``rst_n`` and
``ring_rst_n`` may be asserted and released at any time. Release ``rst_n``
together with the AXI fabric's reset of the port, since a clk reset drops
every outstanding read.

3 Start-up sequence
===================

After reset the unit is idle, with ``vec_ready`` low. Software programs it
over the ring as follows:

1. Write GEOMETRY with the frame's VW, VH and tile STRIDE.
2. Write the four base addresses of the tiled reference planes.
3. Write 1 to CONTROL.START.
4. Stream the frame's VW x VH vector pairs in raster order on the vector
   port, as ``vec_ready`` allows.

The unit then reads tiles over AXI and emits the (VW+1) x (VH+1) output
blocks on the pixel port in the order of the specification. BUSY clears
after the last pixel beat, and FRAMES counts up. The next frame's registers
can be written once START pending has cleared, and its START can be set at
any time. It is taken when the unit is idle.

4 Memory
========

Both reference frames must be stored tiled (12 samples by 4 rows, 64 bytes
a tile) in luma and interleaved CbCr planes before the frame starts, and
must not change until BUSY clears. Reads are 4-beat INCR bursts of 16-byte
beats with up to 16 IDs outstanding. Beats may return in any order between
IDs. An error response is taken as data and sets STATUS.AXI_ERROR.

5 Scan
======

Ten chains are provided, as listed in the interface document. In shift mode
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns or slower.
``scan_mode`` also bypasses the reset synchronizers, so the resets act
directly.

6 Hand-off views
================

``make handoff`` collects the views of both levels in ``build/handoff``
after a sign-off run, as listed in the following table.

=============================  ================================================
File                           Contents
=============================  ================================================
``obmc.gds``                    the unit, with the partitions' layouts and fill
``obmc_part.gds``               the partition, with its fill
``obmc_part.lef``              the partition's abstract, Metal1 to Metal5 blocked
``obmc_part_<corner>.lib``     the partition's timing at slow, typical and fast
``<level>.v``                  each level's routed netlist
``<level>.<corner>.spef``      each level's parasitics as sign-off extracted them
``*.sdc``                      the constraints of both levels, by mode
=============================  ================================================

The timing views are written one corner a session, from constraints
without driving cells, and carry the partition's clock insertion delay, so
a tree that balances to them reaches the partitions' registers with the
top's own.
