#!/usr/bin/env python3
# ============================================================================
# rate_cases.py : writes the block-rate workloads and their runs
# ============================================================================

import argparse
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import Case, uniform_field

# Random draws of each frame size, and the largest pan component of a draw
# in quarter-pels
WIDE_DRAWS   = 720
MID_DRAWS    = 720
NARROW_DRAWS = 1440
PAN_LIMIT    = 64

# Bench seeds of each fixed input, which draw its AXI read and fill latencies
FIXED_SEEDS  = range(1, 25)

# Levels that run each frame size: class, bench, options
LEVELS = {
    "wide": [("top-240x4", "top", "+test=workload"),
             ("part3-240x4", "part", "+test=workload +part=3"),
             ("part3-240x4-lanes2", "part_lanes2", "+test=workload +part=3")],
    "mid": [("top-64x4", "top", "+test=narrow"),
            ("part0-64x4", "part", "+test=workload +part=0"),
            ("part0-64x4-lanes2", "part_lanes2", "+test=workload +part=0")],
    "narrow": [("top-16wide", "top", "+test=narrow")],
}


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

def random_pan(seed, limit=48, generator=None):
    """One forward and one backward pan, each component within limit quarter-pels."""
    if generator is None:
        generator = random.Random(seed)
    return tuple((generator.randint(-limit, limit), generator.randint(-limit, limit))
                 for _ in range(2))


def pan_case(name, vw, vh, latency, pair, seed, stride_pad=2):
    case = Case(name, vw, vh, latency=latency, stride_pad=stride_pad, seed=seed)
    case.fields = [uniform_field(case.geometry, pair)]
    return case


def frame_of(case):
    geometry = case.geometry
    return {240: "wide", 64: "mid"}.get(geometry.vw, "narrow")


def runs_of(case, kind, seeds, fill_latency):
    case.kind = kind
    case.seeds = list(seeds)
    case.fill_latency = fill_latency
    return case


def named_cases():
    """The workloads of run 47, at bench seed 1 with tiles and tokens on time."""
    cases = [pan_case("wide_quarter", 240, 4, 30, ((4, -36), (13, -3)), 21)]
    for number, latency in enumerate((10, 30, 10, 30)):
        seed = 31 + number
        cases.append(pan_case("wide_pan%d" % number, 240, 4, latency, random_pan(seed), seed))
    for latency in (1, 3):
        cases.append(pan_case("narrow_still_l%d" % latency, 16, 4, latency, ((0, 0), (0, 0)), 41))
    cases.append(pan_case("tall_still", 16, 8, 3, ((0, 0), (0, 0)), 42))
    for number in range(2):
        seed = 51 + number
        cases.append(pan_case("narrow_pan%d" % number, 16, 4, 3, random_pan(seed), seed))
    cases.append(pan_case("mid_diagonal", 64, 4, 10, ((-47, 47), (52, -14)), 61))
    cases.append(pan_case("mid_pan0", 64, 4, 10, random_pan(62), 62))

    # The partition bench's own workload case
    for case in gen_cases.case_list():
        if case.name == "wide":
            cases.append(case)
    return [runs_of(case, "named", [1], 1) for case in cases]


def fixed_cases():
    """Fixed pans and a still frame at the unpadded stride.

    Each runs on 24 bench seeds, with tiles and tokens 1 to 2 cycles late.
    """
    cases = [
        pan_case("narrow_still_s11", 16, 4, 3, ((0, 0), (0, 0)), 41, stride_pad=0),
        pan_case("mid_steep_s43", 64, 4, 10, ((51, -52), (46, -31)), 63, stride_pad=0),
        pan_case("mid_diagonal_s43", 64, 4, 10, ((-47, 47), (52, -14)), 61, stride_pad=0),
        pan_case("wide_pan_s160a", 240, 4, 10, ((-47, 12), (44, -36)), 71, stride_pad=0),
        pan_case("wide_pan_s160b", 240, 4, 10, ((-19, -34), (-17, -51)), 72, stride_pad=0),
    ]
    return [runs_of(case, "fixed", FIXED_SEEDS, 2) for case in cases]


def drawn_case(name, vw, vh, seed, latencies, still=False):
    """One random draw: pan, AXI latency bound and stride padding from seed."""
    generator = random.Random(seed)
    pair = ((0, 0), (0, 0)) if still else random_pan(seed, PAN_LIMIT, generator)
    latency = generator.choice(latencies)
    stride_pad = generator.randint(0, 2)
    case = pan_case(name, vw, vh, latency, pair, seed, stride_pad)
    return runs_of(case, "drawn", [seed], 2)


def drawn_cases(scale=1.0):
    cases = []
    for number in range(int(WIDE_DRAWS * scale)):
        cases.append(drawn_case("draw_wide%04d" % number, 240, 4, 1000 + number, (10, 30)))
    for number in range(int(MID_DRAWS * scale)):
        cases.append(drawn_case("draw_mid%04d" % number, 64, 4, 2000 + number, (10, 30)))

    # Still and panned frames 16 blocks wide, four and eight rows high, in turn
    for number in range(int(NARROW_DRAWS * scale)):
        still = number % 4 < 2
        vh = 8 if number % 2 else 4
        cases.append(drawn_case("draw_narrow%04d" % number, 16, vh, 3000 + number, (3,), still))
    return cases


def case_list(scale=1.0):
    return named_cases() + fixed_cases() + drawn_cases(scale)


# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------

def run_lines(case):
    """class, kind, bench, case, seed and options of every run of a case."""
    lines = []
    for label, bench, options in LEVELS[frame_of(case)]:
        if bench != "top":
            options += " +latency=%d" % case.fill_latency
        for seed in case.seeds:
            lines.append("%s %s %s %s %d %s" % (label, case.kind, bench, case.name, seed, options))
    return lines


def write_one(arguments):
    case, root = arguments
    gen_cases.write_case(case, root)
    return case.name


def main():
    parser = argparse.ArgumentParser(description="write the block-rate workloads and their runs")
    parser.add_argument("--out", required=True, help="folder of the cases")
    parser.add_argument("--runs", help="run list to write")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0,
                        help="share of the random draws to write, for a shorter trial")
    parser.add_argument("--list", action="store_true", help="print the workloads only")
    parser.add_argument("names", nargs="*", help="workloads to write, all by default")
    arguments = parser.parse_args()

    cases = [case for case in case_list(arguments.scale)
             if not arguments.names or case.name in arguments.names]
    for case in cases:
        geometry = case.geometry
        print("%-17s %-5s VW %3d VH %d STRIDE %3d  AXI latency up to %2d  vectors %-22s seeds %s" %
              (case.name, case.kind, geometry.vw, geometry.vh, geometry.stride, case.latency,
               case.fields[0][0], ",".join(str(seed) for seed in case.seeds) if len(case.seeds) < 3
               else "%d to %d" % (case.seeds[0], case.seeds[-1])))
    if arguments.list:
        return 0

    with multiprocessing.Pool(max(1, arguments.jobs)) as pool:
        for _ in pool.imap_unordered(write_one, [(case, arguments.out) for case in cases]):
            pass
    if arguments.runs:
        with open(arguments.runs, "w") as handle:
            for case in cases:
                for line in run_lines(case):
                    handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
