#!/usr/bin/env python3
# =============================================================================
# rate_sweep.py : runs the block-rate workloads and sums up each class
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# A run that the bench's own watchdog did not end by then has hung
RUN_TIMEOUT_S = 900

TOP_ROW       = re.compile(r"^partition (\d) row (\d+): (\d+) blocks, (\d+) cycles")
TOP_PARTITION = re.compile(r"^partition (\d): \d+ blocks of rows 2 to \d+, (\d+) cycles a block")
PART_STEADY   = re.compile(r"^steady block cycles: (\d+) blocks of rows 2 to \d+ from block \(\d+,\d+\), "
                           r"(\d+) cycles, [\d.]+ cycles a block, (\d+) rounded up")


class Run:
    def __init__(self, line):
        fields = line.split()
        self.label, self.kind, self.bench, self.case = fields[:4]
        self.seed = int(fields[4])
        self.options = fields[5:]
        self.verdict = "FAIL"
        self.figure = None
        self.exact = None
        self.note = ""
        self.seconds = 0.0

    def name(self):
        return "%s.%s.s%d" % (self.bench, self.case, self.seed)


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def block_rate(run, lines):
    """Rounded-up and exact cycles a block over rows 2 to VH-1.

    The exact mean is taken from the cycle counts, since a printed mean of
    24 blocks can show 321.0 where it rounds up to 322.
    """
    if run.bench != "top":
        for match in map(PART_STEADY.match, lines):
            if match:
                blocks, cycles = int(match.group(1)), int(match.group(2))
                if -(-cycles // blocks) != int(match.group(3)):
                    return None, None
                return int(match.group(3)), cycles / blocks
        return None, None

    # Top: the slowest partition, from its rows' cycles
    totals = {}
    for match in map(TOP_ROW.match, lines):
        if match and int(match.group(2)) >= 2:
            blocks, cycles = totals.get(match.group(1), (0, 0))
            totals[match.group(1)] = (blocks + int(match.group(3)), cycles + int(match.group(4)))
    printed = {match.group(1): int(match.group(2)) for match in map(TOP_PARTITION.match, lines) if match}
    if len(totals) != 4 or sorted(printed) != sorted(totals):
        return None, None
    if any(-(-cycles // blocks) != printed[partition] for partition, (blocks, cycles) in totals.items()):
        return None, None
    return max(printed.values()), max(cycles / blocks for blocks, cycles in totals.values())


def execute(run, arguments):
    log = os.path.join(arguments.logs, run.name() + ".log")
    command = [os.path.join(arguments.benches, run.bench, "obj", "bench"), "+case=" + run.case]
    command += run.options
    command += ["+stall=0", "+watchdog_us=3000", "+case_root=" + arguments.cases,
                "+verilator+seed+%d" % run.seed, "+period_ns=" + arguments.period]
    start = time.time()
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            run.note = "no verdict after %d s" % RUN_TIMEOUT_S
    run.seconds = time.time() - start

    # Same verdict as the sign-off benches: the last line other than a
    # figure or a Verilator note is BENCH PASS, and no error was printed
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    last = [line for line in lines
            if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    failed = any("%Error" in line or "BENCH FAIL" in line for line in lines)
    run.figure, run.exact = block_rate(run, lines)
    if last and last[-1] == "BENCH PASS" and not failed and run.figure is not None:
        run.verdict = "PASS"
    elif not run.note:
        run.note = "block rate unmeasured" if not failed and last and last[-1] == "BENCH PASS" \
            else "see " + log
    return run


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def result_line(run):
    figure = "-" if run.figure is None else "%d (%.2f)" % (run.figure, run.exact)
    return "%-4s %-19s %-6s %-12s %-17s seed %-5d %-14s %6.1f s  %s" % (
        run.verdict, run.label, run.kind, run.bench, run.case, run.seed, figure, run.seconds,
        run.note)


def summary(runs):
    labels = []
    for run in runs:
        if run.label not in labels:
            labels.append(run.label)
    lines = ["%-19s %5s %5s %5s %5s %6s %5s %5s  %-17s %s" % (
        "class", "runs", "named", "fixed", "drawn", "failed", "min", "max", "exact", "slowest")]
    for label in labels:
        members = [run for run in runs if run.label == label]
        passed = [run for run in members if run.verdict == "PASS"]
        count = {kind: sum(1 for run in members if run.kind == kind) for kind in ("named", "fixed", "drawn")}
        if passed:
            slowest = max(passed, key=lambda run: run.exact)
            fastest = min(passed, key=lambda run: run.exact)
            low = min(run.figure for run in passed)
            high = max(run.figure for run in passed)
            exact = "%.2f to %.2f" % (fastest.exact, slowest.exact)
            where = "%s seed %d" % (slowest.case, slowest.seed)
        else:
            low = high = exact = where = "-"
        lines.append("%-19s %5d %5d %5d %5d %6d %5s %5s  %-17s %s" % (
            label, len(members), count["named"], count["fixed"], count["drawn"],
            len(members) - len(passed), low, high, exact, where))
    return lines


def fixed_summary(runs):
    """Range of each fixed input over its bench seeds, at each level."""
    groups = []
    for run in runs:
        if run.kind == "fixed" and (run.label, run.case) not in groups:
            groups.append((run.label, run.case))
    lines = []
    for label, case in groups:
        members = [run for run in runs if run.kind == "fixed" and run.label == label and run.case == case]
        passed = [run for run in members if run.verdict == "PASS"]
        seeds = "seeds %d to %d" % (members[0].seed, members[-1].seed)
        if passed:
            figures = "%d to %d (%.2f to %.2f)" % (
                min(run.figure for run in passed), max(run.figure for run in passed),
                min(run.exact for run in passed), max(run.exact for run in passed))
        else:
            figures = "-"
        lines.append("%-19s %-17s %-15s %3d failed  %s" % (
            label, case, seeds, len(members) - len(passed), figures))
    return lines


def main():
    parser = argparse.ArgumentParser(description="run the block-rate workloads")
    parser.add_argument("--runs", required=True, help="run list of model/rate_cases.py")
    parser.add_argument("--benches", required=True, help="folder of the bench builds")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--period", default="6.45")
    arguments = parser.parse_args()

    with open(arguments.runs) as handle:
        runs = [Run(line) for line in handle if line.strip()]
    os.makedirs(arguments.logs, exist_ok=True)
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda run: execute(run, arguments), runs))
    elapsed = time.time() - start

    table = summary(runs)
    fixed = fixed_summary(runs)
    with open(arguments.results, "w") as handle:
        for run in runs:
            handle.write(result_line(run) + "\n")
        handle.write("\n" + "\n".join(fixed) + "\n\n" + "\n".join(table) + "\n")

    # Named workloads and failed runs one by one, the rest by input and class
    for run in runs:
        if run.kind == "named" or run.verdict != "PASS":
            print(result_line(run))
    print()
    print("Fixed inputs over their bench seeds:")
    for line in fixed:
        print(line)
    print()
    print("Cycles a block over rows 2 to VH-1, rounded up, with the exact range:")
    for line in table:
        print(line)
    failed = sum(1 for run in runs if run.verdict != "PASS")
    print("bench-rate: %d runs in %.0f s on %d jobs, %d passed, %d failed" %
          (len(runs), elapsed, arguments.jobs, len(runs) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
