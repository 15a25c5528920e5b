# Seaspray-OBMC

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter. It builds each interpolated frame from the two source
frames around it: a 3x3 vector median smooths one forward and one backward
quarter-pel vector per 8x8 block, and four hardened partitions interpolate
their column stripes with separable 4-tap filters and blend four overlapping
16x16 raised-cosine windows from both references. It is implemented in IHP
SG13G2 at 155 MHz as a top level, `obmc`, and four instances of the
partition `obmc_part`, with 18 SRAM macros of 256 x 64.

![Top level after detailed routing (run 32)](doc/images/obmc_routed.png)

## Results

The targets and the measured results are listed in the following table.
Every figure comes from `make signoff` in a clean checkout of commit
006d9ac (run 32, [runs/32_make_signoff.rst](runs/32_make_signoff.rst)),
whose layouts equal those of run 23 (partition) and runs 28, 30 and 31
(top). Timing is at the slow corner (setup) and the fast corner (hold),
with 5% OCV and 0.2 ns setup uncertainty.

| Target | Specification | Measured |
|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; mutants and goals open, as listed |
| Release bars | SIGNOFF PASS with `--release` | partition SIGNOFF PASS (30 passed); top SIGNOFF FAIL on its listed mutants and goals (29 passed) |
| Setup and hold, partition | slack at least 0 | all 39 items met (setup +0.157 ns, hold +0.100 ns) |
| Setup and hold, top | slack at least 0 | through the partition's views, all 45 items met (setup +0.272 ns, hold +0.075 ns) |
| Flat timing across the levels | slack at least 0 | setup +0.156 ns (func), +0.672 ns (shift); hold +0.072 ns |
| Block rate | at most 256 cycles a block | 292 at the 1080p width (305 in a 16-block frame); partition bench 237 |
| First-sample latency | at most 18 cycles | 18; 26 where window 4 needs resident tiles outside the phase-1 areas |
| Cells, partition | 27,500 planned, at most 82,500 | 47,715 (13,753 registers) |
| Cells, top own logic | 20,000 planned, at most 60,000 | 57,369 (17,790 registers) |
| Outline | at most 7 mm2, about 1.6:1 | 13.832 mm2, 1.51:1 |
| Utilization at placement | 62% +/- 3 | partition 61.8%, top 59.2% |
| Clock insertion delay | at most 5.1 ns | 3.309 ns slow, 1.505 ns fast, flat to every flop and SRAM |
| Clock skew | at most 0.7 ns | 0.621 ns slow, 0.286 ns fast, flat to every flop and SRAM |
| Manufacturability rules | 0 exceptions | padding 0, reserved tracks 0; clock layers 59 (partition) and 411 (top) pin-access jogs |
| Router DRC, kit DRC | 0 | 0 at both levels |
| Antennas across the partition edge | ratio at most 200 (220 may stand) | strict copy of the kit's deck: no gate over 200 on either level |
| Static IR drop | 1.5% a level | partition 0.102%, top 0.085% (each with ideal supplies at its pins) |
| Power | | partition 81.7 mW; top 370.0 mW with its partitions, on the 1080p-width workload (`case=wide,test=workload`) |
| Benches | every run passes | all 16 bench items at each level |
| Coverage | 90% of lines and branches | partition 100.0% / 99.63%, top 99.77% / 99.49% |
| Mutants | 26 of 30, 14 of 20 control | partition 29 / 18, top 25 / 15 (2 more proved equivalent) |
| Equivalence | proved | both levels: synthesized against RTL, routed against synthesized |
| Scan | every flop on a chain, flushed | 2 chains a partition, 10 at the top, all flushed without a mismatch |

## Release 1.0

Release 1.0 is the tag `v1.0`. Its design is commit 006d9ac, from which
`make signoff` rebuilt both levels in a clean checkout and ran whole in one
command (run 32). The tagged commit adds to it only the run records, the
documents, the layout pictures and hand-off tables drawn from that run, and
a fix of the Murphi make include, none of which changes a step of
`make signoff`.

- **Signed off:** the partition `obmc_part`. It passed its sign-off run and
  the release bars (`make release`).
- **Not signed off:** the top `obmc`. Its sign-off run is OPEN, with every
  failure on the pending list. Under the release bars, which accept no
  listed item, it fails on the same two checks: mutants (25 of 30 against
  26) and goals (292 cycles a block against 256, and 13.832 mm2 against
  7 mm2). The own rule reports fail on the listed clock-layer exceptions
  (59 and 411), and the partition's open latency case on its 26 cycles.
- **Hand-off:** `make handoff` built all 26 views from that checkout and
  read 22 back against the sums in the sign-off reports, without a failure.
  The four constraint files are not read back, since the sign-off runs read
  them.

The last lines of the two release runs were:

```
SIGNOFF PASS obmc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF FAIL obmc (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults
```

Three fixes stand on branches, outside the release, because none has been
through a whole sign-off of both levels. `c4-intake-lookup` meets the
18-cycle latency in the open case (run 34), `block-rate-fill-queue` brings
the block rate to 271 cycles (run 36), and `trunk-pins` cuts the
clock-layer exceptions to 1 at each level (run 37). Commits after the tag
add run records and notes only, and the design stays that of 006d9ac.

## Open items

Each open item stands in [signoff/pending](signoff/pending) with its figure
and cause.

- The outline: 13.832 mm2 against 7 mm2. Three revision attempts of plan
  section 5.3 missed it too (runs 24 to 26): with every store a latch array
  the die would be 11.538 mm2, and 11.290 mm2 at two lanes. The
  partition's logic outside its stores alone exceeds the budget that 7 mm2
  leaves it, so the outline and the 256-cycle rate at four lanes cannot
  both be met with this architecture (design review O4).
- The block rate at the 1080p width: 292 cycles a block. Partition 3's lanes
  wait for filtered rows while fill writes hold the bank pair, and the other
  partitions follow its row of 61 blocks through the merger's order. Putting
  the reads ahead of the fill writes gives 271 on branch
  `block-rate-fill-queue` (run 36), and the merger's order bounds the rate
  at 258, so 256 needs another block order than the specified one.
- Latency: a block whose window 4 needs resident tiles outside the phase-1
  areas waits for the phase-2 round trip (26 cycles, `make bench-part-open`,
  design review C4). A fix on branch `c4-intake-lookup` meets 18 cycles in
  the benches but has not been through layout (run 34).
- Top mutants: 25 of 30 against a bar of 26, and 2 more proved equivalent.
  The five survivors change nothing at the top's ports, and the command's
  proofs of them did not finish.
- The rule reports' clock-layer exceptions: 59 and 411 pin-access jogs under
  the Metal4 supply straps. Three fixes were tried. Moving clock buffers
  clear of the straps removed the partition's 59 but raised its skew to
  0.684 ns (run 29). Mirroring or shifting them by the fewest sites left 4
  and 94 (run 33). Adding global routes held to the track grid, trunks
  routed again with their vias inside the pins and the partition's clock
  pins on Metal4 left 1 at each level, with the partition's whole sign-off
  run passing at +0.081 ns of setup and the top at +0.071 ns without a whole
  run (run 37). Both are on branch `trunk-pins`, outside the release.
- The sign-off command does not judge antennas across the partition's edge
  (a tool item, still stated by its version 1.6d); a strict copy of the
  kit's deck stands in and finds no gate over 200.
- Clock skew keeps 0.079 ns of margin: partition 0's clock pin arrives
  0.125 ns before the other three.

**RTL freeze.** The RTL is frozen at commit a20c831. The outline that 62%
starting utilization gives with the current flow is stated in the following
table.

| Level | Die (width x height) | Area | Aspect |
|---|---|---|---|
| Top, `obmc` | 4,573.92 x 3,024.00 um | 13,831,534 um2 (13.832 mm2) | 1.51 : 1 |
| Partition, `obmc_part` | 1,756.80 x 1,481.76 um | 2,603,157 um2 (2.603 mm2) | 1.19 : 1 |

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
| `make release` | both levels again under the sign-off command's release bars, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff`, checked and read back |
| `make own-checks` | floorplan and rule reports, clock report, flat timing, density, strict antennas, equivalence, reset and scan simulations |
| `make early` | sign-off early checks on both placed levels |
| `make area-breakdown` | placed area by unit of both levels |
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
| `scripts/` | rule report, floorplan check, utilization, route gate, scan flush, flat timing, strict antennas, hand-off check, area breakdown, GDS stream and fill |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, open items |
| `tools/` | commands and settings of the installed tools |
| `runs/` | run table and run records |

The deliverables are listed in the following table with the command that
makes each. Hand-off views go to `build/handoff`.

| Deliverable | Files | Command |
|---|---|---|
| Verilog | `rtl/` | |
| Tcl stages | `flow/` | `make flow`, `make signoff` |
| Rule scripts | `scripts/rule_report.py`, `scripts/floorplan_check.py` | `make own-checks` |
| Top-level GDS with the partitions and SRAMs merged, partition GDS | `obmc.gds`, `obmc_part.gds` | `make handoff` |
| Abstracts of both levels | `obmc.lef`, `obmc_part.lef` | `make handoff` |
| Liberty, netlists, SPEF by corner, SDC by mode | `obmc_<corner>.lib`, `obmc.v`, `obmc.<corner>.spef` and the partition's | `make handoff` |
| Rule reports | `build/obmc/final.rule_report.rpt`, `build/obmc_part_route/10_eco.rule_report.rpt` | `make own-checks` |
| Integration notes | [doc/integration.rst](doc/integration.rst), tables from the hand-off | `make integration-tables` |

The routed partition:

![Partition after detailed routing (run 32)](doc/images/obmc_part_routed.png)
