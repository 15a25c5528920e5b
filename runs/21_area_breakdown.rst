.. ===========================================================================
.. 21_area_breakdown.rst : area by unit of the frozen RTL
.. ===========================================================================

================================
Run 21: Area breakdown
================================

Both levels of the frozen RTL were synthesized again with their unit
boundaries kept (``make area-breakdown`` on four threads, 80 s), and
``scripts/area_breakdown.py`` counted every cell in its unit as placement
sees it: each flop as its scan flop and every cell with five or more signal
pins with its padding. The figures set the budget and the revision of plan
section 5.3.

The totals agree with the flat netlists of the frozen RTL within 1%. The
placed areas in the following table count standard cells only.

=========================  ===============  ===============
Figure                     Partition        Top
=========================  ===============  ===============
Flops                      13,704           17,790
Cells                      47,224           59,030
Logic                      320,819 um2      435,140 um2
Registers                  671,453 um2      872,926 um2
Placed                     1,273,504 um2    1,663,329 um2
Flat netlist, placed       1,283,458 um2    1,648,130 um2
=========================  ===============  ===============

The largest stores, as the script lists them::

    obmc_part_lanes     g_ring.ring                            2898
    obmc_part_hstore    g_group.group                          1792
    obmc_part_sched     g_context.g_window.g_reference.list    1536
    obmc_part_hstore    g_queue.entry                          1290
    obmc_part_outbuf    g_entry.beat_store                     1280
    obmc_fetch          g_ref.g_slot.key                       7488
    obmc_fetch          g_part.g_entry.entry                   1512

The six partition stores take 0.625 mm2 of the partition's 1.274 mm2 as
placed, and the partition's other logic 0.649 mm2, more than the 0.50 mm2
that a 7 mm2 outline leaves each partition (plan section 5.3.2). The tile
keys alone take 0.503 mm2 of the top's 1.663 mm2.

The flat netlist keeps 49 more flops in the read path than the run with
boundaries kept, which merges a few of its registers across units. The
breakdown does not count the buffers that placement adds for high-fanout
nets, the clock tree, or taps and fill.
