#!/usr/bin/env bash
# usage: tb/sources.sh DIR, which receives the cell models and sources.f
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
mkdir -p "$out"
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref

# design, with the package first
rtl=${RTL_FILES:-"rtl/dpsd_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dpsd_pkg.sv$')"}

# SRAMs from the kit, pads and standard cells from their Liberty functions
pads=$(grep -ho '\bsg13g2_IOPad[A-Za-z0-9_]*' $rtl | sort -u)
cells=$(grep -ho '\bsg13g2_[A-Za-z0-9_]*' $rtl | grep -v '^sg13g2_IOPad' | sort -u || true)
python3 tb/cell_models.py "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" $pads > "$out/pads.v"
python3 tb/cell_models.py "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" $cells > "$out/cells.v"

{
    echo "$out/pads.v"
    echo "$out/cells.v"
    for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    for file in $rtl; do echo "$file"; done
    cat tb/bench.f
} > "$out/sources.f"
