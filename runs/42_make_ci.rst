.. ===========================================================================
.. 42_make_ci.rst : continuous integration after the intake lookup
.. ===========================================================================

================================
Run 42: CI on the new main line
================================

``.ci/run`` ran in a clean checkout of commit d3bfef5 with an empty home
folder, beside the last hour of run 40. It installed its packages, built
both levels from synthesis through the ECO rounds and ran every target of
``make ci`` in 2,795 s::

    route gate top: 0 failed
    ci: 18 passed, 0 failed

The top's floorplan check reported the utilization at placement (58.8%) as
open, from its pending row, and the outline as open. The route gates read
setup +0.200 ns and hold +0.088 ns at the partition, and +0.195 ns and
+0.102 ns at the top, on the router's own extraction. The layouts equal
run 40's. A first run on commit cbffe04, before the utilization was
listed, stopped at that check. Later commits change documents and the
default run name of the integration tables only.
