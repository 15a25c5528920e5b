# Seaspray-OBMC

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter. It builds each interpolated frame from the two source
frames around it: a 3x3 vector median smooths one forward and one backward
quarter-pel vector per 8x8 block, and four hardened partitions interpolate
their column stripes with separable 4-tap filters and blend four overlapping
16x16 raised-cosine windows from both references. It is implemented in IHP
SG13G2 at 155 MHz as a top level, `obmc`, and four instances of the
partition `obmc_part`, with 18 SRAM macros of 256 x 64.

![Top level after detailed routing](doc/images/obmc_routed.png)

## Status

Both levels are routed, repaired and streamed to GDS with metal fill, and
the sign-off command has run whole on each level: on the partition within
`make signoff` in a clean checkout, on the top by hand after its last ECO
fix. The
partition is **signed off** (SIGNOFF PASS). The top is **not signed off**:
its whole run (run 20) passes 26 checks, slack, LVS and IR among them, and
fails only on the router's six Metal2 faults at the row buffers' pins, with
mutants and the block-rate goal open. The outline misses its limit by a
factor of two, and the items below stay open.

**RTL freeze.** The RTL is frozen at commit a20c831. Later RTL changes need
a reason from a report, a review or a failing test. The outline that 62%
starting utilization gives with the current flow (run 20) is stated in the
following table.

| Level | Die (width x height) | Area | Aspect |
|---|---|---|---|
| Top, `obmc` | 4,573.92 x 3,024.00 um | 13,831,534 um2 (13.832 mm2) | 1.51 : 1 |
| Partition, `obmc_part` | 1,756.80 x 1,481.76 um | 2,603,157 um2 (2.603 mm2) | 1.19 : 1 |

The specification's limit is 7 mm2 at about 1.6 : 1. The registers that the
plan's estimate left out (tile tables, block accumulator, slot lists, filter
rows, output buffer) need the larger outline; closing the gap needs an
architecture change (plan review item A1).

The targets and the measured results are listed in the following table.
The partition's figures come from its whole runs 18 and 19 (run 19 is
`make signoff` in a clean checkout of commit 255c69f, on the same layout).
The top's come from its whole run 20 on commit 50e5daf, after its ECO round
against the sign-off extraction, and flat timing and the own checks from
the same layouts. See [runs/runs.rst](runs/runs.rst). Timing is at the slow corner (setup) and fast corner (hold),
with 5% OCV and 0.2 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable (runs 18 and 19, same layout) | 19 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; drc (6 M2.b markers, the router's faults, now listed) fails; routing (same 6), mutants and goals open | 20 |
| Setup and hold, partition | slack at least 0 | sign-off: all 39 items met (setup +0.157 ns, hold +0.100 ns) | 18, 19 |
| Setup and hold, top | slack at least 0 | sign-off, through the partition's views: all 45 items met (setup +0.055 ns, hold +0.104 ns) | 20 |
| Flat timing across the levels | slack at least 0 | setup +0.055 ns (func), +0.354 ns (shift); hold +0.100 ns | 20 |
| Block rate | at most 256 cycles a block | partition 237; top bench 314 (partition 3: 237) | 13 |
| First-sample latency | at most 18 cycles | 18 | 13 |
| Cells, partition | 27,500 planned, at most 82,500 | 47,715 (13,753 registers) | 18 |
| Cells, top own logic | 20,000 planned, at most 60,000 | 57,369 | 20 |
| Outline | at most 7 mm2, about 1.6:1 | 13.832 mm2, 1.51:1 | 18 |
| Clock insertion delay | at most 5.1 ns | 3.534 ns, flat to every flop and SRAM | 20 |
| Clock skew | at most 0.7 ns | 0.741 ns, flat to every flop and SRAM (each level alone 0.49 to 0.50 ns) | 20 |
| Manufacturability rules | 0 exceptions | padding 0, reserved tracks 0, clock layers 59 (partition) and 356 (top) pin-access jogs of 2.59 um at most | 20 |
| Router DRC | 0 | partition 0; top 6 at the turned row buffers' pins | 18, 20 |
| Static IR drop | 1.5% a level | partition 0.087%, top 0.087% (each with ideal supplies at its pins) | 18, 20 |
| Benches | every run passes | partition 12 of 12, top 12 of 12 | 18 |
| Coverage | 90% of lines and branches | partition 100.0% / 99.62%, top 99.77% / 99.49% | 18 |
| Mutants | 26 of 30, 14 of 20 control | partition 29 / 18, top 25 / 15 | 18 |
| Equivalence | proved | both levels: synthesized against RTL, routed against synthesized | 20 |
| Scan | every flop on a chain, flushed | 2 chains a partition, 10 at the top, all flushed | 20 |

Open items, each with its figure and cause, stand in
[signoff/pending](signoff/pending). The main ones are:

- The outline: 13.8 mm2 against 7 mm2 (plan review item A1).
- The top's block rate in the bench's 16-block-wide frame (314 cycles), set
  by partition 3's extra block a row through the merger's order.
- Top mutants: 25 of 30 against a bar of 26. The five survivors change
  nothing at the top's ports, and the command's proofs of them did not
  finish.
- Top routing: six router DRC markers at the turned row buffers' pins,
  where two neighbouring pins' wires jog 0.20 um apart against 0.21 um.
- Flat clock skew: 0.741 ns against 0.7 ns across the core domain, from a
  partition SRAM clock pin (2.793 ns, early by design) to a top register
  (3.534 ns). Each level alone spreads about 0.5 ns.
- `make signoff` has run end to end through the partition's whole run and
  part of the top's (run 19), which was stopped on a slack miss that the
  top's ECO round then closed; the top's whole run and the own checks were
  repeated by hand on the repaired layout (run 20), not as one command.
- The rule reports' clock-layer exceptions (59 and 356 pin-access jogs)
  fail the own rule-report targets, as listed.
- Latency is 18 cycles, exactly the limit, and holds from the vector only
  when window 4 lies inside a phase-1 window's tile area.

## Use

The following tools are required: the `signoff` command (the project's
sign-off), Verilator, Python 3 with the `klayout` module, KLayout, OpenROAD
and OpenSTA, and the installed synthesis, layout, simulation and
equivalence tools that [tools/](tools/README.rst) names with their versions.
`rumur` is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`) |
| `make function` | sign-off lock, design, bench, mutants and coverage of both levels |
| `make flow` | both levels from synthesis through detailed routing, partition ECO included |
| `make signoff` | both levels to GDS, the sign-off command at each level, then the own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make own-checks` | floorplan and rule reports, clock report, flat timing, density, equivalence, reset and scan simulations |
| `make early` | sign-off early checks on both placed levels |
| `make model` | Murphi models of the residency protocol and lookup pipeline |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make pictures` | the layout pictures of `doc/images` |

Build results go to `build/`, which is made on first use.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, integration notes, plan review, protocol models |
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | top and partition testbenches, lookup unit bench, reset benches |
| `model/` | bit-exact reference model, counts, case generator, Murphi models |
| `tests/cases/` | generated bench cases and bad inputs for the own scripts |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, rules, scan, placement, clock tree, routing, ECO, view and GDS stages |
| `scripts/` | rule report, floorplan check, utilization, route gate, scan flush, flat timing, GDS stream and fill |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, open items |
| `tools/` | commands and settings of the installed tools |
| `runs/` | run table and run records |

The routed partition:

![Partition after detailed routing](doc/images/obmc_part_routed.png)
