.. ===========================================================================
.. 02_first_placement.rst : first floorplan and placement of both levels
.. ===========================================================================

================================
Run 02: First placement
================================

The partition and then the top were floorplanned from the synthesized area
at 62% utilization, with the grid, the manufacturability rules, the scan swap
and stitch, and placement with repair. Timing is at the slow corner with 5%
OCV and 0.2 ns setup uncertainty, clocks ideal.

The figures are listed in the following table.

============================  ======================  ===========================
Figure                        Partition               Top
============================  ======================  ===========================
Outline                       1,766.40 x 1,270.08 um  4,972.80 x 2,600.64 um
Area                          2.243 mm2               12.93 mm2 (limit 7)
Utilization after placement   74.4%                   63.4% padded
WNS / TNS, first run          -1.476 / -498.1 ns      -5.489 / -421.5 ns
WNS / TNS, after the fix      -1.029 / -266.1 ns      not rerun
Global route overflow         not run                 0 (WNS -3.429 ns)
Rule report                   0 / 0 / 0               0 / 0 / 0
============================  ======================  ===========================

Partition. Synthesis credited every input with the clock-tree depth, which
the mean-arrival port budgets never give. Setting the clock latency to zero
in synthesis and raising its effort moved placed WNS from -1.476 to
-1.029 ns. The remaining paths are RTL depth: chain inputs used before a
register (``vec_in_data`` to the read path's window parameters, 33 cells,
-1.03 ns), bank address logic into the SRAM pins (-0.88 ns), and the
vertical filter's operand select and sum in one cycle (-0.66 ns). These went
to the RTL.

Top. The worst paths are ``scan_en``, ``rst_n`` and ``scan_mode`` into the
partitions and the merger's resets, bounded at 6.45 ns, with no buffer tree
yet. About 100 merger cells landed over the partitions in global placement.

Both levels exceed the outline, as run 01 predicted. The floorplan stage
stops at 7 mm2 unless the limit is raised on the command line, which was
done here only to get figures.
