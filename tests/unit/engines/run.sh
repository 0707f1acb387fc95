#!/bin/bash
# Builds and runs the loop and test engine unit tests in Verilator.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-${UNIT_BUILD:-$root/build}/unit_engines}
rtl=${UNIT_RTL:-$root/rtl}
mkdir -p "$build"

# the clock gate's cell, modelled from its Liberty function
python3 "$root/tb/cell_models.py" "${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    sg13g2_slgcp_1 > "$build/cells.v"

build_bench() {
    local top=$1
    shift
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
        --Mdir "$build/$top" -o "$top" "$rtl/dpsd_pkg.sv" "$build/cells.v" "$rtl/icg.sv" "$@" > "$build/$top.build.log" 2>&1 \
        || { cat "$build/$top.build.log"; exit 1; }
}

failed=0
passed=0

run_case() {
    local name=$1
    shift
    if "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
        passed=$((passed + 1))
        echo "pass $name: $(grep -E '^(loop_eng|test_eng):' "$build/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        grep -m 10 -E "ERROR|Error|FAIL" "$build/$name.log" || tail -5 "$build/$name.log"
    fi
}

unit=${1:-all}

if [ "$unit" = all ] || [ "$unit" = loop ]; then
    build_bench tb_loop_eng "$rtl/mul_pipe.sv" "$rtl/loop_eng.sv" "$here/tb_loop_eng.sv"
    for seed in 1 2 3 4; do
        python3 "$here/gen_loop.py" "$seed" 600 > "$build/loop_$seed.txt"
    done
    # the two cycles of each slot that the slot read and the write-back take, at several places
    run_case loop_seed1 "$build/tb_loop_eng/tb_loop_eng" +stim="$build/loop_1.txt" +busy_first=1 +busy_second=2
    run_case loop_seed2 "$build/tb_loop_eng/tb_loop_eng" +stim="$build/loop_2.txt" +busy_first=0 +busy_second=4
    run_case loop_seed3 "$build/tb_loop_eng/tb_loop_eng" +stim="$build/loop_3.txt" +busy_first=5 +busy_second=6 +stress=4
    run_case loop_seed4 "$build/tb_loop_eng/tb_loop_eng" +stim="$build/loop_4.txt" +busy_first=3 +busy_second=3
    # random extra blocking, so that some lower writes pass to the result word
    run_case loop_late "$build/tb_loop_eng/tb_loop_eng" +stim="$build/loop_2.txt" +busy_first=1 +busy_second=2 +stress=8
fi

if [ "$unit" = all ] || [ "$unit" = test ]; then
    build_bench tb_test_eng "$rtl/test_eng.sv" "$here/tb_test_eng.sv"
    for seed in 1 2 3 4; do
        python3 "$here/gen_test.py" "$seed" > "$build/test_$seed.txt"
    done
    run_case test_seed1 "$build/tb_test_eng/tb_test_eng" +stim="$build/test_1.txt" +grant=60 +ready=70
    run_case test_seed2 "$build/tb_test_eng/tb_test_eng" +stim="$build/test_2.txt" +grant=100 +ready=100
    run_case test_seed3 "$build/tb_test_eng/tb_test_eng" +stim="$build/test_3.txt" +grant=20 +ready=30
    run_case test_seed4 "$build/tb_test_eng/tb_test_eng" +stim="$build/test_4.txt" +grant=80 +ready=10
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
