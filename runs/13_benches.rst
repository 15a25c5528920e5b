.. ===========================================================================
.. 13_benches.rst : benches against the mutant survivors
.. ===========================================================================

==================================
Run 13: Benches and mutants
==================================

Run 06 left 5 partition mutants and 9 top mutants alive. Each survivor was
traced to the behaviour it changes at the ports, and the benches gained the
checks and stimuli that show it, written from the specification.

- An idle partition must pass east-bound messages on, and raise
  ``req_out_valid`` while ``req_out_ready`` is held low.
- A reset pulse between clock edges in scan mode, with an east beat held in
  the input buffer, must leave nothing to come out afterwards.
- The partition's ``+pace=sweep`` sends a block's last vector 7 to 9 cycles
  after the first or second beat of its phase-1 request.
- Two new cases: ``shear`` (backward horizontal motion that changes by
  row) and ``crowd`` (two frames of four repeating motion classes that fill
  the tile tables of partitions 0 and 1).

While writing these, a run with horizontal motion of 8,192 quarter-pels or
more showed every chroma beat of the far blocks wrong, and luma right: the
window unit saturated the chroma start position at 2047, an odd value,
which swaps Cb and Cr. The RTL was fixed (bound 2046), and the new case
``far`` (components of 8,192 to 32,767 and -32,768) now runs in the
ring-reset run of both benches. On the old unit it failed at both levels
(96 to 144 pixel mismatches a partition), on the fixed one it passes.

The figures of the sign-off command's function checks are listed in the
following table (``--only lock,design,bench,mutants,coverage``, four
threads).

========================  ===============  ===============  ===============  ===============
Figure                    Partition, 06    Partition, 13    Top, 06          Top, 13
========================  ===============  ===============  ===============  ===============
Mutants, all (bar 26)     25 of 30         29 of 30         21 of 30         24 of 30
Mutants, control (14)     18 of 20         18 of 20         14 of 20         15 of 20
Lines / branches          99.80 / 99.43%   100.0 / 99.62%   99.67 / 99.38%   99.77 / 99.49%
Bench runs, simulated     12, 1.6 s        12, 2.1 s        12, 12.2 s       12, 12.6 s
Run time                  about 190 s      341 s            about 1,000 s    1,515 s
========================  ===============  ===============  ===============  ===============

The partition meets both bars. Its survivors are a flag without reset that every path
writes before it is read (18), a bank enable held on (106), and a
position reset at frame start that never happens outside the idle state
(108). The top misses the bar by two. Five of its six survivors change
nothing at the top's ports: partition 2's compare for columns beyond its
stripe, which the south chain never carries; partition 3's ring reset
synchronizer bypass, whose input partition 2 holds low for the same two
cycles; an output-buffer flag of a luma beat that is always written before
the output reaches it; a lanes capture gate clocked half a cycle early,
whose only reader takes the live sum; and the same-key compare of
consecutive lookups, which never share a key. The sixth, a fetch-area sum
bit, needs backward motion of 32,736 quarter-pels at block column 1 or
higher, where the frame-edge clamp hides it. The item is listed.

The new partition runs replaced ``random`` latency and ``still``
ring-reset runs that no review item names. Only partition 0 runs ``far``
at its own level; partitions 1 to 3 see it through the top bench.
