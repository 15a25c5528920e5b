.. ===========================================================================
.. 23_make_signoff.rst : make signoff in a clean checkout
.. ===========================================================================

================================
Run 23: make signoff
================================

``make signoff`` ran as one command in a clean checkout of commit 606f510
with an empty build folder: both levels from synthesis to GDS, the sign-off
command's whole run on the partition and then on the top, both with
``--record``, and the own checks. The layouts came out identical to those
of runs 18 to 20. Other runs shared the machine, and the command took
9,424 s.

The partition passed::

    SIGNOFF PASS obmc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run was killed by the kernel for memory after 26 minutes,
with 11.4 GB resident, while other runs held about 30 GB. Its 24 checks
until then had passed, and its routing check stood open on the six listed
Metal2 faults. Once the own checks had ended, the top's whole run was
repeated by hand in the same checkout, on the same layout, with ``-j 6``
and ``--record`` (4,150 s)::

    SIGNOFF OPEN obmc (not signed off): 26 passed; open: mutants, routing, drc, goals; not applicable: frozen, rebuilt, faults, record

Every failure of the top was listed: the router's six Metal2 faults at the
turned row buffers (routing, and M2.b in the kit's DRC), the mutants (25 of
30 against 26) and the goals (314 cycles a block, 13.832 mm2). Run 28 then
removed the six faults.

The own checks passed, apart from the rule reports, which fail on their
listed clock-layer exceptions (59 and 356). Their figures are listed in the
following table.

==============================  ==========================================
Own check                       Result
==============================  ==========================================
Floorplan checks                pass; outline and top utilization open
Partition clock report          insertion 1.702 ns, skew 0.457 ns
Flat timing (func)              setup +0.055 ns, hold +0.100 ns
Flat timing (shift)             setup +0.354 ns, hold +0.100 ns
Flat insertion, skew            3.534 ns, 0.741 ns (listed)
Density, both levels            pass
Equivalence, both levels        RTL to synthesized to routed, proved
Reset X simulation              8 and 5 control outputs known
Scan flush                      2 chains and 10 chains, 0 mismatches
Bad inputs of every script      each fails as it must
==============================  ==========================================

The sign-off figures of both levels equal those of runs 18 and 20: the
partition's setup +0.157 ns and hold +0.100 ns with 81.7 mW, and the top's
setup +0.055 ns and hold +0.104 ns through the partition's views with
360.7 mW.
