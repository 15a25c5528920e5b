#!/usr/bin/env bash
# ============================================================================
# gate_sim.sh : four-state poppy run of a netlist testbench
# ============================================================================
# Usage: tools/gate_sim.sh --work DIR --top BENCH --pass TEXT [--threads N] FILES..
# FILES are the cell models, netlists and bench, in that order. The kit's
# models run without their specify blocks and the SRAM model in its
# functional form. Passes only on exit 0 with TEXT in the log.

set -o pipefail

work= top= pass= threads=4
while [ $# -gt 0 ]; do
    case $1 in
        --work)    work=$2; shift 2 ;;
        --top)     top=$2; shift 2 ;;
        --pass)    pass=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *)         break ;;
    esac
done

missing=0
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "gate_sim.sh: missing input $file" >&2
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 2

mkdir -p "$work"
printf '%s\n' "$@" > "$work/files.f"

start=$(date +%s)
poppy sim -f "$work/files.f" --top "$top" -nospecify +define+FUNCTIONAL \
    --threads "$threads" --seed 1 > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -v '^ *$' "$work/sim.log" | tail -12
echo "$top: exit $status in $seconds s (log $work/sim.log)"
if [ $status -ne 0 ]; then
    exit $status
fi
if ! grep -q "$pass" "$work/sim.log"; then
    echo "$top: no line '$pass' in the log" >&2
    exit 3
fi
exit 0
