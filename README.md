# Seaspray-OBMC

Seaspray-OBMC is the overlapped block motion compensation unit of a 1080p
frame-rate converter. It builds each interpolated frame from the two source
frames around it: a 3x3 vector median smooths one forward and one backward
quarter-pel vector per 8x8 block, and four hardened partitions interpolate
their column stripes with separable 4-tap filters and blend four overlapping
16x16 raised-cosine windows from both references. It is implemented in IHP
SG13G2 at 155 MHz as a top level, `obmc`, and four instances of the
partition `obmc_part`, with 18 SRAM macros of 256 x 64.

![Top level after placement](doc/images/obmc_placed.png)

## Status

This is the trial netlist with a first routed partition: specification,
reference model, protocol models, full RTL of both levels, both testbenches,
constraints, the flow of both levels at full size through placement, and
the partition through clock tree and detailed routing. The design is **not
signed off**. The top's clock tree and routing, GDS, the hand-off views and
the full sign-off run have not been done, and the outline misses its limit.

The targets and the measured results are listed in the following table.
The figures come from the RTL and flow of commit 6626c66, with the ECO
stage of commit 43f84f6, and the runs of [runs/runs.rst](runs/runs.rst). Timing is at the slow corner with 5% OCV
and 0.2 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 6.45 ns, slack at least 0 | placed +0.262 ns; after routing and ECO, sign-off slack -0.114 ns setup (36 endpoints), +0.051 ns hold | 08, 09 |
| Core clock, top | 6.45 ns, slack at least 0 | placed -0.236 ns; global route -0.489 ns | 08 |
| Block rate | at most 256 cycles a block | partition 237; top bench 314 (partition 3: 237) | 06 |
| First-sample latency | at most 18 cycles | 18 | 06 |
| Cells, partition | 27,500 planned, at most 82,500 | 46,533 (13,704 registers) | 08 |
| Cells, top own logic | 20,000 planned, at most 60,000 | 57,402 (17,790 registers) | 08 |
| Outline | at most 7 mm2, about 1.6:1 | 13.593 mm2, 1.49:1 (partition 2.575 mm2) | 08 |
| Clock insertion delay | at most 5.1 ns | partition 2.072 ns; top not built | 08 |
| Clock skew | at most 0.7 ns | partition 0.669 ns; top not built | 08 |
| SRAM clock ahead of mean | at most 0.3 ns | 0.08 to 0.20 ns | 08 |
| Manufacturability rules | 0 exceptions | partition routed 0 / 0 / 58; top placed 0 / 0 / (trunk unrouted) | 08 |
| Router DRC | 0 | partition 0; top not routed | 08 |
| Static IR drop | 1.5% a level | not measured | - |
| Hold at every corner | slack at least 0 | partition +0.051 ns (sign-off slack check); top not measured | 09 |
| Benches | every run passes | partition 12 of 12, top 12 of 12 | 06 |
| Coverage | 90% of lines and branches | partition 99.80% / 99.43%, top 99.67% / 99.38% | 06 |
| Mutants | 26 of 30, 14 of 20 control | partition 25 / 18, top 21 / 14 | 06 |
| Equivalence | proved | top placed and synthesized, partition synthesized; partition placed undecided after 2,500 s | 10 |
| Scan | every flop on a chain | 2 chains a partition, 10 at the top, all flushed | 08 |
| Sign-off | SIGNOFF PASS | not run whole; early checks PARTIAL with nothing failing at both levels; partition slack check 38 of 39 items | 08, 09 |

Open items, each with its figure and cause, stand in
[signoff/pending](signoff/pending). The main ones are:

- The outline: 13.6 mm2 against 7 mm2. The registers that the plan's cell
  estimate left out (tile tables, block accumulator, slot lists, filter
  rows, output buffer) need it at 62% utilization. This needs an
  architecture change (plan review item A1).
- The top's block rate in the bench's 16-block-wide frame (314 cycles),
  set by partition 3's extra block a row through the merger's order;
  partition 3 itself takes 237 cycles a block.
- Mutants: 25 of 30 in the partition and 21 of 30 at the top, against a bar
  of 26 (both control bars pass).
- The routed partition misses setup by 0.114 ns at 36 endpoints in the
  sign-off command's slack check after one ECO round (the router's own
  timing read +0.053 ns), and has 58 clock-layer pin jogs.
- The placed partition's equivalence with its RTL is undecided (its
  synthesized netlist proves equal).
- Latency is 18 cycles, exactly the limit, and holds from the vector only
  when window 4 lies inside a phase-1 window's tile area.

## Use

The following tools are required: the `signoff` command (the project's
sign-off), Verilator, Python 3, OpenROAD, and the installed synthesis,
layout, simulation and equivalence tools that [tools/](tools/README.rst)
names with their versions. `rumur` is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`) |
| `make function` | sign-off lock, design, bench and mutants of both levels |
| `make flow` | both levels from synthesis through placement, with pictures |
| `make part-route` | partition clock tree, global and detailed routing |
| `make early` | sign-off early checks on both placed levels |
| `make floorplan-check` | floorplan, scan and rule targets on both placed levels |
| `make logic-checks` | equivalence, four-state reset and scan flush of both levels |
| `make model` | Murphi models of the residency protocol and lookup pipeline |
| `make cases` | regenerate `tests/cases` from the reference model |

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
| `flow/` | floorplan, grid, rules, scan, placement, clock tree, routing and view stages |
| `scripts/` | rule report, floorplan check, utilization, route gate, scan flush |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `tools/` | commands and settings of the installed tools |
| `runs/` | run table and run records |

The layout pictures in `doc/images/` are reduced copies of the stage
pictures, made by `make pictures`. The routed partition:

![Partition after detailed routing](doc/images/obmc_part_routed.png)
