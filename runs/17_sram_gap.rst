.. ===========================================================================
.. 17_sram_gap.rst : partition DRC after moving the SRAM pairs apart
.. ===========================================================================

======================================
Run 17: Partition DRC with the SRAM gap
======================================

Run 14's DRC found the two SRAM pairs' wells 0.5 um apart, since the upper
pair started on the next reserved-track period above the lower one. The
floorplan now leaves 4 um between the pairs, above the kit's 3.2 um between
buried n-layers. The partition was rebuilt from synthesis in a clean
checkout of the change, with its ECO round, views and GDS, and the DRC
check ran alone on it (``signoff run signoff/obmc_part.toml --only drc``,
912 s, without the kit's extra rules). The top was rebuilt on its views
through detailed routing, and the rest of the CI targets ran there: flow
checks, early sign-off, floorplan and rule checks, both route gates, the
clock report and the logic checks all passed.

The figures are listed in the following table.

==========================  ==================  ==================
Figure                      Run 14 (0.5 um)     Run 17 (4 um)
==========================  ==================  ==================
NW.b1 markers               1,450               132
NBL.d markers               136                 132
NBL.c markers               34                  37
TM2.c markers               1                   1
Outline                     1,756.80 x 1,481.76  1,756.80 x 1,481.76
Setup / hold after ECO      +0.149 / +0.097 ns  +0.168 / +0.107 ns
Insertion delay / skew      1.782 / 0.440 ns    2.076 / 0.560 ns
Top route, WNS / hold       +0.253 / +0.059 ns  +0.191 / +0.089 ns
Top router markers          7                   6
==========================  ==================  ==================

The markers left lie along the SRAMs' west and east edges (x 485.9 and
1,271.2 um). Standard cells stand 0.96 um from the SRAMs' sides, and their
wells come closer to the SRAMs' buried n-layer than the kit allows. The
side keep-out must grow to about 3.2 um, which was not done in this run.
The whole sign-off runs 14 and 15 were made on the layout before the gap.
