#!/usr/bin/env bash
# =============================================================================
# antenna_strict.sh : kit's antenna deck, strict copy, on one GDS
# =============================================================================

set -u
kit_deck=$1
gds=$2
topcell=$3
folder=$4
threads=${5:-1}
limit=${6:-14400}

fail() { echo "antenna_strict.sh: $*" >&2; exit 2; }

test -f "$kit_deck" || fail "no kit deck at $kit_deck"
test -f "$gds" || fail "no GDS at $gds"
mkdir -p "$folder" || fail "cannot make $folder"
deck=$folder/antenna_strict.drc
log=$folder/antenna_strict.log
report=$folder/antenna.lyrdb
rm -f "$report" "$report.partial"

# Strict copy of the kit's deck
# -----------------------------
# The kit's deck decides once per net, with every layer joined, whether a
# diode protects its gates. A gate whose driver only a higher metal reaches
# (a partition's input, or a top gate that a partition drives) then counts as
# protected, is judged against the diode limit of 20000 and passes. The copy
# makes three edits: the net-wide diode flag is never set, each layer's
# evaluation also takes the diffusion joined up to that layer, and a layer's
# area counts only while no diffusion of 0.16 um2 or more is joined yet.
# Every net is then judged against the limit without a diode (200). The rule
# table stays in the kit's folder, so script_dir names it.
for text in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
    count=$(grep -cF "$text" "$kit_deck")
    test "$count" -eq 1 || fail "expected '$text' once in $kit_deck, found $count"
done
rules=$(cd "$(dirname "$kit_deck")" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$rules'|" \
    "$kit_deck" > "$deck" || fail "cannot write $deck"

# Deck run
# --------
# The report database is moved into place only once the deck has reached
# its last rule, so make never keeps a cut-off one.
start=$(date +%s)
timeout "$limit" klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
    -rd report="$(realpath -m "$report.partial")" -rd threads="$threads" -rd log="$(realpath -m "$log").deck" \
    > "$log" 2>&1
status=$?
minutes=$(( ($(date +%s) - start) / 60 ))
test $status -ne 124 || fail "the deck did not finish within $limit s (log $log)"
test $status -eq 0 || fail "klayout ended with status $status after $minutes min (log $log)"
grep -q "Executing rule Ant.i" "$log" && test -s "$report.partial" \
    || fail "the deck did not reach its last rule or wrote no report (log $log)"
mv "$report.partial" "$report"
echo "strict antenna deck on $topcell: $minutes min, report $report"
