.. ===========================================================================
.. 27_strict_antenna.rst : strict antenna check across the partition edge
.. ===========================================================================

================================
Run 27: Strict antenna check
================================

The sign-off command's antenna check reads the partition as an abstract
with no antenna figures, and the kit's antenna deck counts a driver that
only a higher metal joins, so neither judges the nets across the
partition's edge. ``make part-antenna`` and ``make top-antenna`` now run a
strict copy of the kit's deck on each level's GDS (``scripts/antenna_strict.sh``
makes it from the installed kit at run time) and judge its report
(``scripts/antenna_strict.py``). The command's gap stands in signoff/pending
under ``antenna_partition_edge``.

The check ran on run 20's GDS files, one thread each: 25 minutes on the
partition and 65 minutes (6.5 GB) on the top. Neither level has a gate over
the limit of 200, since the partition's diodes beside its input ports and
the top's diodes beside the gates that partitions drive hold every net
across the edge.

As a control, all 688 antenna diodes were taken out of a copy of the top's
GDS. The strict deck then found 201 gates over 200, 187 of them over 220 in
89 cells, chiefly partition input buffers and top gates on partition
outputs, up to a ratio of 1,163. The kit's own deck on the same copy
flagged six gates of one cell on the ``clk`` input port.

============================  ==================  ==================
Top GDS                       Kit deck            Strict copy
============================  ==================  ==================
Run 20, with diodes           not run             0 gates over 200
All 688 diodes removed        6 gates, 1 cell     201 gates, 187 over 220
============================  ==================  ==================

``make antenna-bad`` writes a small GDS with a gate at ratio 500, one at
210, one whose driver joins on Metal3 only (which the kit's deck passes)
and a protected gate, and sees the check fail. Via ratios were judged with
no allowance, and none broke.
