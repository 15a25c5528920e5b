.. ===========================================================================
.. 16_flat_timing.rst : flat timing of the top with its four partitions
.. ===========================================================================

===================================
Run 16: Flat timing across the levels
===================================

The top of run 15 and the partition of run 14 were timed flat
(``make flat-timing``): each level's sign-off netlist, the top's parasitics
and each partition's with its instance path, the top's constraints, and
one session for each mode and corner (four sessions of about 310 s and
3.5 GB each).

The figures are listed in the following table.

==============================  ==============  ==============
Figure                          func            shift
==============================  ==============  ==============
Setup WNS, slow                 +0.041 ns       +0.903 ns
Hold WNS, fast                  -0.004 ns       -0.004 ns
Failing endpoints               1 (hold)        1 (hold)
Insertion delay, clk            3.523 ns        3.523 ns
Skew, clk                       0.674 ns        0.674 ns
==============================  ==============  ==============

The worst setup path lies inside the partitions, the same position-select
path to lane 0 that the partition's own sign-off reads (+0.040 ns). The
hold miss is one input port, ``axi_rdata[0]`` into
``u_distrib.beat_data[0]``: flat timing counts the port budgets from the
mean clock arrival of all 71,970 registers, which the partitions' earlier
registers move, where the top's own sign-off, through the partitions'
views, read +0.025 ns on the same path kind. The item is listed.

Clock ``clk`` arrives at 2.849 to 3.319 ns inside the partitions and 3.342
to 3.523 ns at the top's registers (slow corner, late arrival with the
constraints' derates), so the skew across the core domain is 0.674 ns,
within the 0.7 ns limit by 26 ps. The earliest sink is a partition SRAM's
clock pin. The partitions' own spread (0.469 ns) is most of it. Eighty
flops in the output buffers of partitions 0 and 1, whose clock gate the
top holds closed (their pixel inputs are tied off), were counted and not
measured.
