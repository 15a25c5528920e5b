# Seaspray-OBMC

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter. It builds each interpolated frame from the two source
frames around it: a 3x3 vector median smooths one forward and one backward
quarter-pel vector per 8x8 block, and four hardened partitions interpolate
their column stripes with separable 4-tap filters and blend four overlapping
16x16 raised-cosine windows from both references. It is implemented in IHP
SG13G2 at 155 MHz as a top level, `obmc`, and four instances of the
partition `obmc_part`, with 18 SRAM macros of 256 x 64.

![Top level after detailed routing (run 28)](doc/images/obmc_routed.png)

## Status

The partition is **signed off**: `make signoff` in a clean checkout gave
SIGNOFF PASS (run 23). The top is **not signed off**. Its whole sign-off
run on the present layout (run 30) is OPEN, with every failure on the
pending list: the mutants (25 of 30 against 26), the block-rate goal (292
cycles against 256 at the 1080p width) and the outline goal (13.832 mm2
against 7 mm2). The own rule reports fail on listed clock-layer exceptions.

The outline misses its limit by a factor of two. Three attempts of the
outline revision (plan section 5.3) missed it too: with every store a latch
array the die would be 11.538 mm2, and 11.290 mm2 at two lanes. The
partition's logic outside its stores alone exceeds the budget that 7 mm2
leaves it, so the 7 mm2 outline and the 256-cycle rate at four lanes cannot
both be met with this architecture (design review O4). The frozen RTL and
its layout stay the design of record.

**RTL freeze.** The RTL is frozen at commit a20c831. The outline that 62%
starting utilization gives with the current flow is stated in the following
table.

| Level | Die (width x height) | Area | Aspect |
|---|---|---|---|
| Top, `obmc` | 4,573.92 x 3,024.00 um | 13,831,534 um2 (13.832 mm2) | 1.51 : 1 |
| Partition, `obmc_part` | 1,756.80 x 1,481.76 um | 2,603,157 um2 (2.603 mm2) | 1.19 : 1 |

The targets and the measured results are listed in the following table.
The partition's figures come from `make signoff` in a clean checkout of
commit 606f510 (run 23); its layout is unchanged since. The top's come from
its whole run (run 30) on the layout of commit 4683436, whose row buffers
moved in run 28, and flat timing from run 28 on the same layout. See
[runs/runs.rst](runs/runs.rst). Timing is at the slow corner (setup) and
fast corner (hold), with 5% OCV and 0.2 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable | 23 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, routing and DRC clean; mutants and goals open, as listed | 30 |
| Setup and hold, partition | slack at least 0 | sign-off: all 39 items met (setup +0.157 ns, hold +0.100 ns) | 23 |
| Setup and hold, top | slack at least 0 | sign-off, through the partition's views: all 45 items met (setup +0.272 ns, hold +0.075 ns) | 30 |
| Flat timing across the levels | slack at least 0 | setup +0.156 ns (func), +0.672 ns (shift); hold +0.072 ns | 28 |
| Block rate | at most 256 cycles a block | 292 at the 1080p width (305 in a 16-block frame); partition bench 237 | 22 |
| First-sample latency | at most 18 cycles | 18; 26 where window 4 needs resident tiles outside the phase-1 areas | 22 |
| Cells, partition | 27,500 planned, at most 82,500 | 47,715 (13,753 registers) | 23 |
| Cells, top own logic | 20,000 planned, at most 60,000 | 57,369 | 23 |
| Outline | at most 7 mm2, about 1.6:1 | 13.832 mm2, 1.51:1; best revision attempt 11.538 mm2 | 23, 25 |
| Clock insertion delay | at most 5.1 ns | 3.309 ns slow, 1.505 ns fast, flat to every flop and SRAM | 28 |
| Clock skew | at most 0.7 ns | 0.621 ns slow, 0.286 ns fast, flat to every flop and SRAM | 28 |
| Manufacturability rules | 0 exceptions | padding 0, reserved tracks 0; clock layers 59 (partition) and 411 (top) pin-access jogs | 23, 28 |
| Router DRC | 0 | partition 0, top 0 | 23, 28 |
| Antennas across the partition edge | ratio at most 200 (220 may stand) | strict copy of the kit's deck: no gate over 200 on either level | 27, 30 |
| Static IR drop | 1.5% a level | partition 0.087%; top 0.085% (each with ideal supplies at its pins) | 23, 30 |
| Power | | partition 81.7 mW; top 370.0 mW with its partitions, on the 1080p-width workload (`case=wide,test=workload`) | 23, 30 |
| Benches | every run passes | partition 12 of 12, top 12 of 12 | 23, 30 |
| Coverage | 90% of lines and branches | partition 100.0% / 99.62%, top 99.77% / 99.49% | 23, 30 |
| Mutants | 26 of 30, 14 of 20 control | partition 29 / 18, top 25 / 15 | 23, 30 |
| Equivalence | proved | both levels: synthesized against RTL, routed against synthesized | 23, 31 |
| Scan | every flop on a chain, flushed | 2 chains a partition, 10 at the top, all flushed | 23 |

Open items, each with its figure and cause, stand in
[signoff/pending](signoff/pending). The main ones are:

- The outline: 13.8 mm2 against 7 mm2, with three revision attempts
  recorded (runs 24 to 26; plan section 5.3).
- The block rate at the 1080p width: 292 cycles a block. Partition 3's lanes
  wait for filtered rows while fill writes hold the bank pair, and the other
  partitions follow its row of 61 blocks through the merger's order.
- Latency: a block whose window 4 needs resident tiles outside the phase-1
  areas waits for the phase-2 round trip (26 cycles, `make bench-part-open`,
  design review C4).
- Top mutants: 25 of 30 against a bar of 26. The five survivors change
  nothing at the top's ports, and the command's proofs of them did not
  finish.
- The rule reports' clock-layer exceptions (59 and 411 pin-access jogs under
  the Metal4 supply straps). A fix that moves the clock buffers clear of the
  straps removed the partition's 59 but cost clock skew and setup, and is
  not taken in (run 29).
- The sign-off command does not judge antennas across the partition's edge
  (a tool item); a strict copy of the kit's deck stands in.
- Clock skew keeps 0.079 ns of margin: partition 0's clock pin arrives
  0.125 ns before the other three.

Steps run by hand: the top's whole run of run 23 was repeated by hand after
the kernel killed it for memory inside `make signoff`. The whole runs of
both levels on the present layout (run 30), the hand-off views and the flat
timing of run 28 ran on a build of commit 4683436, step by step, not inside
one `make signoff`; `make ci` rebuilt the same layouts from a clean
checkout (run 31). The partition passed there too (SIGNOFF PASS).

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

The deliverables are the Verilog (`rtl/`), the Tcl stages (`flow/`), the rule
scripts (`scripts/rule_report.py`, `scripts/floorplan_check.py`), the
top-level GDS with its partition and abstracts (`make handoff`), and the rule
report (`make own-checks`, in `build/obmc/final.rule_report.rpt` and
`build/obmc_part_route/10_eco.rule_report.rpt`).

The routed partition:

![Partition after detailed routing](doc/images/obmc_part_routed.png)
