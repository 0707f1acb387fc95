#!/usr/bin/env bash
set -u
name=$1
module=$2
parameters=${3#-}
boxes=${4#-}
folder=$5
start=$(date +%s.%N)

fail() {
    echo "FAIL $module ($name): $1" >&2
    exit 1
}

sources() {
    echo "$1/$PACKAGE"
    find "$1" -maxdepth 1 -name '*.sv' ! -name "$PACKAGE" | sort
}

rm -rf "$folder" && mkdir -p "$folder/in" "$folder/logs" || fail "cannot make $folder"
real=$(realpath "$folder")
libraries=()
reference_options=()
for lib in $LIBS; do
    cp "$lib" "$folder/in/" || fail "cannot copy $lib"
    libraries+=(--library "$(basename "$lib")")
    reference_options+=(--lib "$lib")
done
for parameter in $parameters; do
    reference_options+=(-G "$parameter")
done
for box in $boxes; do
    reference_options+=(--blackbox "$box")
done

# references of the golden unit and of the gated one
gatesyn ref --top "$module" "${reference_options[@]}" --findings "$folder/golden.findings" \
    -o "$folder/in/golden.v" $(sources "$GOLDEN_RTL") 2> "$folder/logs/golden_reference.log" \
    || fail "reference of the golden unit failed: $(tail -1 "$folder/logs/golden_reference.log")"
gatesyn ref --top "$module" "${reference_options[@]}" --findings "$folder/candidate.findings" \
    -o "$folder/in/candidate.v" $(sources "$CANDIDATE_RTL") 2> "$folder/logs/candidate_reference.log" \
    || fail "reference of the gated RTL failed: $(tail -1 "$folder/logs/candidate_reference.log")"

# the gated unit in generic gates, since eqcheck takes word-level cells in the golden alone
env THREADS="$THREADS" LIBS="$LIBS" TOP="$module" PARAMETERS="$parameters" BOXES="$boxes" \
    SOURCES="$(sources "$CANDIDATE_RTL" | tr '\n' ' ')" OUTPUT="$folder/in/candidate.gates.v" \
    gatesyn tools/gating_candidate.tcl > "$folder/logs/candidate_gates.log" 2>&1 \
    || fail "gates of the gated RTL failed: $(tail -1 "$folder/logs/candidate_gates.log")"

# job
$PYTHON scripts/gating_proof.py job --folder "$folder" --module "$module" --golden in/golden.v \
    --candidate in/candidate.v --netlist in/candidate.gates.v > "$folder/facts.json" || fail "no job"
job_options=(--template tools/gating_proof.yaml --facts "$folder/facts.json" --boxes in/candidate.v.boxes
    "${libraries[@]}" --threads "$THREADS" --budget "$BUDGET")
$PYTHON tools/gating_job.py job "${job_options[@]}" --report report.json --log logs/check.log \
    > "$folder/job.yaml" || fail "no job"

# Only exit 0 passes. The time-out covers a run that outlives its own budget.
limit=${TIMEOUT:-$((BUDGET + 120))}
check() {
    (cd "$real" && timeout --kill-after=30 "$limit" eqcheck --config "$1" > "logs/$2.out" 2>&1)
}
check_start=$(date +%s.%N)
check job.yaml check
status=$?
result_options=(--folder "$folder" --exit "$status")

# Register by register, a gate whose enable rests on a state that only reset reaches, or an x of the
# release (a read past the end of an array), leaves no answer. Such a unit is proved again from reset.
if [ "$status" -eq 2 ]; then
    $PYTHON tools/gating_job.py job "${job_options[@]}" --from-reset --report report_reset.json \
        --log logs/check_reset.log > "$folder/job_reset.yaml" || fail "no job"
    check job_reset.yaml check_reset
    result_options+=(--reset-exit $?)
fi

$PYTHON tools/gating_job.py result --name "$name" --module "$module" "${result_options[@]}" \
    --check-start "$check_start" --start "$start" > "$folder/result.json" || fail "no result"
