.. ===========================================================================
.. 18_keepouts.rst : SRAM keep-outs, edge diodes and the top's ECO round
.. ===========================================================================

=================================================
Run 18: SRAM Keep-outs, Edge Diodes and Top ECO
=================================================

Partition
---------

Run 17 left the kit's well rules failing along every side of the
partition's SRAMs, where standard cells stood 0.96 um off, and along the
upper SRAM's outer end. The SRAMs' wells and buried n-layer reach their
outline. The side keep-out is now 3.36 um, and rows within 3.2 um of an
outer end are split around the SRAM. A diode stands beside each of the
377 input ports, and TopMetal2 is filled 4.2 um clear of the top's strap
centres in both orientations. The partition was rebuilt from its
floorplan, and its DRC check ran alone before the fill
(``--only drc``, 745 s) and then in a whole run with ``--record``
(five jobs, 1,551 s).

The figures are listed in the following table.

=========================  ==================  ==================
Figure                     Run 17              Run 18
=========================  ==================  ==================
NW.b1 / NBL.d / NBL.c      132 / 132 / 37      0 / 0 / 0
TopMetal2 density          0.0% (TM2.c)        26.6%
Setup / hold after ECO     +0.168 / +0.107 ns  +0.302 / +0.104 ns
Sign-off setup / hold      +0.040 / +0.095 ns  +0.157 / +0.100 ns
Insertion delay / skew     2.076 / 0.560 ns    1.702 / 0.457 ns
Power                      82.1 mW             81.7 mW
Verdict                    FAIL (run 14)       SIGNOFF PASS
=========================  ==================  ==================

The whole run's last line::

    SIGNOFF PASS obmc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top was synthesized again on the new partition views, and global
placement split the merger once more. A few fetch scheduler registers at
the north chain's end went to the east strip, 3.6 mm from the partition
pins they drive, and the slack at global route fell to -4.84 ns on
``u_part1/req_out_ready``. After global placement, merger cells now go to
the east strip and every other cell out of it, at their own heights, in the
order that global placement gave them (330 and 202 cells).

A diode stands beside each of the 306 top gates that a partition output
drives. After the routing stage's metal jumpers, nets still over the
antenna ratio get diodes beside their gates and one more detailed route.
Detailed routing ended at -0.186 ns, on a table-lookup path that carried a
hold buffer and a weak four-input NOR. The new stage ``7_eco`` repairs
setup and hold on the router's extraction, routes the changed nets again,
and repairs the antennas that its new wires bring.

==========================  ==================  ==================
Figure                      Run 17              Run 18
==========================  ==================  ==================
Placed WNS                  -                   -0.171 ns
Global route WNS / hold     -                   +0.015 / +0.072 ns
Detailed route WNS / hold   +0.191 / +0.089 ns  -0.186 / +0.038 ns
After ECO, WNS / hold       -                   +0.110 / +0.103 ns
Router markers              6                   6
Antenna nets (router)       3                   0
Outline                     13.862 mm2          13.832 mm2
==========================  ==================  ==================

The six router markers lie at the turned row buffers' pins, at the same
pin pairs in both buffers. The wires of two neighbouring pins, 0.51 um
apart, leave on Metal2 against its direction and jog on the first track
outside the pin edge, 0.20 um apart against the rule's 0.21 um. Three
trials on the routed top kept or worsened them: a call that lets wires
leave the tracks (7 markers), the same with vias kept inside the pins (7),
and a Metal2 obstruction along the pin edge that forces every pin onto
Metal3 (1,738). They are listed.
