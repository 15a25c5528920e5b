.. ===========================================================================
.. 31_make_ci.rst : make ci in a clean checkout with the new top floorplan
.. ===========================================================================

================================
Run 31: make ci
================================

``make ci`` ran in a clean checkout of commit 4683436, with an empty build
folder and a home of its own, while other runs shared the machine. All 18
targets passed in 2,720 s::

    ci: 18 passed, 0 failed

The top's final DEF came out identical to that of run 28, and the
partition's ECO database identical to that of run 23, so runs 28, 30 and 31
describe one layout. The router's figures and the own checks are listed in
the following table.

================================  =====================  =====================
Figure                            Partition              Top
================================  =====================  =====================
Router setup, hold after ECO      +0.302, +0.104 ns      +0.367, +0.099 ns
Router DRC                        0                      0
Utilization at placement          61.8%                  59.2%
Macro orientation                 pass                   pass (new check)
Equivalence, RTL to synthesized   proved                 proved
Equivalence, synthesized to       proved                 proved
routed
Scan flush                        2 chains               10 chains
================================  =====================  =====================

The function checks ran with the new bench list: both benches, coverage and
mutants pass at the partition, and the top's mutants stay open at 25 of
30. The bad inputs of every own script, the hand-off check and the strict
antenna check failed as they must.
