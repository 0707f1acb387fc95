#!/usr/bin/env bash
# usage: tb/run_bench.sh [WORD...], to run only the lines of tb/runs.txt that contain a WORD
# BENCH_DESIGN=designs/chip24.json builds the bench for that part
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_OUT:-build/tb/verilator}
design=${BENCH_DESIGN:-designs/chip.json}
mkdir -p "$build/logs"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# the part's defines, the design's and then the bench's
defines=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
values = {**design.get("defines", {}), **design["bench"].get("defines", {})}
print(" ".join(f"+define+{name}={value}" for name, value in values.items()))' "$design")

tb/sources.sh "$build"

verilator --binary --timing --assert -j 4 --top-module dpsd_tb -Mdir "$build/obj" -o Vdpsd_tb \
    +define+FUNCTIONAL $defines -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    -f "$build/sources.f" > "$build/logs/build.log" 2>&1 || {
    tail -40 "$build/logs/build.log"
    exit 1
}

# runs, four at a time
selected=()
while read -r line; do
    [ -z "$line" ] && continue
    if [ $# -eq 0 ]; then
        selected+=("$line")
    else
        for word in "$@"; do
            case "$line" in *"$word"*) selected+=("$line"); break ;; esac
        done
    fi
done < tb/runs.txt

run() {
    local plusargs=$1
    local name
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    local log="$build/logs/$name.log"
    local start end
    start=$(date +%s.%N)
    "$build/obj/Vdpsd_tb" $plusargs +period_ns=$period > "$log" 2>&1 || true
    end=$(date +%s.%N)
    local result=FAIL
    # the simulator's own summary lines follow $finish
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        result=PASS
    fi
    printf '%-70s %s %6.1f s\n' "$name" "$result" "$(echo "$end - $start" | bc)" > "$log.result"
}

for plusargs in "${selected[@]}"; do
    run "$plusargs" &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do sleep 0.2; done
done
wait

status=0
for plusargs in "${selected[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    cat "$build/logs/$name.log.result"
    grep -q ' PASS ' "$build/logs/$name.log.result" || status=1
    grep '^FIGURE' "$build/logs/$name.log" || true
done
exit $status
