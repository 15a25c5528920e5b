.. ===========================================================================
.. 20_top_signoff.rst : whole sign-off run of the repaired top
.. ===========================================================================

================================
Run 20: Top sign-off
================================

The sign-off command ran whole on the top after its ECO round against the
sign-off extraction (commit 50e5daf), with the partition's GDS, abstract,
timing views and whole run of run 18, on eight jobs with ``--record``
(``signoff run signoff/obmc.toml -j 8 --record``). No other sign-off run
was active. The own checks ran beside it on the same layouts, and flat
timing once the run's extraction was written.

The run ended after 55 minutes with 26 checks passed, among them slack,
LVS with the partition inside (11 of 11, the partition's own run being
clean), IR, power, antenna, gate-level bench, RTL and equivalence, and
levels. Its last line::

    SIGNOFF FAIL obmc (not signed off): 26 passed; failed: drc; open: mutants, routing, goals; not applicable: frozen, rebuilt, faults, record

The DRC found only the router's six faults at the turned row buffers'
pins, with the kit's density rules clean::

    FAIL  drc          3 of 4 items passed, 3298 s
            fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
            at (124.32, 752.44) in obmc, (124.32, 1104.38) in obmc, (124.32, 1177.88) in obmc and 3 more

The M2.b item was not on the pending list during the run, so the check
failed rather than stood open; it is listed now. Routing (the same six
faults), mutants (25 of 30 against 26) and the block-rate goal (314
cycles) stood open as listed.

The main figures are listed in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, sign-off                 +0.055 ns (45 of 45 items)
Hold, sign-off                  +0.104 ns
Power, typical, pan workload    360.7 mW (each partition 81.7 mW)
Static IR drop, VDD / VSS       0.087% / 0.072% (1.5% allowed)
Cells, top's own logic          57,369 (synthesis)
Router markers                  6 M2.b at the turned row buffers' pins
Mutants                         25 of 30 and 15 of 20 (bar 26 and 14)
Flat setup, func / shift        +0.055 / +0.354 ns
Flat hold, func / shift         +0.100 / +0.100 ns
Flat insertion delay            3.534 ns (limit 5.1 ns)
Flat skew                       0.741 ns (limit 0.7 ns)
==============================  ==========================================

Flat timing reads both levels with their sign-off extractions (four
partitions of 13,585 to 13,625 flops and the top's 17,550). Its setup and
hold equal the top's own sign-off within 4 ps, so the partitions' views
hold at the top. The skew across the core domain misses by 41 ps: the
earliest sink is a partition SRAM clock pin at 2.793 ns, which the design
lets arrive up to 0.3 ns early (review R10), and the latest a top register
at 3.534 ns. Each level alone spreads 0.49 to 0.50 ns, and the top's
registers reach 0.156 ns past the partitions' latest. The balance of the
top's tree against the partitions' clock pins was not analysed in this
run.

The own checks passed except the two rule reports, whose clock-layer
exceptions (59 in the partition, 356 in the top, pin-access jogs of at most
2.59 um) are listed, and the partition's density check, which failed once
because TopMetal2 was still listed as open there and passed after the row
was taken out. Equivalence (synthesized against RTL, routed against
synthesized), the four-state reset simulations and the scan flush through
every chain (the partition's 2, the top's 10) passed at both levels, and
every check script failed on its bad input. Flat timing's script failed on
its own rows: the two hold rows were met and had to go, and the skew is
listed now.

``make ci`` then ran in a clean checkout of commit b11b1e7 with an empty
build folder and passed all 16 of its targets in 3,368 s, with the
partition's and the top's layouts built again on the pinned thread count
(route gates: partition +0.302 / +0.104 ns and no marker, top +0.071 /
+0.102 ns with the six listed markers).
