.. ===========================================================================
.. 14_partition_signoff.rst : whole sign-off run of the partition
.. ===========================================================================

=====================================
Run 14: Partition sign-off
=====================================

The sign-off command ran whole on the partition's ECO layout and its filled
GDS (``signoff run signoff/obmc_part.toml -j 6``, 2,120 s), without the
kit's extra DRC rules, which the release bar also leaves out over 10,000
cells. A first run on the layout before the ECO's load repair failed
crossings (the ring node's handshake had no scheme listed) and electrical
(one capture register drove 306.9 fF, over 300 fF), and its slack check
met every path; it was stopped in its DRC. Both were mended before this
run: the crossings got their schemes, and the ECO round repairs load
first.

The verdict was SIGNOFF FAIL, with 28 checks passed and two failed:

::

    FAIL  drc          3 of 7 items passed, 1307 s
            fail rule/NBL.c: 34 of '5.3.NBL.c : Min. PWell width between nBuLay regions ...
            fail rule/NBL.d: 136 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell ...
            fail rule/NW.b1: 1450 of '5.1.NW.b1 : Min. PWell width between NWell regions ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for obmc_part: run once with --record

The well markers lie between the two SRAM pairs, which the floorplan had
placed 0.5 um apart (run 17 moves them 4 um apart). TopMetal2 belongs to
the top's grid, so the partition's own GDS has none and misses the global
density that the top's fill meets. The record check needs a row that a run
with ``--record`` writes, which was not made.

The main figures are listed in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, func, slow               +0.040 ns (position select to lane 0)
Setup, shift, slow              +0.338 ns
Hold, fast, both modes          +0.095 ns
Hold, slow                      +0.267 ns
Port skew, clk                  0.149 ns (0.5 allowed)
Electrical                      19 of 19 items met
Static IR drop                  VDD 0.080%, VSS 0.087% (1.5% allowed)
Power (pan workload, typ)       82.1 mW, clock tree 12.7 mW
Utilization                     66.8% of the core
Wire length                     5.05 m, 539,183 vias
LVS, routing, antennas          pass
Gate-level bench                24 of 24
RTL and synthesis equivalence   pass (rtl, equiv)
Mutants, coverage               29 of 30 and 18 of 20; 100.0% / 99.63%
==============================  ==========================================

Each level's own checks also ran on this layout: the clock report gave an
insertion delay of 1.782 ns and a skew of 0.440 ns to every flop and SRAM
of the partition, the rule report 0 / 0 / 55 (pin-access jogs of 2.4 um at
most on Metal2 and Metal3), and the equivalence job proved the routed
netlist against the synthesized one, which it proved against the RTL.
