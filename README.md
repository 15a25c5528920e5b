# Seaspray-OBMC

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter. It builds each interpolated frame from the two source
frames around it: a 3x3 vector median smooths one forward and one backward
quarter-pel vector per 8x8 block, and four hardened partitions interpolate
their column stripes with separable 4-tap filters and blend four overlapping
16x16 raised-cosine windows from both references. It is implemented in IHP
SG13G2 at 155 MHz as a top level, `obmc`, and four instances of the
partition `obmc_part`, with 18 SRAM macros of 256 x 64.

![Top level after detailed routing (run 54)](doc/images/obmc_routed.png)

## Results

The targets and the measured results are listed in the following table.
Every figure comes from `make signoff` in a clean checkout of commit
4b1a2fa (run 54, [runs/54_make_signoff.rst](runs/54_make_signoff.rst)),
which built both levels from synthesis and ran the sign-off command whole
on each and then the own checks, in one command. The commits after it
change only documents, the pending rows' text, the block-rate sweep and
the benches' extra printout. The block-rate ranges come from `make
bench-rate` (run 52). Timing is at the slow corner (setup) and the fast
corner (hold), with 5% OCV and 0.2 ns setup uncertainty.

| Target | Specification | Measured |
|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; the block rate is open |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; mutants, goals and the partition's level are open |
| Setup and hold, partition | slack at least 0 | all 39 items met (setup +0.048 ns, hold +0.121 ns) |
| Setup and hold, top | slack at least 0 | through the partition's views, all 45 items met (setup +0.063 ns, hold +0.092 ns) |
| Flat timing across the levels | slack at least 0 | setup +0.048 ns (func), +0.588 ns (shift); hold +0.092 ns |
| Block rate | at most 256 cycles a block | top 293 at the 1080p width (267 to 300 over 774 runs), 289 to 322 at 16 blocks wide; partition 3 alone 291 (264 to 293 over 774 runs); measured ranges, not bounds |
| First-sample latency | at most 18 cycles | 18 in every bench run, and at two and six lanes |
| Cells, partition | 27,500 planned, at most 82,500 | 46,658 after synthesis (13,709 registers) |
| Cells, top own logic | 20,000 planned, at most 60,000 | 59,109 after synthesis (18,059 registers) |
| Outline | at most 7 mm2, about 1.6:1 | 13.743 mm2, 1.50:1 (listed) |
| Utilization at placement | 62% +/- 3 | partition 61.6%, top 61.1% |
| Clock insertion delay | at most 5.1 ns | 3.471 ns slow, 1.597 ns fast, flat to every flop and SRAM |
| Clock skew | at most 0.7 ns | 0.496 ns slow, 0.240 ns fast, flat to every flop and SRAM |
| Manufacturability rules | 0 exceptions | 0 at both levels, placed and routed |
| Router DRC, kit DRC | 0 | 0 at both levels; the kit's extra DRC rules were not run, which the sign-off command allows above 10,000 cells |
| Antennas across the partition edge | ratio at most 200 (220 may stand) | strict copy of the kit's deck: no gate over 220 on either level |
| Static IR drop | 1.5% a level | partition 0.100%, top 0.083% (each with ideal supplies at its pins) |
| Power | | partition 93.0 mW on partition 3 of the 1080p-width workload; top 415.5 mW with its partitions (`case=wide,test=workload`) |
| Benches | every run passes | all 16 bench items at each level; the two-lane, six-lane and lookup unit benches pass in `make ci` |
| Coverage | 90% of lines and branches | partition 100.0% / 99.82%, top 99.78% / 99.51% |
| Mutants | 26 of 30, 14 of 20 control | partition 28 / 19, top 25 / 14 (1 more proved equivalent, listed) |
| Equivalence | proved | both levels: synthesized against RTL, routed against synthesized |
| Scan | every flop on a chain, flushed | 2 chains a partition, 10 at the top, all flushed without a mismatch |

`make signoff` returns 0. `.ci/run` passed on commit 1141c47 (20 targets
in 35 min). `make release` has not
been run since release 1.0 (commit e489c19). Its bars accept no listed item.

## Open items

Each open item stands in [signoff/pending](signoff/pending) with its figure
and cause.

- The outline: 13.743 mm2 against 7 mm2. With every store a latch array
  the die would be 11.538 mm2, and 11.290 mm2 at two lanes. The
  partition's logic outside its stores alone exceeds the budget that 7 mm2
  leaves it, so the outline and the 256-cycle rate at four lanes cannot
  both be met with this architecture (design review O4).
- The block rate, at both levels (figures above, plan section 3.9).
  Partition 3's lanes wait for filtered rows while fill writes hold the
  bank pair, and the other partitions follow its row of 61 blocks through
  the merger's order. The merger's order bounds the rate at 258 cycles, so
  256 needs another block order than the specified one.
- Top mutants: 25 of 30 against a bar of 26, with one more proved
  equivalent. The five survivors change nothing at the top's ports, and
  the command's proofs of them did not finish.
- The top's level check is open because the partition's own run is open on
  its block rate.
- The sign-off command does not judge antennas across the partition's edge
  (a tool item, still stated by its version 1.6d); a strict copy of the
  kit's deck stands in and finds no gate over 220.
- Not timed: the partition at two and six lanes, where the 18-cycle latency
  lengthens a few logic paths. Only four lanes is synthesized and laid out.

**RTL freeze.** The RTL was frozen at commit a20c831 and changed after
that for design review C4 (commit c3d3587) and for the defects mended in
commits 2d5ad2f to f55cac6. The outline that 62%
starting utilization gives with the current flow is stated in the
following table.

| Level | Die (width x height) | Area | Aspect |
|---|---|---|---|
| Top, `obmc` | 4,544.64 x 3,024.00 um | 13,742,991 um2 (13.743 mm2) | 1.50 : 1 |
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
| `make bench-rate` | block rate of both levels over seeded sweeps of each workload class, at four and two lanes (about 30 minutes on six cores) |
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

![Partition after detailed routing (run 54)](doc/images/obmc_part_routed.png)
