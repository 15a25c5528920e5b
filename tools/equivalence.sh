#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck job of one netlist against the reference
# ============================================================================
# Usage: tools/equivalence.sh --work DIR --top T --name N --candidate NETLIST
#          [--golden NETLIST] [--lib FILE].. [--clock PORT].. [--drop PORT]..
#          [--const PORT=V].. [--threads N] [--budget SECONDS] [--pending FILE]
# DIR holds in/ref.v, in/ref.v.boxes and in/stages from the reference step.
# Without --golden the candidate is proved against the RTL's reference. With
# --golden (a netlist already proved against it, with its ports dropped) the
# candidate is proved against that netlist register by register, which
# follows the layout's scan, tree and repair cells where a search from the
# RTL found no pairing.
# Exit status is that of eqcheck, so only 0 passes. A proof that fails or is
# undecided while FILE lists equivalence_T_N as open is reported as open. A
# listed proof that passes prints a note, since an undecided proof near its
# budget may pass on one run and not the next.

set -o pipefail

work= top= name= candidate= golden= threads=4 budget=3600 pending=
libs=() clocks=() drops=() consts=()
while [ $# -gt 0 ]; do
    case $1 in
        --work)      work=$2 ;;
        --top)       top=$2 ;;
        --name)      name=$2 ;;
        --candidate) candidate=$2 ;;
        --golden)    golden=$2 ;;
        --lib)       libs+=("$2") ;;
        --clock)     clocks+=("$2") ;;
        --drop)      drops+=("$2") ;;
        --const)     consts+=("$2") ;;
        --threads)   threads=$2 ;;
        --budget)    budget=$2 ;;
        --pending)   pending=$2 ;;
        *) echo "equivalence.sh: unknown argument $1" >&2; exit 5 ;;
    esac
    shift 2
done

# Inputs
# eqcheck refuses paths through symbolic links and inputs in its own folder.
if [ "$(realpath -m "$work")" != "$work" ]; then
    echo "equivalence.sh: $work is not a real path" >&2
    exit 5
fi
for file in "$candidate" ${golden:+"$golden"} "$work/in/ref.v" "$work/in/ref.v.boxes" "$work/in/stages/ladder.txt" "${libs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "equivalence.sh: missing input $file" >&2
        exit 5
    fi
done

if [ ${#drops[@]} -gt 0 ]; then
    python3 scripts/drop_ports.py "$candidate" "$work/in/$name.v" --top "$top" "${drops[@]}" || exit 5
else
    cp "$candidate" "$work/in/$name.v" || exit 5
fi

# Job
quoted() { local list=() item; for item in "$@"; do list+=("'$item'"); done; local IFS=,; echo "[${list[*]}]"; }
constants=$(IFS=,; echo "{${consts[*]}}" | sed 's/=/: /g; s/,/, /g')

if [ -n "$golden" ]; then
    cp "$golden" "$work/in/golden_$name.v" || exit 5
    cat > "$work/$name.yaml" <<JOB
input_paths:
  - ['in/golden_$name.v', 'in/ref.v.boxes']
  - ['in/$name.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
registers: paired
cloned_gates: allow
coarse_cells: true
clock: $(quoted "${clocks[@]}")
control_rule: off
constants: $constants
threads: $threads
budget_wall_s: $budget
report_json: '$name.json'
log_file: '$name.log'
JOB
else
    cat > "$work/$name.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$name.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quoted "${clocks[@]}")
control_rule: off
constants: $constants
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: '$name.json'
log_file: '$name.log'
JOB
fi

# Proof
start=$(date +%s)
(cd "$work" && eqcheck --config "$name.yaml") > "$work/$name.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/$name.out" | tail -1 | cut -c1-300)
echo "$top $name: exit $status in $seconds s: ${verdict:-no verdict line}"

# Open items
key="equivalence_${top}_${name}"
if [ -n "$pending" ] && grep -q "^$key " "$pending"; then
    if [ $status -eq 0 ]; then
        echo "note: $key is listed as open but passes; take it off the list"
        exit 0
    fi
    echo "OPEN $key: $(grep "^$key " "$pending" | cut -d' ' -f2- | cut -c1-160)"
    exit 0
fi
exit $status
