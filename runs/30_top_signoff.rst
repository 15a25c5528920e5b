.. ===========================================================================
.. 30_top_signoff.rst : whole sign-off run of the top with unturned row buffers
.. ===========================================================================

================================
Run 30: Top sign-off
================================

The sign-off command ran whole on the top of commit 4683436, whose row
buffers stand unturned (run 28), with eight jobs and ``--record``, in a
build of that commit whose layouts equal those of ``make ci`` (run 31).
The partition inside is that of run 23. The power check took its activity
from the sustained workload at the 1080p width. The run took 3,829 s and
ended::

    SIGNOFF OPEN obmc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

Routing and the kit's DRC are clean, and every failure is on the pending
list: the mutants (25 of 30 against 26) and the goals (292 cycles a block
and 13.832 mm2). The main figures are listed in the following table.

==============================  =======================  =====================
Figure                          Run 23, run-20 layout    Run 30
==============================  =======================  =====================
Verdict                         OPEN, 26 passed          OPEN, 28 passed
Setup, sign-off                 +0.055 ns                +0.272 ns
Hold, sign-off                  +0.104 ns                +0.075 ns
Routing, DRC                    6, 6 M2.b (listed)       0, 0
LVS with the partition inside   11 of 11                 11 of 11
IR drop, VDD and VSS            0.087%                   0.072%, 0.085%
Power                           360.7 mW (16 wide)       370.0 mW (1080p wide)
bench_block_cycles              314                      292
==============================  =======================  =====================

The worst setup path runs from the ``pix_ready`` input into the merger's
block counter. Power is counted from 230.2 to 457.5 us of the wide
workload, over block rows 2 and 3, and each partition counts with the
81.7 mW of its own run. The levels check read the partition's run 23.

The strict antenna check (``make top-antenna``) ran on this run's GDS in
the same build, on one thread for 60 minutes, and found no gate over 200.

In the same build the partition's whole run was repeated on the same
commit, so that both levels' reports describe one build (SIGNOFF PASS, 29
passed, 3,607 s), and ``make integration-tables`` built the hand-off views
from both runs and read them back::

    PASS  26 views, 22 read back, 0 failures

The partition's GDS in that build is the one of run 20, whose structures
carry other write dates than run 23's but the same shapes. The generated
tables of the integration notes come from this hand-off.

