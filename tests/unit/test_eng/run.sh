#!/bin/bash
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD:-$root/build}/unit_test_eng
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/vectors.txt"
python3 "$root/tb/cell_models.py" "${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    sg13g2_slgcp_1 > "$out/cells.v"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_test_eng \
    -Mdir "$out/obj" "$root/rtl/dpsd_pkg.sv" "$out/cells.v" "$root/rtl/icg.sv" "$root/rtl/test_eng.sv" "$here/tb_test_eng.sv" > "$out/build.log"
cd "$out" && ./obj/Vtb_test_eng | tail -20
