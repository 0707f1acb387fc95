#!/usr/bin/env bash
# usage: tb/run_bench.sh [WORD...], to run only the lines of tb/runs.txt that contain a WORD
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb/verilator
mkdir -p "$build/logs"
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
period=$(python3 -c 'import json; print(json.load(open("designs/chip.json"))["clocks"][0]["period_ns"])')

# design, with the package first
rtl=${RTL_FILES:-"rtl/dpsd_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dpsd_pkg.sv$')"}

# kit models: SRAMs as they are, pads and standard cells from their Liberty functions
cells=$(grep -ho '\bsg13g2_[A-Za-z0-9_]*' $rtl | grep -v '^sg13g2_IOPad' | sort -u || true)
pads=$(grep -ho '\bsg13g2_IOPad[A-Za-z0-9_]*' $rtl | sort -u)
python3 tb/cell_models.py "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" $pads > "$build/pads.v"
models="$build/pads.v"
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
if [ -n "$cells" ]; then
    python3 tb/cell_models.py "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" $cells > "$build/cells.v"
    models="$models $build/cells.v"
fi

verilator --binary --timing -j 4 --top-module dpsd_tb -Mdir "$build/obj" -o Vdpsd_tb \
    +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    $models $rtl $(cat tb/bench.f) > "$build/logs/build.log" 2>&1 || {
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
    if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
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
