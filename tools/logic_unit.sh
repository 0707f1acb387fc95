#!/usr/bin/env bash
set -u
module=$1
golden=$2
candidate=$3
folder=$4

fail() {
    echo "FAIL $module: $1" >&2
    exit 1
}

sources() {
    echo "$1/$PACKAGE"
    find "$1" -maxdepth 1 -name '*.sv' ! -name "$PACKAGE" | sort
}

rm -rf "$folder" && mkdir -p "$folder/in" "$folder/logs" || fail "cannot make $folder"
real=$(realpath "$folder")
cp "$CELL_LIB" "$folder/in/cells.lib" || fail "cannot copy $CELL_LIB"

# the golden as Yosys's word-level cells, and the candidate in generic gates before optimisation
gatesyn ref --top "$module" --lib "$CELL_LIB" --findings "$folder/golden.findings" -o "$folder/in/golden.v" \
    $(sources "$golden") 2> "$folder/logs/golden_reference.log" \
    || fail "reference of the golden failed: $(tail -1 "$folder/logs/golden_reference.log")"
gatesyn ref --top "$module" --lib "$CELL_LIB" --findings "$folder/candidate.findings" -o "$folder/in/candidate.v" \
    $(sources "$candidate") 2> "$folder/logs/candidate_reference.log" \
    || fail "reference of the candidate failed: $(tail -1 "$folder/logs/candidate_reference.log")"
env THREADS="$THREADS" LIBS="$CELL_LIB" TOP="$module" PARAMETERS="" BOXES="" \
    SOURCES="$(sources "$candidate" | tr '\n' ' ')" OUTPUT="$folder/in/candidate.gates.v" \
    gatesyn tools/gating_candidate.tcl > "$folder/logs/candidate_gates.log" 2>&1 \
    || fail "gates of the candidate failed: $(tail -1 "$folder/logs/candidate_gates.log")"

sed -e "s/@TOP@/$module/" -e "s/@THREADS@/$THREADS/" -e "s/@BUDGET@/$BUDGET/" tools/logic_proof.yaml \
    > "$folder/job.yaml" || fail "no job"

# eqcheck refuses a path through a link and inputs in its working folder
(cd "$real" && timeout --kill-after=30 "$((BUDGET + 60))" eqcheck --config job.yaml > logs/check.out 2>&1)
status=$?
verdict=$(grep -o "Verdict: .*" "$folder/logs/check.log" 2> /dev/null | tail -1)
echo "$module: exit $status, ${verdict:-no verdict}"
exit $status
