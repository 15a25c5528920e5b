.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Seaspray-OBMC Integration Notes
================================

1 Design
========

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter in IHP SG13G2. It is delivered as one hard macro,
``obmc``, of 4,544.64 x 3,024.00 um (13.743 mm2), which runs at 155 MHz.
The macro holds its own logic, two SRAM row buffers and four copies of the
hardened partition ``obmc_part`` (1,747.20 x 1,481.76 um, four SRAMs each)
in a 2 x 2 grid. All 18 SRAMs are RM_IHPSG13_1P_256x64_c2_bm_bist. The
views described here are those of run 54, the sign-off of both levels
with the partition's SRAM clock taps and the spread merger.

Vectors and AXI enter on the west edge and pixels leave on the east edge.
The clocks, resets, register ring and scan ports enter on the south edge
near the southwest corner, beside the chip's clock generator. The macro
routes signals on Metal1 to TopMetal1. TopMetal2 carries its supply straps
and fill only. One Metal5 track in four is left open across the whole
outline for the chip's feedthroughs (section 8). The views describe the
macro in R0, and its origin must lie on the chip's 1.68 um Metal5 period.

2 Operation
===========

After reset the unit is idle, with ``vec_ready`` low. Software programs it
over the register ring as follows:

1. Write GEOMETRY with the frame's VW, VH and tile STRIDE.
2. Write the four base addresses of the tiled reference planes.
3. Write 1 to CONTROL.START.
4. Stream the frame's VW x VH vector pairs in raster order on the vector
   port, as ``vec_ready`` allows. ``vec_ready`` is low from the frame's last
   vector until the next frame starts.

The unit then reads tiles over AXI and emits the (VW+1) x (VH+1) output
blocks on the pixel port. BUSY clears after the last pixel beat, and
FRAMES counts up. The next frame's registers can be written once START
pending has cleared, and its START can be set at any time. It is taken when
the unit is idle. The Seaspray-OBMC Interfaces document gives the ports,
the packet format of the ring and the registers.

Both reference frames must be stored tiled (12 samples by 4 rows, 64 bytes
a tile) in luma and interleaved CbCr planes before the frame starts, and
must not change until BUSY clears. Every read is one 4-beat INCR burst of
16-byte beats, with up to 16 IDs outstanding. Beats may return in any order
between IDs. An error response is taken as data and sets STATUS.AXI_ERROR.
The macro has no ARSIZE or ARBURST port, so the fabric must take them as 16
bytes and INCR. ``axi_arlen`` is always 3, and ``axi_rlast`` and
``axi_rdata[127:120]`` are not read.

3 Hand-off views
================

3.1 Building the views
----------------------

``make signoff`` builds both levels to GDS and runs the sign-off command on
each. ``make handoff`` then collects the views of both levels in
``build/handoff``. It builds any view that is missing, writes the top's
abstract and timing views, and reads the final netlists and parasitics
from the sign-off run's folders, so a view never comes from a layout that
the run did not judge. A missing input fails the target.

``scripts/handoff_check.py`` then compares each view's database with the
sums in the sign-off run's report, reads every view back, and writes
``build/handoff/manifest.txt`` with each view's file, database, corner,
size and read-back result. ``make handoff-bad`` runs the check on a
hand-off with a misplaced pin, an obstructed reserved track, a fast view
with the slow delays, a missing SPEF and a netlist that was not judged, and
passes only if the check fails on each. ``make integration-tables``
writes the generated tables of these notes from the hand-off folder.

The views are listed in the following table, generated from the hand-off
folder and its manifest. The database is the input of the sign-off run
from which the view comes.

.. include:: handoff/views.rst

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). The final netlists are written from the judged layout with the
scan chains stitched, ``.pg.v`` with the supply pins. The synthesized
netlists carry no scan. The three SPEF files of a level hold one
extraction, and only their capacitance unit differs (1.12, 1 and 0.88 pF).

Each timing view is written in a session of its own from the constraints
without driving cells, since a session with several corners loaded gives
every view the slow clock-to-output. The top's views are written from the
repaired top database, saved in the same session as the judged DEF, with
the sign-off run's parasitics of the corner and the partition's view of
the same corner. The views carry the partitions' clock insertion delay.

The top's GDS is merged whole. The partitions enter as their own filled
GDS and the SRAMs from the kit, so the file holds every cell that it
places.

3.2 What is read back
---------------------

What the check reads back from each view is listed in the following table.
Every view's database is first found among the run's inputs with the same
sum, and every copied view equal to its source.

=============  ===============================================  ====================================================
View           Read back                                        Not read back
=============  ===============================================  ====================================================
GDS            one top cell of the level's name, 4 partitions   shapes and rules, which the sign-off run's DRC and
               and 18 SRAMs placed (4 in the partition), no     LVS judge
               unmerged cell, layer count
LEF            size, every pin's name, layer, position and      antenna figures, obstructions off Metal5
               side against the DEF, Metal5 open on every
               reserved track of the top
Liberty        parsed by the timing tool, library and cell      arc values, apart from the order of the corners
               name, pins against the LEF, corner conditions,
               mean delay falling from slow to typ to fast
Netlists       module names, port bits against the DEF's pins,  connectivity, which the run's LVS and equivalence
               scan flop count (none before scan)               judge
SPEF           header, design name, net count, equal count      resistances and capacitances
               at every corner
SDC            the modes that read each file                    the commands, which the sign-off run reads
=============  ===============================================  ====================================================

The run 54 manifest reads back 22 of the 26 views, with the four
constraint files named but not read.

4 Pins
======

4.1 Top
-------

The pins of ``obmc`` are listed by interface in the following table,
generated from the abstract, which the check holds equal to the judged
DEF. Positions are the pin centres along the edge, from the macro's origin.

.. include:: handoff/pins_top.rst

4.2 Partition
-------------

The partition's pins are listed in the following table in the partition's
own R0 frame. Partitions 1 and 3 are placed MX, so their north pins face
the row channel.

.. include:: handoff/pins_part.rst

5 Clocks, constraints and port budgets
======================================

5.1 Clocks and modes
--------------------

The clocks are asynchronous. Their periods by mode are listed in the
following table.

==========  ============  =========  =========  ==================================
Clock       Port          func       shift      Registers
==========  ============  =========  =========  ==================================
clk         ``clk``       6.45 ns    40 ns      all but the ring nodes
ring_clk    ``ring_clk``  40 ns      40 ns      the ring node of each level
==========  ============  =========  =========  ==================================

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns, with derates of
0.95 early and 1.05 late. In ``func`` mode ``scan_en`` and ``scan_mode``
are held at 0, and in ``shift`` at 1.

The constraint files of each mode are listed in the following table, as the
sign-off configuration of each level lists them. The mode is chosen by
``SIGNOFF_MODE`` (``func`` or ``shift``) in the environment of the timing
run. Without it the files give the flow's own reading, with the scan
controls free. ``PORT_DRIVERS=0`` drops the ``sg13g2_buf_2`` driving cell
of every input.

=======  =========  ==================================================
Mode     Level      Files, read in this order
=======  =========  ==================================================
func     obmc       ``obmc.sdc``, ``obmc_scan.sdc``
shift    obmc       ``obmc.sdc``, ``obmc_scan.sdc``
func     obmc_part  ``obmc_part.sdc``, ``obmc_part_scan.sdc``
shift    obmc_part  ``obmc_part.sdc``, ``obmc_part_scan.sdc``
=======  =========  ==================================================

Every file sources the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which the chip's timing run must provide as well.

5.2 Port budgets
----------------

Each port's delay outside the macro is given against the clock at the
register nearest the mean arrival of its domain's tree, not against the
clock port, so the chip's budget starts from the clock at the macro's
registers. Every minimum delay is 0. The maximum delays are listed in the
following table.

===========================================  ========  =======  =======
Ports                                        Clock     func     shift
===========================================  ========  =======  =======
``vec_*``                                    clk       2.6 ns   16.0 ns
``axi_*``                                    clk       3.5 ns   16.0 ns
``pix_*``                                    clk       2.9 ns   16.0 ns
``ring_in_*``, ``ring_out_*``                ring_clk  16.0 ns  16.0 ns
``scan_en``, even ``scan_in``, ``scan_out``  clk       2.58 ns  16.0 ns
odd ``scan_in``, ``scan_out``                ring_clk  16.0 ns  16.0 ns
===========================================  ========  =======  =======

In ``func`` mode the setup paths from ``scan_in[2]``, ``[4]``, ``[6]`` and
``[8]`` and to the even ``scan_out`` ports get six clk periods, because the
chains shift only at 40 ns. ``rst_n``, ``ring_rst_n`` and ``scan_mode`` are
bounded by a maximum delay of 6.45 ns from the port, of which the wires to
the partitions take 3.2 ns, and are not timed for hold. Outputs are loaded
with 10 fF.

5.3 Clock entry and insertion delay
-----------------------------------

``clk`` and ``ring_clk`` enter on Metal4 at the south edge, 129.60 um and
149.76 um from the southwest corner, and each tree is built from its port.
The insertion delay to the registers of both levels is listed in the
following table for balancing against the clock generator. The earliest
and latest arrivals are the clock tree paths of the top's timing views for
an ideal edge at the port, without derates, and include the partitions'
own trees. The port registers' figure is the mean arrival at the registers
of the macro's ports from the run 54 sign-off run, with the 1.05 late
derate.

.. include:: handoff/clocks.rst

Flat timing of run 54, with a ``sg13g2_buf_2`` driving ``clk`` and the late
derate, puts the core domain's sinks between 2.975 and 3.471 ns at the slow
corner and between 1.357 and 1.597 ns at the fast corner, with the SRAM
clock pins of bank 2 in partitions 2 and 3 earliest at the slow corner.

6 Resets
========

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring domain. Both
are active low, may be asserted and released at any time, and are released
inside each level through its own two-flop synchronizer.

A clk reset alone clears every clk-domain register of both levels,
including the active frame configuration, the tile tables, AXI_ERROR and
FRAMES, and drops every outstanding read, so the AXI fabric's reset of the
port must come with it. It leaves the ring registers as they are, and a
START that was pending is taken after it. A ring reset alone returns every
ring register to its default and clears AXI_ERROR. A frame in progress
finishes with the configuration it copied at its start. Section 5
(Resets) of the Seaspray-OBMC Interfaces document gives the details.

While a reset is asserted or its synchronizer has not released,
``vec_ready``, ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are low
(clk domain) and ``ring_out_valid`` is low with incoming ring bytes dropped
(ring domain). A synchronizer releases at the second rising edge of its
clock after the reset input rises, or the third where the release falls
too close to the first. ``axi_rready`` rises at the next edge, so the first
R beat can be taken at the fourth rising edge of ``clk`` at the earliest.
The ring node takes its first byte at the third rising edge of
``ring_clk`` at the earliest. ``vec_ready``, ``axi_arvalid`` and
``pix_valid`` rise only once a frame has started.

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are the top's TopMetal2 straps, which
run east to west across the whole macro. They are listed in the following
table.

.. include:: handoff/supplies.rst

Below them the top's grid has Metal1 rails, a pair of Metal4 straps every
25.2 um, Metal5 straps 0.8 um wide between reserved tracks, and a pair of
TopMetal1 straps every 75.6 um, joined to the TopMetal2 straps and to each
partition's TopMetal1 supply pins. The chip must join the straps on
TopMetal2, either by continuing each strap beyond the west and east edges
at its own centre and width or by laying its own TopMetal2 straps over
them. TopMetal1 and TopMetal2 are otherwise blocked over the whole
outline. The static IR drop
inside the macro is 0.083% (run 54), against
1.5% allowed to the top and 1.5% to each partition.

8 Reserved Metal5 tracks
========================

Every fourth Metal5 track is left open across the whole outline for the
chip's feedthroughs. The tracks lie at y = 1.68 k um from the macro's
origin (k = 0 to 1,800, 1,801 tracks, the two outer ones on the edges),
and Metal5 runs east to west. No shape of either level comes within
0.31 um of a track's centre, half a 0.20 um wire and the minimum spacing.

The top's abstract blocks Metal5 in bars from 0.34 um above one track to
0.34 um below the next, which leaves 0.24 um to a 0.20 um wire on the
track, the spacing that the technology LEF asks next to a 1 um wide bar.
Wires of the macro on the neighbouring Metal5 tracks (0.42 um pitch) reach
to 0.32 um from a reserved track's centre, just outside the bars, and keep
0.22 um from a 0.20 um wire on the track, where two narrow wires need
0.21 um. The Metal5 fill lies in the same bars. The kit's fill rule wants
0.42 um from fill to metal, so the chip must thin or remove the fill bars
beside each track that it uses.

9 Scan and memory test
======================

9.1 Chains
----------

Every flop of both levels is on one of ten chains, with one chain for each
clock domain of each level. The chains are listed in the following table,
from the scan flush of run 54. No chain inverts its data.

=====  ========  =======  ======  ===============================
Chain  Clock     Level    Flops   Ports
=====  ========  =======  ======  ===============================
0      clk       top      17,819  ``scan_in[0]``, ``scan_out[0]``
1      ring_clk  top      240     ``scan_in[1]``, ``scan_out[1]``
2      clk       u_part0  13,581  ``scan_in[2]``, ``scan_out[2]``
3      ring_clk  u_part0  128     ``scan_in[3]``, ``scan_out[3]``
4      clk       u_part1  13,581  ``scan_in[4]``, ``scan_out[4]``
5      ring_clk  u_part1  128     ``scan_in[5]``, ``scan_out[5]``
6      clk       u_part2  13,581  ``scan_in[6]``, ``scan_out[6]``
7      ring_clk  u_part2  128     ``scan_in[7]``, ``scan_out[7]``
8      clk       u_part3  13,581  ``scan_in[8]``, ``scan_out[8]``
9      ring_clk  u_part3  128     ``scan_in[9]``, ``scan_out[9]``
=====  ========  =======  ======  ===============================

The 72,895 flops are all scan flops. No chain ends on a synchronizer's
first stage.

9.2 Shift
---------

For shift, ``scan_mode`` and ``scan_en`` are held at 1 and both clocks run
at 40 ns or slower. ``scan_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``ring_rst_n`` act directly and must be held high. The clock
gates pass the clock while ``scan_en`` is 1. Each chain shifts on the
rising edge of its own clock. ``scan_in`` is changed after the falling edge,
and the first bit shifted in appears on ``scan_out`` after as many rising
edges as the chain has flops, 17,550 for the longest. A capture cycle takes
``scan_en`` low with ``scan_mode`` still at 1.

9.3 SRAMs
---------

The SRAMs have no test of their own in this revision. Their BIST ports are
tied inactive inside the wrapper and are not brought out. Their address,
control and write data come from scan flops, and their read data goes to
capture registers on the chains, so a sequential pattern can write and read
them through the chains with capture cycles at speed, but no such pattern
is delivered. The contents of every SRAM are lost in shift.

10 Manufacturability rule report
================================

The rule report measures the three manufacturability rules on each level's
judged layout. Its results are listed in the following table.

=======================  ===================================  ===================================
Rule                     Top                                  Partition
=======================  ===================================  ===================================
1 padding                0 exceptions, 27,762 padded cells    0 exceptions, 22,766 padded cells
2 reserved tracks        0 exceptions, 1,801 tracks           0 exceptions, 883 tracks
3 clock layers           0 exceptions, 1,578 clock nets       0 exceptions, 745 clock nets
=======================  ===================================  ===================================

Clock nets above the last buffer level are held to Metal4 and above. The
partition's ``clk`` and ``ring_clk`` pins are on Metal4, so the chip's
trunk can enter them on that layer.

11 Open items
=============

The items that stand open at hand-off are listed in the following table.

===========================  ===========================================  ===============  ======
Item                         Figure                                       Limit            Run
===========================  ===========================================  ===============  ======
Top outline                  13.743 mm2 (4,544.64 x 3,024.00 um); best    7 mm2            run 54
                             revision attempt 11.538 mm2 (run 25)
Partition outline            2.589 mm2 (1,747.20 x 1,481.76 um)           1.434 mm2 plan   run 54
Block rate, top              293 cycles a block at the 1080p width        256              run 54
                             (267 to 300 over the sweep of run 52)
Block rate, partition alone  291 cycles a block, partition 3 at 1080p     256              run 54
                             (264 to 293 over the sweep of run 52)
Mutants caught, top          25 of 30                                     26               run 54
===========================  ===========================================  ===============  ======

The sign-off command does not judge antennas across the partition's edge,
and a strict copy of the kit's antenna deck stands in for it on both GDS
files.
