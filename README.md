# Seaspray-OBMC

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter. It builds each interpolated frame from the two source
frames around it: a 3x3 vector median smooths one forward and one backward
quarter-pel vector per 8x8 block, and four hardened partitions interpolate
their column stripes with separable 4-tap filters and blend four overlapping
16x16 raised-cosine windows from both references. It is implemented in IHP
SG13G2 at 155 MHz as a top level, `obmc`, and four instances of the
partition `obmc_part`, with 18 SRAM macros of 256 x 64.

![Top level after detailed routing (run 40)](doc/images/obmc_routed.png)

## Results

The targets and the measured results are listed in the following table.
Every figure comes from `make signoff` in a clean checkout of commit
382e930 (run 40,
[runs/40_make_signoff.rst](runs/40_make_signoff.rst)), which built both
levels from synthesis and ran the sign-off command whole on each and then
the own checks, in one command. Timing is at the slow
corner (setup) and the fast corner (hold), with 5% OCV and 0.2 ns setup
uncertainty.

| Target | Specification | Measured |
|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; mutants and goals open, as listed |
| Setup and hold, partition | slack at least 0 | all 39 items met (setup +0.059 ns, hold +0.018 ns) |
| Setup and hold, top | slack at least 0 | through the partition's views, all 45 items met (setup +0.063 ns, hold +0.093 ns) |
| Flat timing across the levels | slack at least 0 | setup +0.059 ns (func), +0.314 ns (shift); hold +0.018 ns |
| Block rate | at most 256 cycles a block | 292 at the 1080p width (305 in a 16-block frame); partition bench 237 |
| First-sample latency | at most 18 cycles | 18 in every bench run, the resident case of window 4 included |
| Cells, partition | 27,500 planned, at most 82,500 | 46,812 (13,705 registers) |
| Cells, top own logic | 20,000 planned, at most 60,000 | 59,841 (18,051 registers) |
| Outline | at most 7 mm2, about 1.6:1 | 13.863 mm2, 1.52:1 |
| Utilization at placement | 62% +/- 3 | partition 61.7%, top 58.8% (listed) |
| Clock insertion delay | at most 5.1 ns | 3.281 ns slow, 1.483 ns fast, flat to every flop and SRAM |
| Clock skew | at most 0.7 ns | 0.451 ns slow, 0.216 ns fast, flat to every flop and SRAM |
| Manufacturability rules | 0 exceptions | 0 at both levels (padding, reserved tracks, clock layers) |
| Router DRC, kit DRC | 0 | 0 at both levels |
| Antennas across the partition edge | ratio at most 200 (220 may stand) | strict copy of the kit's deck: no gate over 220 on either level |
| Static IR drop | 1.5% a level | partition 0.098%, top 0.072% (each with ideal supplies at its pins) |
| Power | | partition 81.5 mW; top 368.5 mW with its partitions, on the 1080p-width workload (`case=wide,test=workload`) |
| Benches | every run passes | all 16 bench items at each level |
| Coverage | 90% of lines and branches | partition 100.0% / 99.64%, top 99.91% / 99.61% |
| Mutants | 26 of 30, 14 of 20 control | partition 28 / 18, top 24 / 15 (2 more proved equivalent); partition 29 / 18 with the tests of run 41 |
| Equivalence | proved | both levels: synthesized against RTL, routed against synthesized |
| Scan | every flop on a chain, flushed | 2 chains a partition, 10 at the top, all flushed without a mismatch |

The partition's hold slack of 0.018 ns is at an SRAM data input at the fast
corner. Run 41 added tests after this run (commits 5eac90c to
cbffe04). `make signoff` ran again in a clean checkout of a trial of the
top's floorplan (run 45, commit 043219f, since taken back), where the
sign-off command ran whole on both levels and the own checks did not end
before the session did: its partition is the same as run 40's to the
byte, and passed with the same figures and with 29 of 30 mutants (18 of
20 control) under the tests of run 41. The flow at the README's commit is that of commit 382e930.

## Release 1.0 and what followed

Release 1.0 is commit e489c19. Its design is commit 006d9ac, from which
`make signoff` rebuilt both levels in a clean checkout (run 32), and its
README gives that run's figures. The tag `v1.0` and the branches that held
later trials were not kept in the repository. Under the release bars the
partition passed and the top failed on its listed mutants and goals.

Three changes followed on the main line, the first two in run 40. A
fourth was tried and taken back, and the protocol models were checked
again:

- The intake lookup of window 4 (design review C4, run 38): the top takes
  window 4 at the intake when the owning partition waits for the block,
  so its first beat leaves 18 cycles after the vector, where it left 26.
- The clock-layer fix (runs 39 and 40): trunk cells clear of the Metal4
  straps, global routes on the track grid, trunks routed again with their
  vias inside the pins, and the partition's clock pins on Metal4. The
  rule reports fall from 59 and 411 exceptions to 0 at each level.
- Tests for two mutant survivors and proofs of two flags without a reset
  (run 41, after run 40).
- A trial of the top's floorplan for its utilization (runs 43 to 45,
  commits 7f8d2f1 to 043219f): the west strip sized over every free row,
  the outline kept at 1.5:1, the row channel's mouth into the east strip
  kept free of logic, the merger's cells padded, and a trunk buffer that
  a jog reaches mirrored before the ECO round. Placement started at 61.3%,
  the die was 13.743 mm2, and the top routed with no router or rule
  exception, but flat timing missed hold by 0.049 ns at the fast corner on
  the top's input ports, so the trial was taken back (commits af1d0bf and
  168d59e) and the flow is again that of run 40.
- `make model` on the present protocol models: every configuration as
  expected (run 46).

`make release` has not been run since release 1.0. Its bars accept no
listed item, so the top cannot pass them with its open mutants and goals.

## Open items

Each open item stands in [signoff/pending](signoff/pending) with its figure
and cause. In run 40 the own floorplan check failed on the top's
utilization, which has been listed since, and every other own check
passed.

- The outline: 13.863 mm2 against 7 mm2. Three revision attempts of plan
  section 5.3 missed it too (runs 24 to 26): with every store a latch array
  the die would be 11.538 mm2, and 11.290 mm2 at two lanes. The
  partition's logic outside its stores alone exceeds the budget that 7 mm2
  leaves it, so the outline and the 256-cycle rate at four lanes cannot
  both be met with this architecture (design review O4).
- The block rate at the 1080p width: 292 cycles a block. Partition 3's lanes
  wait for filtered rows while fill writes hold the bank pair, and the other
  partitions follow its row of 61 blocks through the merger's order. A
  trial that put the reads ahead of the fill writes gave 271 (run 36; its
  code was not kept), and the merger's order bounds the rate at 258, so 256
  needs another block order than the specified one.
- Top mutants: 24 of 30 against a bar of 26, and 2 more proved equivalent.
  The six survivors change nothing at the top's ports. The command's proofs
  of them did not finish, and the project's own proof shows one of them
  (the intake lookup's miss flag without its reset) equivalent (run 41).
- The sign-off command does not judge antennas across the partition's edge
  (a tool item, still stated by its version 1.6d and tried again in runs
  40 and 45); a strict copy of the kit's deck stands in and finds no gate over 220.
- Top utilization at placement: 58.8% against 62% +/- 3. The floorplan
  sizes the west strip for the top's cells less the merger's share, while
  the check counts the east strip's rows in full, of which the merger uses
  a tenth. The trial that sized it over every free row (runs 43 to 45) met
  61.3% but missed flat hold by 0.049 ns at the top's input ports, whose
  clock insertion grew by 0.31 ns, and was taken back; a hold repair of
  those ports against the flat clock was not tried.

**RTL freeze.** The RTL was frozen at commit a20c831 and changed after
that for design review C4 (commit c3d3587). The outline that 62% starting
utilization gives with the current flow is stated in the following table.

| Level | Die (width x height) | Area | Aspect |
|---|---|---|---|
| Top, `obmc` | 4,584.48 x 3,024.00 um | 13,863,468 um2 (13.863 mm2) | 1.52 : 1 |
| Partition, `obmc_part` | 1,747.20 x 1,481.76 um | 2,588,931 um2 (2.589 mm2) | 1.18 : 1 |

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

![Partition after detailed routing (run 40)](doc/images/obmc_part_routed.png)
