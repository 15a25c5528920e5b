.. ===========================================================================
.. 15_top_signoff.rst : whole sign-off run of the top
.. ===========================================================================

==============================
Run 15: Top sign-off
==============================

The sign-off command ran whole on the routed top of run 11 and its filled
GDS, with the partition's abstract, timing views and GDS of run 14
(``signoff run signoff/obmc.toml -j 8``), without the kit's extra DRC
rules. Before the run the crossings check was tried alone and asked for
the ring node's schemes, which were listed and passed in the run.

The run was stopped after 4,600 s with its DRC still at work on the
13.8 mm2 die (two KLayout sessions held 34 GB), so that flat timing (run
16) could run in the memory left. It therefore gave no verdict. Of its
checks, 22 passed, and the others ended as follows:

::

    FAIL  structure    4 of 6 items passed, 55 s
            fail constant_output: 8 constant outputs not listed: axi_arlen[0] ...
            fail unread_input: 9 unread inputs not listed: axi_rdata[120] ...
    FAIL  antenna      0 of 1 items passed, 135 s
            fail nets: 4 nets break an antenna rule: ... net17388 on Metal4 at
            u_part3/ring_in_data[3] (ratio 493.37, at most 200.00) ...
    FAIL  routing      5 of 6 items passed, 1150 s
            fail rules/Metal_Spacing/Metal2: 7 ...
    ERROR lvs          11 of 12 items passed, 1511 s
            error inside/obmc_part: nothing shows that this macro is clean
    OPEN  mutants      1 of 2 items passed, 2954 s

DRC, levels, goals, faults and record did not run. The structure items are
by intent: ARLEN is always 3, and the AXI data bits above the twelve
samples and RLAST are never read. They were listed with their reasons
after the run, and the structure check alone then passed (7 of 7).

The seven routing markers are the router's faults at the turned row
buffers' pins (run 11). Four nets break the antenna ratio, the worst 493
into ``u_part3``'s ``ring_in_data[3]`` on Metal4, after metal jumpers
cured 300 of 304. LVS of the top's own wiring passes, but the partition
inside it counts as clean only when its own run passed DRC and LVS on the
same GDS, and run 14's DRC failed.

The main figures are listed in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, func, slow               +0.106 ns (fetch burst state to a1_row)
Hold, func, fast                +0.025 ns (held vector into a row buffer)
Recovery, func, slow            +1.524 ns (core reset)
Electrical                      19 of 19 items met
Static IR drop                  VDD 0.07%, VSS 0.08% (1.5% allowed)
Crossings                       8 of 8 items
Gate-level bench, RTL, equiv    pass
Mutants                         24 of 30 and 15 of 20 (bar 26 and 14)
==============================  ==========================================

The top is timed through the partition's views, so its slack leaves out
paths inside the partitions. Run 16 times the whole unit flat.
