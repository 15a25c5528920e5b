.. ===========================================================================
.. 50_sram_taps.rst : partition SRAM clock taps and the flat skew
.. ===========================================================================

================================
Run 50: SRAM clock taps
================================

Run 49 missed the flat clock skew at 0.798 ns against 0.7. The spread runs
from bank 0's SRAM clock, 0.28 ns before the partition's mean register
arrival, to the top's latest register, and the top's tree balances the
partition view's latest register, ``captured[0]``, which arrived 0.33 ns
after that mean. That register sits behind a ``sg13g2_buf_2`` whose input
net, ``clknet_leaf_36_clk``, also fed bank 1's SRAM clock buffer through
1.2 mm of wire, since the buffer stood beside the SRAM.

Commit 2ae30fa placed each SRAM clock buffer beside its tap's driver, so
that the buffer drives the long wire. Routed, those SRAM clocks then came
0.15 to 0.19 ns earlier than the placement estimate (0.18 ns a millimetre of
tap), and the tap is now judged on the estimate less that amount. The
build ran in the checkout of run 49 from the partition's clock tree through
the top's GDS, then the sign-off command's timing group on both levels and
the own flat timing.

==================================  ==============  ==============
Figure                              Run 49          Run 50
==================================  ==============  ==============
Partition skew, own report          0.609 ns        0.385 ns
SRAM clocks against the mean        -0.278 to       -0.138 to
                                    -0.032 ns       -0.074 ns
Partition setup, hold (sign-off)    +0.094, +0.123  +0.048, +0.121
Top setup at clock tree (router)    +0.046 ns       -2.028 ns
Top setup, sign-off                 +0.082 ns       -0.277 ns
Flat skew, slow corner              0.798 ns        0.438 ns
Flat setup, func                    +0.082 ns       -0.277 ns
==================================  ==============  ==============

The flat skew met its limit, but the top's placement and tree on the new
partition views left the merger's reset and select chains across the die
2.0 ns short after the clock tree. The ECO round repaired them to +0.090 ns
on its estimate, and sign-off read -0.277 ns on 17 endpoints behind
``u_merge/in_north``. The change was taken back (commit 576f9dc), and the
flat skew stays listed. A second ECO round on the sign-off extraction of
the repaired top was not tried.
