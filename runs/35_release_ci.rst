.. ===========================================================================
.. 35_release_ci.rst : make ci on the release commit
.. ===========================================================================

================================
Run 35: Release CI
================================

``.ci/run`` ran in a clean checkout of commit e489c19, the commit that
carries the tag ``v1.0``, with an empty build folder and an empty home, as
continuous integration runs it. It installed its packages and called the
README's test command, ``make ci``, which passed all 18 targets in 44
minutes (09:02 to 09:46)::

    ci: 18 passed, 0 failed

Both levels were rebuilt through detailed routing, the partition with its
ECO round. The router reported no DRC marker at either level, the placed
utilization was 61.8% and 59.2%, and equivalence proved the last netlist of
each level equal to its RTL. The function checks passed at the partition,
and the top's mutants stayed open at 25 of 30 (2 more proved equivalent),
as listed. The bad input of every own script failed as it must.

Other runs shared the machine: two branch trials of up to eight threads.
The whole sign-off runs are not part of this target; run 32 holds them.
