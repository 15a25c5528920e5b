.. ===========================================================================
.. 06_verification.rst : benches, mutants and coverage on the RTL
.. ===========================================================================

========================================
Run 06: Benches, mutants and coverage
========================================

The sign-off command ran the benches of both levels (lock, design, bench),
then mutants and coverage, as the RTL was fixed. Each run used the run lists
of the design descriptions.

The bench results by RTL version are listed in the following table.

==========  ==================  ==================  ==============  ==================
RTL         Partition runs      Top runs            Partition       Top block_cycles
                                                    block_cycles
==========  ==================  ==================  ==============  ==================
06:36       11 of 12            10 of 12            225 (mean)      301 (mean)
06:54       12 of 12            11 of 12            262             342
07:17       12 of 12            11 of 12            249             322
08:04       12 of 12            12 of 12            237             314
==========  ==================  ==================  ==============  ==================

From 06:54 on, block_cycles is measured in steady state (output rows 1 to
VH-1 of each partition), which raised it against the first-to-last mean.
block_latency is 17 or 18 cycles in every partition run (limit 18).

Failures and their causes:

- Second frame of partition 3 wrong at both levels: a block-context parity
  fault in the partition's scheduler, fixed.
- GEOMETRY read 0, or random values, after reset: registers on gated ring
  clocks reset on a clock edge that never came, because the gate was closed
  during reset. Every gate of a register bank now opens during reset. The
  benches judge outputs from the second edge in reset on, since a register
  has not yet seen its reset at the first.
- Top block_cycles 314: partition 3 alone takes 237 cycles a block, but it
  has five blocks a row in the 16-block-wide frame against four in the
  others, and the merger's block order paces partitions 0 to 2 at its row
  time (314, 314 and 309). At 1080p the same order costs 61/60. The item is
  open.

Mutants (RTL of 07:35 for the partition, 07:55 for the top; 500 s and
2,096 s):

=========  =================  =================
Level      All modules        Control
=========  =================  =================
Partition  24 of 30 (bar 26)  18 of 20 (bar 14)
Top        22 of 30 (bar 26)  12 of 20 (bar 14)
=========  =================  =================

Two partition survivors need a frame of 16 rows or more, so the edge case
was made 8 x 16 blocks, which catches both in a trial. Three others no port
can show (a beat leaving one cycle later, a buffer that drains during reset,
a register rewritten before use). At the top several survivors are
equivalent in the way the top uses the partitions (vector pass logic of
partitions 2 and 3 whose outputs are unused, state set again at frame
start), and two fetch-table holder bits need a case that wraps a table.
These stand as open items. A later run of the top on the final RTL (the
merger's own settings, 997 s) caught 21 of 30 over all modules and 14 of 20
in control, which meets the control bar; the partition's run with the
taller edge case caught 25 of 30 and 18 of 20.

Coverage: partition 99.80% of lines and 99.43% of branches, top 99.67% and
99.38%. Not reached: position saturation above 2047, the intake's default
state, two read-path branches, and two partitions' tokens ready together.

Protocol scenarios: S1 and S2 are forced by the collide runs (a full table
waits 563 cycles for a release; partition 3 held back while partition 2 runs
ahead). S3 occurs in every top run. S4 cannot be placed from the ports and
did not occur in 26 variants; the lookup pipeline's unit bench forces it.
