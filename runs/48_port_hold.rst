.. ===========================================================================
.. 48_port_hold.rst : hold repair at the top's clk input ports
.. ===========================================================================

================================
Run 48: Port hold at the top
================================

Run 45 signed off the top's narrower floorplan, which meets the utilization
at placement, but flat timing missed hold by 0.049 ns at the fast corner on
47 endpoints behind the top's clk input ports (``vec_data``, ``axi_rdata``,
``axi_rid``). The port budgets refer to the register nearest the mean clock
arrival. Flat timing takes that mean over every partition register as well,
where the ECO round sees each partition only as its view's pin, so flat
timing put the reference 0.09 ns earlier, and the input data with it.

The ECO round now repairs hold at the clk input ports against input delays
0.15 ns earlier than the constraints give (``ECO_PORT_HOLD_MARGIN``), after
its usual repair, and then restores them. Only the port paths take the extra
margin.

Two builds ran in separate checkouts, each from synthesis through the top's
GDS, then the sign-off command's timing group on both levels and the own
flat timing. The first used the RTL of run 45 with the floorplan of commit
043219f and the port repair; the second used the RTL of commit 9d1efce,
which mends the defects of the ring reset, the partition's block count,
request count, vector pacing and two-lane latency.

==================================  ==================  ==================
Figure                              Run 45 RTL          Commit 9d1efce
==================================  ==================  ==================
Hold buffers added at the ports     452                 202
Utilization at placement            61.3%               61.2%
Router and rule exceptions          0                   0
Top setup, hold (sign-off timing)   +0.040, +0.107 ns   +0.082, +0.104 ns
Partition setup, hold               +0.059, +0.018 ns   +0.094, +0.123 ns
Flat setup, func and shift          +0.041, +0.395 ns   +0.082, +0.475 ns
Flat hold, both modes               +0.018 ns           +0.104 ns
Flat hold, top alone                +0.064 ns           +0.104 ns
Flat insertion, slow corner         3.593 ns            3.590 ns
Flat skew, slow corner              0.682 ns            0.798 ns (fail)
==================================  ==================  ==================

The port repair met flat hold on both builds. On the second, flat skew
missed its limit of 0.7 ns: the partition's latest register
(``captured[0]``, beside bank 0) arrived 0.33 ns after the partition's mean,
behind a buffer whose input wire shared the tree net that bank 1's SRAM
clock tap loaded with 1.2 mm of wire, and bank 0's SRAM clock arrived
0.28 ns before the mean. The top's tree balances the view's latest register,
so the whole spread of the partition adds to the top's own.

Not run on either build: the sign-off command's other groups, the density
and antenna decks, and the logic checks.
