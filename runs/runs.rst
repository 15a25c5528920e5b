.. ===========================================================================
.. runs.rst : table of flow and check runs
.. ===========================================================================

=======================
Seaspray-OBMC Run Table
=======================

Each run that decided something is listed in the following table. Slack
is at the slow corner with 5% OCV and 0.2 ns setup uncertainty (hold at
0.05 ns). A dash marks a figure that the run did not produce. Each run has
a record in this folder.

====  ===========  =====================  ========  ========  ========  ==========  =====  =============
Run   Level        Stage reached          WNS ns    TNS ns    Hold ns   Overflow    DRC    Area
====  ===========  =====================  ========  ========  ========  ==========  =====  =============
01    obmc_part    synthesis              -         -         -         -           -      48,235 cells
01    obmc         synthesis              -         -         -         -           -      74,193 cells
02    obmc_part    placement              -1.029    -266.1    -         -           -      2.243 mm2
02    obmc         global route           -3.429    -207.7    -         0           -      12.93 mm2
03    both         protocol models        -         -         -         -           -      -
04    obmc_part    placement              +0.365    0.000     -         -           -      2.522 mm2
04    obmc         global route           -0.013    -0.013    -         0           -      13.411 mm2
05    obmc_part    detailed route         +0.133    0.000     +0.092    44 edges    0      1,677,940 um2
06    both         benches and mutants    -         -         -         -           -      -
07    obmc_part    global route           -0.396    -17.168   +0.100    2 edges     -      2.575 mm2
08    obmc_part    detailed route         -0.167    -2.233    +0.096    -           0      2.575 mm2
08    obmc         global route           -0.489    -15.418   -         1 edge      -      13.593 mm2
09    obmc_part    ECO on routed          +0.053    0.000     +0.096    -           0      2.575 mm2
09    obmc_part    sign-off slack check   -0.114    -1.849    +0.051    -           -      2.575 mm2
10    both         equivalence            -         -         -         -           -      -
11    obmc         detailed route         +0.253    0.000     +0.059    0           7      13.832 mm2
12    obmc_part    ECO on routed          +0.149    0.000     +0.097    -           0      2.603 mm2
13    both         benches and mutants    -         -         -         -           -      -
14    obmc_part    sign-off (whole)       +0.040    0.000     +0.095    -           -      2.603 mm2
15    obmc         sign-off, stopped      +0.106    0.000     +0.025    -           7      13.832 mm2
16    both         flat timing            +0.041    0.000     -0.004    -           -      -
17    obmc_part    DRC after SRAM gap     +0.168    0.000     +0.107    -           0      2.603 mm2
18    obmc_part    sign-off (whole)       +0.157    0.000     +0.100    -           0      2.603 mm2
18    obmc         ECO on routed          +0.110    0.000     +0.103    0           6      13.832 mm2
19    both         make signoff, stopped  -0.068    -0.110    +0.071    -           6      13.832 mm2
20    obmc         sign-off (whole)       +0.055    0.000     +0.104    -           6      13.832 mm2
20    both         flat timing            +0.055    0.000     +0.100    -           -      -
21    both         area breakdown         -         -         -         -           -      6.757 mm2
22    obmc         bench, 1080p width     -         -         -         -           -      -
23    both         make signoff           +0.055    0.000     +0.100    -           6      13.832 mm2
24    both         outline attempt 1      -         -         -         -           -      11.906 mm2
25    both         outline attempt 2      -         -         -         -           -      11.538 mm2
26    both         outline attempt 3      -         -         -         -           -      11.290 mm2
27    both         strict antenna deck    -         -         -         -           -      -
28    obmc         ECO on routed          +0.272    0.000     +0.075    6,540       0      13.832 mm2
29    obmc_part    ECO, clock-pin trial   +0.133    0.000     +0.104    -           0      2.603 mm2
30    obmc         sign-off (whole)       +0.272    0.000     +0.075    -           0      13.832 mm2
31    both         make ci                +0.302    0.000     +0.099    -           0      13.832 mm2
32    both         make signoff, 1.0      +0.272    0.000     +0.075    -           0      13.832 mm2
33    both         trunk pins, attempt 2  +0.054    0.000     +0.076    -           0      13.832 mm2
34    both         benches, intake        -         -         -         -           -      60,466 cells
35    both         make ci, release       +0.302    0.000     +0.099    -           0      13.832 mm2
36    both         benches, block rate    -         -         -         -           -      48,648 cells
37    both         trunk pins, attempt 3  +0.071    0.000     +0.079    -           0      13.832 mm2
38    both         benches, intake        -         -         -         -           -      46,816 cells
39    both         clock-layer fix        +0.081    0.000     +0.062    -           0      13.832 mm2
40    both         make signoff           +0.059    0.000     +0.018    -           0      13.863 mm2
41    both         benches, mutants       -         -         -         -           -      -
42    both         make ci                +0.195    0.000     +0.088    -           0      13.863 mm2
43    obmc         utilization, attempt 1 -0.237    -         +0.100    2,555       1,005  13.713 mm2
44    obmc         utilization, attempt 2 +0.201    0.000     +0.094    2,009       0      13.743 mm2
45    both         make signoff           +0.058    0.000     +0.018    -           0      13.743 mm2
46    both         protocol models        -         -         -         -           -      -
47    both         benches, block rate    -         -         -         -           -      -
48    obmc         port hold repair       +0.040    0.000     +0.107    -           0      13.743 mm2
49    both         make signoff           +0.082    0.000     +0.104    -           0      13.743 mm2
50    both         SRAM clock taps        -0.277    -         +0.107    -           0      13.743 mm2
51    both         make signoff           +0.082    0.000     +0.104    -           0      13.743 mm2
52    both         benches, rate sweep    -         -         -         -           -      -
53    both         SRAM taps, merger      +0.048    0.000     +0.092    -           0      13.743 mm2
54    both         make signoff           +0.048    0.000     +0.092    -           0      13.743 mm2
====  ===========  =====================  ========  ========  ========  ==========  =====  =============

The overflow of runs 05, 07 and 08 is the global route's, which the detailed
router cleared. Run 05's area counts cells and SRAMs, the others the die.
Global-route slack is the estimate on global routes after their repair; run
05 showed it 0.3 to 1.7 ns worse than the extracted slack of the same
netlist. Run 09's first row is the router's own timing, its second the sign-
off command's slack check on the same database. Runs 11 and 12 give the
router's timing on its own extraction, runs 14 and 15 the sign-off command's
on its extraction, and run 16 the flat timing of the top with its four
partitions. Run 11's overflow is that of the global route after its repair.
Run 18's partition row is the sign-off command's slack check, its top row
the router's timing on its own extraction after the ECO round. Run 19's row
is the top's sign-off slack on that ECO round (the partition passed in the
same run), run 20's the top's after the round against the sign-off
extraction. Run 21's area is the placed area of the standard cells of the
top and its four partitions, SRAMs excluded, and runs 24 to 26 give the die
that the floorplan stages derive from synthesis alone. Run 32's row is the
top's sign-off slack of the release (the partition passed in the same run),
run 33's the lower of both levels' sign-off slacks with the trial step, and
run 34's area the top's cells after synthesis with the intake lookup. Run
36's area is the partition's cells after synthesis with the fill queue,
run 37's row the lower of both levels' sign-off slacks with the third trial,
run 38's area the partition's cells after synthesis with the intake
lookup written again, and the rows of runs 39 and 40 the lower of both
levels' sign-off slacks. Run 43's row is the top's global route after its
repair, with the overflow left after incremental routing and the detailed
router's violations when it was stopped. Run 44's row is the
top's last build, with the router's timing after the ECO round and the
overflow of its global route. Run 45's row is the
lower of both levels' sign-off slacks, on the trial layout of runs 43 and
44, whose flat hold was -0.049 ns and which was taken back. Run 48's row is the top's
sign-off slack on the first of its two builds, runs 49 and 51 give the lower
of both levels' sign-off slacks, and run 50's row is the top's sign-off
slack with the SRAM clock taps, which were taken back. Runs 53 and 54
give the lower of both levels' sign-off slacks with the SRAM clock taps
and the spread merger.
