#!/usr/bin/env python3
# ============================================================================
# rate_cases.py : writes the block-rate workloads
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import Case, uniform_field


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

def random_pan(seed):
    """One forward and one backward pan, each component within 48 quarter-pels."""
    generator = random.Random(seed)
    return tuple((generator.randint(-48, 48), generator.randint(-48, 48)) for _ in range(2))


def pan_case(name, vw, vh, latency, pair, seed):
    case = Case(name, vw, vh, latency=latency, stride_pad=2, seed=seed)
    case.fields = [uniform_field(case.geometry, pair)]
    case.pair = pair
    return case


def case_list():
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
    return cases


def main():
    parser = argparse.ArgumentParser(description="write the block-rate workloads")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", action="store_true", help="print the workloads only")
    arguments = parser.parse_args()
    for case in case_list():
        geometry = case.geometry
        print("%-17s VW %3d VH %d  AXI latency up to %2d  vectors %s" %
              (case.name, geometry.vw, geometry.vh, case.latency, case.pair))
        if not arguments.list:
            gen_cases.write_case(case, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
