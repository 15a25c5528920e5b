.. ===========================================================================
.. 49_make_signoff.rst : make signoff with the mended RTL
.. ===========================================================================

================================
Run 49: Sign-off of both levels
================================

``make signoff`` ran as one command in a clean checkout of commit 0ca4eac,
with an empty build folder, in 1 h 37 min. The commit carries the mended
RTL (ring reset against a queued START and AXI_ERROR, the partition's block
count and frame close at the last beat's handshake, at most two unread
requests, the next header only after the last reads and releases, and 18
cycles of latency at two and six lanes), the top's narrower floorplan with
the port hold repair of run 48, and the partition's workload run on
partition 3 of the 1080p-width frame.

=============================  ==========================  ==========================
Figure                         Partition                   Top
=============================  ==========================  ==========================
Verdict                        SIGNOFF OPEN, 28 passed     SIGNOFF FAIL, 26 passed
Open or failed                 goals (block rate 291)      crossings (failed); mutants,
                                                           levels, goals (open)
Setup, hold                    +0.094, +0.123 ns           +0.082, +0.104 ns
Cells after synthesis          46,658                      59,282
Utilization at placement       61.6%                       61.2%
Mutants, all and control       28 of 30, 19 of 20          25 of 30, 14 of 20
Coverage, lines and branches   100% / 99.82%               99.78% / 99.51%
Power, static IR drop          93.2 mW, 0.100%             416.3 mW, 0.083%
=============================  ==========================  ==========================

The top's crossings check found the new ring reset path into the clk side
of the START and AXI_ERROR crossings without a ``[[crossing]]`` entry:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry:
   u_reset_sync_ring.u_sync.stage2 (ring_clk) to
   u_ring.u_reset_sync_ring_clear.u_sync.stage2 (clk)

The path is a reset asserted asynchronously and released through a
two-flop synchronizer on clk, so it was listed with that reason (commit
872f51a) and no design change was needed. Run 51 repeats the whole command
with the entry.

The own checks gave the following results. Every bad-input check failed
its bad input as it must.

============================================  ==========================================
Check                                         Result
============================================  ==========================================
Floorplan checks                              pass at both levels, outline open
Rule reports, placed                          0 at both levels
Rule report, partition routed                 0
Rule report, top routed                       1 (clock layers): 0.12 um of Metal3 on
                                              ``clknet_0__002414_``
Partition clock report                        insertion 2.044 ns, skew 0.609 ns
Flat setup, func and shift                    +0.082, +0.475 ns
Flat hold                                     +0.104 ns
Flat insertion, skew (slow corner)            3.590 ns, 0.798 ns (fail, limit 0.7)
Density, both levels                          pass
Strict antenna deck                           no gate over 220 on either level
Equivalence, synthesized and routed           equivalent at both levels
Reset X simulation, scan flush                pass at both levels
============================================  ==========================================

The top's routed rule report flags a via landing pad of 0.12 um at the
west end of a Metal3 pin access of 1.04 um, at the output of a clock
buffer. The flow's trunk check measures the distance to a pin from the
pin's bounding box, where the report measures it from the pin's shapes,
so the trunk reroute did not see it. The flat clock skew is traced in
run 50.
