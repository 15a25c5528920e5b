.. ===========================================================================
.. 10_equivalence.rst : equivalence of the current netlists with the RTL
.. ===========================================================================

=================================
Run 10: Equivalence
=================================

The synthesized and the placed, scan-stitched netlists of both levels were
compared with the RTL, with the scan controls held at 0, the scan outputs
removed, and macros and partitions compared at their pins. The results are
listed in the following table.

==============================  =======================  ========
Netlist                         Verdict                  Time
==============================  =======================  ========
obmc_part, synthesized          equivalent               19 s
obmc_part, placed               undecided, stopped       2,500 s
obmc, synthesized               equivalent               11 s
obmc, placed                    equivalent               9 s
==============================  =======================  ========

Cause: once every register bank's clock gate opens during reset, the
equivalence search found no relation between the registers without a named
reset ("name the reset, which may be ring_rst_n=0, rst_n=0"), and the job
then needed a reset length. With both resets named and four reset cycles,
the synthesized netlists and the top's placed netlist prove in seconds. The
placed partition, whose flops the scan swap and repair have rebuilt, ran for
2,500 s in two search phases without a verdict and was stopped. It stands
as an open item. The earlier placed partition, before the reset-open gates,
proved in 92 s.
