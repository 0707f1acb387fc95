#!/bin/sh
# Builds and runs the unit tests of the host link and sums readout, BIST, clocks and resets, and the 1PPS tag.
# Usage: tests/unit/host/run.sh [test ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/host
build=${UNIT_BUILD:-$root/build}/unit_host
rtl=${UNIT_RTL:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
tests=${*:-"clk_rst pps_tag host_rx host_tx sums_read bist_ctrl"}

# clock gate model from the kit's Liberty, made by the testbench's script
mkdir -p "$build"
python3 "$root/tb/cell_models.py" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" sg13g2_slgcp_1 \
    > "$build/cells.v"

common="$rtl/dpsd_pkg.sv $rtl/sync2.sv $rtl/clk_mux.sv $rtl/icg.sv $here/sg13g2_mux2_2.sv $build/cells.v"
sources_clk_rst="$rtl/test_mux.sv $rtl/reset_sync.sv $rtl/reset_stretch.sv $rtl/clk_rst.sv"
sources_host_rx="$rtl/byte_fifo_async.sv $rtl/host_rx.sv"
sources_host_tx="$sources_clk_rst $rtl/host_tx.sv"
sources_sums_read="$sources_host_tx $rtl/sums_read.sv"
sources_pps_tag="$rtl/pps_tag.sv"
sources_bist_ctrl="$rtl/bist_march.sv $rtl/bist_ctrl.sv $rtl/sram_sp64x64.sv $rtl/sram_dp256x32.sv
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

failed=0
for test in $tests; do
    eval sources=\$sources_$test
    mkdir -p "$build/$test"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module "${test}_tb" -Mdir "$build/$test" $common $sources "$here/${test}_tb.sv" \
        > "$build/$test/build.log" 2>&1 || { echo "FAIL $test: build, see $build/$test/build.log"; failed=1; continue; }
    "$build/$test/V${test}_tb" > "$build/$test/run.log" 2>&1 || true
    result=$(grep -E '^(PASS|FAIL)' "$build/$test/run.log" | tail -n 1)
    echo "${result:-FAIL $test: no result, see $build/$test/run.log}"
    case $result in PASS*) ;; *) failed=1 ;; esac
done
exit $failed
