.. ===========================================================================
.. 19_make_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

================================
Run 19: make signoff
================================

A clean checkout of commit 255c69f rebuilt both levels from synthesis to
GDS on the pinned layout thread count. The partition's ECO database and
the top's final DEF came out identical to those of run 18. ``make signoff``
then ran in that checkout. Its first attempt stopped the top's run at every
timing check, since the top reads the partition's typical view, which no
flow stage had built (fixed in commit 1d9a20b). The second attempt, on
commit 1d7cb78 with the same layouts, ran the partition's whole run and
then the top's.

The partition passed::

    SIGNOFF PASS obmc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's run was stopped after 55 minutes, with the kit's density deck
still at work, once its slack check had failed. Of its checks, 24 passed,
among them LVS with the partition inside (11 of 11), IR, power, gate-level
bench, RTL and equivalence. The others ended as follows::

    FAIL  slack        44 of 45 items passed, 229 s
            fail setup/func/slow_1p08V_125C: -0.067679 ns (at least 0),
            u_fetch.g_part[2].u_table.build_valid$_DFF_PP0_/Q to
            u_fetch.g_part[2].u_table.word0[92]$_DFF_P_/D; 3 of 37419 endpoints miss
    OPEN  routing      5 of 6 items passed, 1102 s
            fail rules/Metal_Spacing/Metal2: 6 ... _001921_ and net17691 at 124.320 1793.200 um ...
    OPEN  mutants      1 of 2 items passed, 2222 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The DRC decks had finished the wells, front-end and back-end rules by
then: the only markers were six M2.b, the router's faults at the turned row
buffers' pins. The own checks did not run.

The top's ECO round had repaired to +0.110 ns on the router's own
extraction, which reads the lookup paths about 0.18 ns better than the
sign-off extraction. The round now reads the command's extraction of the
routed stage, as the partition's does. On that extraction the routed top
read -0.284 ns before the repair, and the command's slack check on the
repaired top then gave the following figures.

=======================  =====================  =====================
Figure                   Router's extraction    Sign-off's extraction
=======================  =====================  =====================
Setup, sign-off          -0.068 ns              +0.055 ns
Hold, sign-off           +0.071 ns              +0.104 ns
Items met                44 of 45               45 of 45
Router markers           6                      6
Antenna nets, router     0                      0
=======================  =====================  =====================

Run 20 repeats the top's whole run on the repaired layout.
