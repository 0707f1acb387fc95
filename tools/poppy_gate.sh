#!/usr/bin/env bash
# usage: tools/poppy_gate.sh TOP LOG SOURCE... [+PLUSARG...]
# Runs a gate-level bench in four states, with the kit's models and without their specify blocks.
set -uo pipefail
top=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Four threads at most, since layout runs share the machine. A bench that hangs is stopped after
# GATE_TIME_LIMIT seconds and fails.
limit=${GATE_TIME_LIMIT:-1800}
timeout "$limit" poppy sim +define+FUNCTIONAL -nospecify --top "$top" --threads 4 --build-threads 4 "$@" > "$log" 2>&1
status=$?

# passes on status 0 with PASS as the bench's last verdict
grep -E '^(PASS|FAIL|FIGURE)' "$log"
verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1 | cut -d ' ' -f 1)
if [ $status -eq 124 ]; then
    echo "FAIL $top: stopped after $limit s, see $log"
    exit 1
fi
if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
    grep -m 3 -E '(^|: )error' "$log"
    echo "FAIL $top: simulator status $status, see $log"
    exit 1
fi
