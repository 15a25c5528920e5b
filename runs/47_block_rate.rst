.. ===========================================================================
.. 47_block_rate.rst : block rate over more workloads
.. ===========================================================================

================================
Run 47: Block rate over workloads
================================

``make bench-rate`` ran in the main work tree at commit f55cac6, with the
two-lane runs added to it in the commit that follows. It writes
eleven workloads with ``model/rate_cases.py`` into the build folder and runs
the top bench on each, and the partition bench, at four and at two lanes,
on partition 3 of the frames at the 1080p width and on partition 0 of the
64-block frames. Each figure is the mean number of cycles a block over the
steady rows, rounded up. The benches of both levels print their figures
rounded up from this commit on, where they truncated before.

The figures are listed in the following table. The partition runs take tiles
and tokens as soon as the fill chain allows (``+stall=0 +latency=1``).

=================  =============  ===========  =====  =========  =========
Workload           Frame          AXI latency  Top    Partition  Partition
                                  up to                4 lanes    2 lanes
=================  =============  ===========  =====  =========  =========
wide_quarter       240 x 4 pan    30           295    288        514
wide_pan0          240 x 4 pan    10           293    290        514
wide_pan1          240 x 4 pan    30           283    280        509
wide_pan2          240 x 4 pan    10           290    282        511
wide_pan3          240 x 4 pan    30           291    284        513
mid_diagonal       64 x 4 pan     10           291    275        500
mid_pan0           64 x 4 pan     10           296    263        495
narrow_still_l1    16 x 4 still   1            308    -          -
narrow_still_l3    16 x 4 still   3            307    -          -
tall_still         16 x 8 still   3            314    -          -
narrow_pan0        16 x 4 pan     3            304    -          -
narrow_pan1        16 x 4 pan     3            304    -          -
=================  =============  ===========  =====  =========  =========

The workload runs of the sign-off benches give 293 at the top
(``case=wide,test=workload``) and 291 for partition 3 alone
(``case=wide,test=workload,part=3``), at the same commit. The pans at the
1080p width thus give 283 to 295 cycles at the top and 280 to 291 for
partition 3 alone, against 256. Frames 16 blocks wide give 304 to 314,
where the merger's order adds about a quarter. At two lanes the partition
takes 495 to 514 cycles, where the model's limit is 512.

Not run: workloads with random vectors per block, which
the model's table covers and the sign-off benches' other cases hold.
