.. ===========================================================================
.. 05_partition_route.rst : first clock tree and routing of the partition
.. ===========================================================================

======================================
Run 05: Partition clock tree and route
======================================

The placed partition was taken through the clock tree, global routing with
repair, and detailed routing on Metal1 to Metal5, ten times (runs A to J).
Routed timing is the router's own extraction, not a sign-off run. The
figures are listed in the following table.

====  ===================  ===================  ==============  ===  =========  =====  =====
Run   CTS WNS / hold (ns)  Routed WNS / hold    Hard overflow   DRC  Insertion  Skew   Rule 3
====  ===================  ===================  ==============  ===  =========  =====  =====
A     -0.941 / +0.100      global route stops   188 short       -    -          -      -
E     +0.243 / +0.100      -0.006 / +0.074      19 edges        0    -          -      -
F     +0.295 / +0.100      +0.090 / +0.090      11 edges        0    2.077      0.828  1,107
H     +0.290 / +0.100      +0.226 / +0.089      14 edges        0    1.961      0.513  68
J     +0.190 / +0.100      +0.133 / +0.092      44 edges        0    1.844      0.445  72
====  ===================  ===================  ==============  ===  =========  =====  =====

Causes and fixes:

- A: 465 nets must cross the upper capture channel's end, where the layer
  cuts left 257 tracks. Metal1 to Metal4 are blocked over the SRAMs, so
  every channel wire leaves through the channel's two ends. The cuts are
  now applied outside the channel bands, which keep full capacity.
- B to D: nets into the channels run round the SRAMs (0.35 pF, 5.2 ns
  slew), which placement estimates never saw. Repair on the global routes
  took WNS from -2.25 to -0.56 ns. Extracted slack then comes out 0.3 to
  1.7 ns better than the global-route estimate.
- F: skew 0.828 ns, from SRAM clock taps put straight onto long leaf nets,
  and 1,107 clock-layer exceptions, because the layer setting for clocks
  covers only nets that reach no register. Every trunk net is now held to
  Metal4 and Metal5 by name, and each SRAM gets its own buffer beside its
  clock pin, fed from a tree net chosen by timed trials, so that it
  arrives 0.16 to 0.25 ns before the mean (design review R10).

Run J meets setup and hold, has no router or antenna violation, and keeps
insertion (1.844 ns against 5.1) and skew (0.445 ns against 0.7) inside
their limits. Two items are open: 72 clock-layer exceptions (pin-access
jogs of 1.0 to 2.4 um on Metal3), and 44 global-route edges over capacity
at the upper channel's west mouth, which the detailed router cleared. The
channel width is the floorplan's limit.
