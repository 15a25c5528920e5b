.. ===========================================================================
.. 52_block_rate_sweep.rst : block rate over seeded sweeps
.. ===========================================================================

=====================================
Run 52: Block rate over seeded sweeps
=====================================

``make bench-rate`` ran in a work tree at commit d989bf8, and again from a
clean work tree at commit ef5aa08, whose script takes each run's exact mean
from its cycle counts. Both runs gave the same
rounded figure in every one of their 6,101 runs, and every run passed. The
second took 29 min 25 s of wall time with the benches already built (30 min
42 s for the first, which rebuilt both partition benches), on six
simulations at a time.

The target builds the top bench and the partition bench at four and at two
lanes, writes the workloads with ``model/rate_cases.py`` and runs them with
``scripts/rate_sweep.py``. A level's figure counts the cycles from the first
beat of its first block of row 2 to the first beat of its first block of row
``VH``, over its blocks of rows 2 to ``VH``-1, rounded up, and the top takes
its slowest partition. The partition bench prints these rows from this run
on. Its sign-off figure still counts from row 1.

1 Workloads
===========

The random draws are listed in the following table. A draw's seed sets its
pan, its AXI latency bound, its stride padding and its reference content,
and is the bench seed (``+verilator+seed``), which draws the AXI read and
fill latencies. Pan components lie within 64 quarter-pels, and half of the
frames 16 blocks wide are still.

=================  =====  =============  =====================  ==================
Frames             Draws  Seeds          AXI latency up to      Stride padding
=================  =====  =============  =====================  ==================
240 x 4            720    1000 to 1719   10 or 30               0 to 2 tiles
64 x 4             720    2000 to 2719   10 or 30               0 to 2 tiles
16 x 4, 16 x 8     1,440  3000 to 4439   3                      0 to 2 tiles
=================  =====  =============  =====================  ==================

The runs also hold the twelve workloads of run 47 and the partition bench's
workload case (``wide``), each on bench seed 1, and five fixed inputs at the
unpadded stride, each on bench seeds 1 to 24. The top runs every workload.
The partition, at four and at two lanes, runs partition 3 of the frames 240
blocks wide and partition 0 of those 64 blocks wide, with tiles and tokens 1
to 2 cycles after they are due (``+latency=2``), and on time for the
workloads of run 47 and ``wide`` (``+latency=1``). No run holds the pixel
chain.

2 Results
=========

The range of each class is listed in the following table, with the
exact means behind it and the run that gave the largest.

====================  =====  ======  ==========  ===================  =========================
Class                 Runs   Draws   Rounded up  Exact                Slowest run
====================  =====  ======  ==========  ===================  =========================
Top, 240 x 4          774    720     267 to 300  266.09 to 299.46     ``draw_wide0696``, 1696
Top, 64 x 4           770    720     268 to 310  267.81 to 309.25     ``draw_mid0494``, 2494
Top, 16 wide          1,469  1,440   289 to 322  288.62 to 321.04     ``draw_narrow0835``, 3835
Partition 3, 240 x 4  774    720     264 to 293  263.17 to 292.60     ``draw_wide0632``, 1632
Partition 0, 64 x 4   770    720     250 to 288  249.09 to 287.22     ``draw_mid0636``, 2636
Partition 3, 2 lanes  774    720     506 to 522  505.71 to 521.76     ``draw_wide0632``, 1632
Partition 0, 2 lanes  770    720     493 to 511  492.03 to 510.59     ``draw_mid0636``, 2636
====================  =====  ======  ==========  ===================  =========================

.. code-block:: text

   class                runs named fixed drawn failed   min   max  exact             slowest
   top-240x4             774     6    48   720      0   267   300  266.09 to 299.46  draw_wide0696 seed 1696
   part3-240x4           774     6    48   720      0   264   293  263.17 to 292.60  draw_wide0632 seed 1632
   part3-240x4-lanes2    774     6    48   720      0   506   522  505.71 to 521.76  draw_wide0632 seed 1632
   top-16wide           1469     5    24  1440      0   289   322  288.62 to 321.04  draw_narrow0835 seed 3835
   top-64x4              770     2    48   720      0   268   310  267.81 to 309.25  draw_mid0494 seed 2494
   part0-64x4            770     2    48   720      0   250   288  249.09 to 287.22  draw_mid0636 seed 2636
   part0-64x4-lanes2     770     2    48   720      0   493   511  492.03 to 510.59  draw_mid0636 seed 2636
   bench-rate: 6101 runs in 1227 s on 6 jobs, 6101 passed, 0 failed

The draws of frames 16 blocks wide split by kind as listed in the following
table. Still frames vary by less than two cycles, and the pans set the
class's range.

=================  =====  ==========  =================
Frames             Draws  Rounded up  Exact
=================  =====  ==========  =================
Still, 16 x 4      360    307 to 308  306.38 to 307.62
Still, 16 x 8      360    313 to 314  312.83 to 313.50
Pans, 16 x 4       360    289 to 321  288.62 to 320.38
Pans, 16 x 8       360    299 to 322  298.88 to 321.04
=================  =====  ==========  =================

Each maximum is that of one draw or a few. The maxima of the four quarters
of each sweep (180 draws, 360 at 16 blocks wide) range from 295.48 to 299.46
at the top at 240 x 4, from 305.47 to 309.25 at 64 x 4 and from 320.12 to
321.04 at 16 wide. They lie within 1.8 cycles of each other for the
partition at four lanes, 0.9 for partition 3 at two lanes and 2.8 for
partition 0 at two lanes. A larger
sweep can therefore find a few cycles more, so plan section 3.9 asks a
budget for 2% above each maximum.

3 Fixed inputs
==============

The five fixed inputs are listed in the following table with their range
over bench seeds 1 to 24. The figures given for them before this run are
listed beside those of this run.

====================  ==========================  ============  ==================  ===============
Input                 Frame, pan                  Level         This run            Given before
====================  ==========================  ============  ==================  ===============
``narrow_still_s11``  16 x 4 still, STRIDE 11,    top           307 to 308          306.0 to 314.8
                      AXI latency up to 3                       (306.62 to 307.38)  over 18 draws
``mid_steep_s43``     64 x 4, STRIDE 43,          partition 0   284                 282.4
                      (51,-52) / (46,-31)                       (283.12 to 283.28)
``mid_diagonal_s43``  64 x 4, STRIDE 43,          partition 0   272                 271.6
                      (-47,47) / (52,-14)                       (271.84 to 271.97)
``wide_pan_s160a``    240 x 4, STRIDE 160,        partition 3,  519                 518.0
                      (-47,12) / (44,-36)         two lanes     (518.22 to 518.36)
``wide_pan_s160b``    240 x 4, STRIDE 160,        partition 3,  520                 518.7
                      (-19,-34) / (-17,-51)       two lanes     (519.08 to 519.20)
====================  ==========================  ============  ==================  ===============

The four pans come out 0.2 to 0.9 cycles above the figures given before.
The still frame does not reproduce its figures of 314.1 and 314.8: it gave
306.62 to 307.38 over its 24 seeds, the 360 still 16 x 4 draws of the sweep
gave 306.38 to 307.62, and bench seeds 1 to 300 of the same input, run
outside ``make bench-rate`` on the same bench, gave 306.5 to 307.6. Neither
the stride, the reference content, the base addresses nor the clock period
moved it. The class's maximum of 322 lies above 315 all the same.

At the other levels the fixed inputs gave the following: ``mid_steep_s43``
296 to 300 at the top and 507 to 509 for partition 0 at two lanes,
``mid_diagonal_s43`` 291 to 293 and 499, ``wide_pan_s160a`` 295 at the top
and 289 to 290 for partition 3, and ``wide_pan_s160b`` 296 to 297 and 290.

4 Workloads of run 47
=====================

The workloads of run 47 give the following figures. The top's figures are
those of run 47. The partition's differ by up to 4 cycles, since run 47
counted from row 1.

=================  =========  =========  =========
Workload           Top        Partition  Partition
                              4 lanes    2 lanes
=================  =========  =========  =========
wide_quarter       295        291        515
wide_pan0          293        288        513
wide_pan1          283        281        509
wide_pan2          290        285        512
wide_pan3          291        288        514
mid_diagonal       291        272        499
mid_pan0           296        265        494
narrow_still_l1    308        -          -
narrow_still_l3    307        -          -
tall_still         314        -          -
narrow_pan0        304        -          -
narrow_pan1        304        -          -
wide               293        290        516
=================  =========  =========  =========

The partition bench's sign-off figure for ``wide`` stays 291, counted from
row 1.

5 Not run
=========

Not run: workloads with random vectors per block, pixel backpressure, AXI
reordering, more than one frame, frames wider than 16 blocks with more than
four rows, partitions 1 and 2 alone, and the partition at six lanes. The
figures of 314.1 and 314.8 for the still frame 16 blocks wide were not
reproduced.
