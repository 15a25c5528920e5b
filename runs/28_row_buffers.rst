.. ===========================================================================
.. 28_row_buffers.rst : row buffers unturned, top DRC and clock skew
.. ===========================================================================

================================
Run 28: Row buffers
================================

The router's six Metal2 spacing faults at the top came from the row
buffers' turn. Turned R90, each pin's wire had to leave on Metal2 across its
direction, since Metal1 to Metal3 are blocked over the macro, and step onto
the 0.42 um grid on the track at x = 124.32 um. For pins 0.51 um apart
(``A_DOUT[k]`` beside ``A_BM[k]``, and the ``A_BIST_CLK`` pair) the steps
ended 0.20 um apart where 0.21 um is needed. A model of the step predicted
four or five such pairs a buffer, the six markers among them, and every y
position on the grid, as well as the mirrored turn, still left two to six.
The buffers now stand unturned at the north end of the west strip, the
lower one mirrored, with their pins facing each other across the intake's
channel (270.98 um, the intake's cells at 62%), so that the pin wires leave
along Metal2's direction as in the partition. Each capture register starts
at its pin's column in the first rows past the pin channel, with
neighbouring bits in alternate rows.

The placements were judged at global route before detailed routing.

=====================================  =====================
Row buffer placement                   Global-route slack
=====================================  =====================
Mid-height, 70 um channel              -4.70 ns
Mid-height, channel sized to intake    -1.91 ns
Mid-height, against the partitions     congestion, failed
North end of the strip (kept)          +0.258 ns
=====================================  =====================

At mid-height the pair cut off the strip's north-south wires. At the north
end the global route's overflow was 6,540 against 14,358 in run 20.

The top's own clock sinks now spread 0.284 ns at the slow corner and lie
inside the partitions' spread, and flat timing reports both corners. The
router's DRC, the command's routing check and the kit's DRC find nothing
(``signoff run signoff/obmc.toml --only drc,routing,slack``). The figures
are listed in the following table.

============================  =====================  =====================
Figure                        Run 20                 Run 28
============================  =====================  =====================
Router DRC, sign-off DRC      6, 6 M2.b              0, 0
Sign-off setup, hold          +0.055, +0.104 ns      +0.272, +0.075 ns
Flat setup, hold (func)       +0.055, +0.100 ns      +0.156, +0.072 ns
Flat setup (shift)            +0.354 ns              +0.672 ns
Flat skew, slow and fast      0.741, 0.28 ns         0.621, 0.286 ns
Insertion, slow and fast      3.534, 1.50 ns         3.309, 1.505 ns
Utilization at placement      59.0%                  59.2%
Clock-layer exceptions        356                    411
============================  =====================  =====================

Delaying the partitions' clock pins was tried and dropped. Centring each
partition's spread on the top's cut the skew to 0.539 ns, but flat setup
fell to -0.161 ns on ``u_part3`` ``pix_out_valid`` into the merger, and
delaying only partition 0 to meet the other three left the ECO round at
-0.084 ns. Partition 0's clock pin still arrives 0.125 ns before the
others, so the skew keeps 0.079 ns of margin. The fast figures of run 20
come from a dump of its layout. IR, the grid check, LVS, antennas and the
gate-level bench were not run on this layout in this run.
