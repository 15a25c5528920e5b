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
the sign-off command has run whole on each level. The design is **not
signed off**: the outline misses its limit by a factor of two, and the
items below stay open.

**RTL freeze.** The RTL is frozen at commit a20c831. Later RTL changes need
a reason from a report, a review or a failing test. The outline that 62%
starting utilization gives with the current flow (run 17) is stated in the
following table. The runs before the SRAM gap had a top of 4,573.92 x
3,024.00 um.

| Level | Die (width x height) | Area | Aspect |
|---|---|---|---|
| Top, `obmc` | 4,584.00 x 3,024.00 um | 13,862,016 um2 (13.862 mm2) | 1.52 : 1 |
| Partition, `obmc_part` | 1,756.80 x 1,481.76 um | 2,603,157 um2 (2.603 mm2) | 1.19 : 1 |

The specification's limit is 7 mm2 at about 1.6 : 1. The registers that the
plan's estimate left out (tile tables, block accumulator, slot lists, filter
rows, output buffer) need the larger outline; closing the gap needs an
architecture change (plan review item A1).

The targets and the measured results are listed in the following table.
The figures come from the flow of commit 2855f56 with the RTL of commit
a20c831 (runs 11 to 16 of [runs/runs.rst](runs/runs.rst)). Commit b3158f8
then moved the partition's SRAM pairs 4 um apart; run 17 gives the
partition's DRC, timing and the top's route on that layout, which the
current flow builds, and the whole sign-off runs were not repeated on it.
Timing is at the slow corner (setup) and fast corner (hold), with 5% OCV
and 0.2 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; drc (well spacing between the SRAM pairs, since moved apart, and the partition's own TopMetal2 density) and record fail | 14 |
| Sign-off, top | SIGNOFF PASS | no verdict: stopped in its DRC after 4,600 s; 22 checks pass, structure (since listed), antenna (4 nets), routing (7 markers) and LVS of the partition inside fail, mutants open | 15 |
| Setup and hold, partition | slack at least 0 | sign-off: all 39 items met (setup +0.040 ns, hold +0.095 ns) | 14 |
| Setup and hold, top | slack at least 0 | sign-off, through the partition's views: setup +0.106 ns, hold +0.025 ns, all 45 items met | 15 |
| Flat timing across the levels | slack at least 0 | setup +0.041 ns (func), +0.903 ns (shift); hold -0.004 ns at one input port | 16 |
| Block rate | at most 256 cycles a block | partition 237; top bench 314 (partition 3: 237) | 13 |
| First-sample latency | at most 18 cycles | 18 | 13 |
| Cells, partition | 27,500 planned, at most 82,500 | 47,719 (13,753 registers) | 12 |
| Cells, top own logic | 20,000 planned, at most 60,000 | 58,640 (17,790 registers); 57,338 before the SRAM gap | 11, 17 |
| Outline | at most 7 mm2, about 1.6:1 | 13.862 mm2, 1.52:1 (13.832 mm2 before the SRAM gap) | 11, 17 |
| Clock insertion delay | at most 5.1 ns | 3.523 ns, flat to every flop and SRAM | 16 |
| Clock skew | at most 0.7 ns | 0.674 ns, flat to every flop and SRAM | 16 |
| Manufacturability rules | 0 exceptions | padding 0, reserved tracks 0, clock layers 55 (partition) and 448 (top) pin-access jogs of 2.4 um at most | 11, 12 |
| Router DRC | 0 | partition 0; top 7 (6 on the layout of run 17) | 11, 12, 17 |
| Static IR drop | 1.5% a level | partition 0.087%, top 0.08% (each with ideal supplies at its pins) | 14, 15 |
| Benches | every run passes | partition 12 of 12, top 12 of 12 | 13 |
| Coverage | 90% of lines and branches | partition 100.0% / 99.62%, top 99.77% / 99.49% | 13 |
| Mutants | 26 of 30, 14 of 20 control | partition 29 / 18, top 24 / 15 | 13 |
| Equivalence | proved | both levels: synthesized against RTL, routed against synthesized | 14 |
| Scan | every flop on a chain, flushed | 2 chains a partition, 10 at the top, all flushed | 14 |

Open items, each with its figure and cause, stand in
[signoff/pending](signoff/pending). The main ones are:

- The outline: 13.9 mm2 against 7 mm2 (plan review item A1).
- The top's block rate in the bench's 16-block-wide frame (314 cycles), set
  by partition 3's extra block a row through the merger's order.
- Top mutants: 24 of 30 against a bar of 26. Five survivors change nothing
  at the top's ports.
- Partition DRC: the SRAMs' wells. With the SRAM pairs 4 um apart, 132
  NW.b1, 132 NBL.d and 37 NBL.c markers remain along the SRAMs' sides,
  where standard cells stand 0.96 um off; the side keep-out must grow to
  about 3.2 um. The partition's own GDS also misses the global TopMetal2
  density, which the top's grid and fill meet.
- Top: seven router DRC markers at the turned row buffers' pins, four nets
  over the antenna ratio, and the partition's LVS inside the top, which
  waits for the partition's clean DRC.
- Flat timing: hold misses by 0.004 ns at one input port (`axi_rdata[0]`),
  where the top's own sign-off reads +0.025 ns; the skew across the core
  domain is 0.674 ns, 26 ps inside its limit.
- The top's whole sign-off run was stopped in its DRC, so the top has no
  verdict and no DRC figure yet; `make signoff` as one command has not been
  run end to end.
- The sign-off record rows (`runs/signoff.csv`) have not been written.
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
