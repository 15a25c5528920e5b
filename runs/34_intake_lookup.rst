.. ===========================================================================
.. 34_intake_lookup.rst : window 4 looked up at the top's intake
.. ===========================================================================

================================
Run 34: Intake lookup (C4)
================================

A block whose window 4 needs resident tiles outside the phase-1 areas
waited for a phase-2 round trip, and its first beat left 26 cycles after
its last vector (``make bench-part-open``, design review C4, closure item
K1). This run records a fix on branch ``c4-intake-lookup`` (commit
7a8c969). It is not in release 1.0, and no layout was made from it.

Change
======

The fetch scheduler holds every smoothed vector for one cycle at the
intake. When the partition that owns the column waits for exactly that
block, has sent every token, and has its next tracker free, the scheduler
probes window 4 through the tile table's token builder and holds each
resident tile. It then sends the token marked as taken at the intake (bit
136), and the vector follows its last beat by a cycle. A probe that misses
a tile drops its holds, and the partition sends its own phase-2 request as
before. Corner blocks other than (0, 0) send a one-beat notice so that they
can be taken too. Window 4 may now start in the cycle of the phase-1
release. The plan (sections 3.3 to 3.8), the interface notes and the Murphi
models were changed with the RTL. Two new model variants show why the top
must wait for the request two before to be released and for the lookup
pipeline to be idle, and every passing configuration still passes.

Results
=======

The benches ran through the sign-off command's function checks (``--only
lock,design,bench,coverage``) and the partition's open case. The figures
are listed in the following table.

=====================================  ===================  ===================
Figure                                 Release 1.0          Branch
=====================================  ===================  ===================
Partition open case (resident, all)    26, 18 cycles        18, 18 cycles
Corner blocks, from the vector         26 to 38 cycles      18 cycles
Other latency runs                     17 to 18 cycles      17 to 18 cycles
Top block cycles, wide and narrow      292, 305             292, 305
Benches, coverage                      pass                 pass
Partition mutants, all and control     29, 18               28, 17
Top mutants, all and control           25, 15               24, 15
Cells, partition (registers)           47,715 (13,753)      46,610 (13,705)
Cells, top (registers)                 57,369 (17,790)      60,466 (18,091)
Murphi models                          as expected          as expected
=====================================  ===================  ===================

The partition's register count fell because synthesis dropped 49 bits that
no output reads. The top's new survivor lies in the probe (a reference-1
miss ignored): no top case probes a window whose reference-0 tiles are all
resident while a reference-1 tile is missing, which needs different motion
in the two references while a partition waits. Latency is seen only by the
partition bench, corner takes only there too, and no assertion checks that
a taken token reaches the partition before its vector. Every vector now
spends one more cycle at the intake, which did not change the block count.

Not run: the layout of either level with the change, timing, and the whole
sign-off runs. The fix stays on its branch until a release that carries it
through layout.

The branch ``c4-intake-lookup`` was not kept in the repository, so commit
7a8c969 cannot be checked out. Run 38 writes the change again on the main
line from this record, and run 40 carries it through layout and sign-off.
