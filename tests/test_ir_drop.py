import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_ir_drop.py"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"))
CELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def voltages(folder, supply, block=None):
    folder.mkdir(parents=True, exist_ok=True)
    for net, (worst, at_block) in supply.items():
        ground = net == "VSS"
        level = (lambda drop: 0.012 * drop) if ground else (lambda drop: 1.2 * (1 - drop / 100))
        rows = [f"_1_,{net},Metal1,1.0,1.0,{level(worst):.6f}", f"_2_,{net},Metal1,2.0,1.0,{level(worst / 2):.6f}"]
        if block:
            rows.append(f"{block},{net},Metal1,5.0,5.0,{level(at_block):.6f}")
        (folder / f"{net}.voltage.csv").write_text(HEADER + "\n".join(rows) + "\n")
    return folder


def layout(tmp_path):
    tmp_path.joinpath("chip.def").write_text("DESIGN dpsd_chip ;\n")
    tmp_path.joinpath("corr.def").write_text("DESIGN dpsd_corr ;\n")
    tmp_path.joinpath("chip.limits.toml").write_text("[limits]\nir_drop_pct = 2.0\n")
    tmp_path.joinpath("corr.limits.toml").write_text("[limits]\nir_drop_pct = 1.0\n")


def signoff_run(folder, design, supply, text=None):
    voltages(folder / "ir", supply, "u_core\\/u_corr")
    recorded = hashlib.sha256((text or design.read_text()).encode()).hexdigest()
    folder.joinpath("report.json").write_text(json.dumps({"inputs": {str(design): recorded},
                                                          "checks": {"ir": {"status": "pass"}}}))


def run_check(tmp_path, block="u_core/u_corr"):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--chip-session", tmp_path / "own" / "chip", "--corr-session", tmp_path / "own" / "corr",
         "--chip-signoff", tmp_path / "signoff" / "chip", "--corr-signoff", tmp_path / "signoff" / "corr",
         "--chip-def", tmp_path / "chip.def", "--corr-def", tmp_path / "corr.def", "--chip-limits", tmp_path / "chip.limits.toml",
         "--corr-limits", tmp_path / "corr.limits.toml", "--block", block, "--power", "VDD", "--ground", "VSS",
         "--volts", "1.2"], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def check(tmp_path, chip=None, corr=None):
    voltages(tmp_path / "own" / "chip", chip or {"VDD": (1.5, 1.2), "VSS": (1.4, 1.1)}, "u_core\\/u_corr")
    voltages(tmp_path / "own" / "corr", corr or {"VDD": (0.3, 0), "VSS": (0.3, 0)})
    return run_check(tmp_path)


def test_shares_within_limits_pass(tmp_path):
    layout(tmp_path)
    code, output = check(tmp_path)
    assert code == 0, output
    assert "chip: own session" in output and "corr: own session" in output
    assert "PASS ir-drop/VDD/shared: 1.200% at corr's pins and 0.300% in corr, 1.500% (limit 3.0%)" in output


@pytest.mark.parametrize("chip, corr, failing", [
    ({"VDD": (2.1, 2.1), "VSS": (1.0, 1.0)}, {"VDD": (0.95, 0), "VSS": (0.2, 0)}, {"VDD/chip", "VDD/shared"}),
    ({"VDD": (1.9, 1.9), "VSS": (1.0, 1.0)}, {"VDD": (0.3, 0), "VSS": (1.2, 0)}, {"VSS/corr"}),
    ({"VDD": (1.9, 1.9), "VSS": (1.9, 1.9)}, {"VDD": (1.05, 0), "VSS": (0.2, 0)}, {"VDD/corr"}),
])
def test_drop_over_a_share_fails(tmp_path, chip, corr, failing):
    layout(tmp_path)
    code, output = check(tmp_path, chip, corr)
    assert code == 1, output
    assert {line.split(":")[0][len("FAIL ir-drop/"):] for line in output.splitlines() if line.startswith("FAIL")} == failing


def test_current_signoff_run_gives_the_figure(tmp_path):
    layout(tmp_path)
    signoff_run(tmp_path / "signoff" / "corr", tmp_path / "corr.def", {"VDD": (1.5, 0), "VSS": (0.1, 0)})
    code, output = check(tmp_path)
    assert code == 1, output
    assert "corr: sign-off run" in output
    assert "FAIL ir-drop/VDD/corr: worst 1.500%" in output
    assert "corr's own session, on the timer's default activities: 0.300%" in output


def test_signoff_run_on_another_layout_is_not_used(tmp_path):
    layout(tmp_path)
    signoff_run(tmp_path / "signoff" / "chip", tmp_path / "chip.def", {"VDD": (2.5, 2.5), "VSS": (0.1, 0.1)},
                text="DESIGN older ;\n")
    code, output = check(tmp_path)
    assert code == 0, output
    assert "read another" in output


def test_missing_table_fails(tmp_path):
    layout(tmp_path)
    code, output = check(tmp_path, corr={"VDD": (0.3, 0)})
    assert code == 1
    assert "VSS.voltage.csv is missing" in output


def test_chip_without_corr_pins_fails(tmp_path):
    layout(tmp_path)
    check(tmp_path)
    path = tmp_path / "own" / "chip" / "VDD.voltage.csv"
    path.write_text("".join(line for line in path.read_text().splitlines(keepends=True) if "u_corr" not in line))
    code, output = run_check(tmp_path)
    assert code == 1
    assert "the chip's analysis has no pin of u_core/u_corr" in output


def test_voltage_that_is_no_number_fails(tmp_path):
    layout(tmp_path)
    check(tmp_path)
    path = tmp_path / "own" / "corr" / "VDD.voltage.csv"
    path.write_text(path.read_text().replace(",1.196400", ",nan?", 1))
    code, output = run_check(tmp_path)
    assert code == 1
    assert "voltage 'nan?' is not a number" in output


def test_limits_without_a_share_fail(tmp_path):
    layout(tmp_path)
    tmp_path.joinpath("corr.limits.toml").write_text("[limits]\n")
    code, output = check(tmp_path)
    assert code == 1
    assert "sets no ir_drop_pct" in output


# two buffers on one pair of Metal1 rails, fed at the rails' west ends
SMALL_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 12000 ) ;
ROW ROW_0 CoreSite 2000 2000 N DO 40 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u1 sg13g2_buf_1 + PLACED ( 4880 2000 ) N ;
    - u2 sg13g2_buf_1 + PLACED ( 9680 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER Metal1 ( 0 -220 ) ( 500 220 ) + FIXED ( 2000 5780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + LAYER Metal1 ( 0 -220 ) ( 500 220 ) + FIXED ( 2000 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( u1 VDD ) ( u2 VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 5780 ) ( 21200 5780 ) ;
    - VSS ( * VSS ) ( u1 VSS ) ( u2 VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 2000 ) ( 21200 2000 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u1 A ) ;
    - n1 ( u1 X ) ( u2 A ) ;
    - y ( u2 X ) ( PIN y ) ;
END NETS
END DESIGN
"""
SMALL_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "small"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET n1 0.01
*CONN
*I u1:X O
*I u2:A I
*CAP
1 u1:X 0.01
*RES
1 u1:X u2:A 1.0
*END
"""


def make_files():
    makefile = (ROOT / "Makefile").read_text()
    return ["-f", "Makefile"] + ([] if "scripts/checks.mk" in makefile else ["-f", "scripts/checks.mk"])


def layout_tool():
    result = subprocess.run(["make", "-s", "-f", "tools/tools.mk", "--eval", "command: ; @echo $(LAYOUT)", "command"],
                            cwd=ROOT, capture_output=True, text=True, check=False)
    words = result.stdout.split()
    return shutil.which(words[0]) if result.returncode == 0 and words else None


NO_LAYOUT_TOOL = layout_tool() is None or not CELL_LIB.exists()


# the check's own make rules on the small design, which stands for both levels, with u2 as the block
def ir_check(tmp_path, design, *extra):
    (tmp_path / "small.sdc").write_text("create_clock -name clk -period 10\nset_input_delay 1 -clock clk [get_ports a]\n")
    (tmp_path / "small.spef").write_text(SMALL_SPEF)
    result = subprocess.run(
        ["make", "-s", *make_files(), "check-ir-drop", f"BUILD={tmp_path}", "CHECK_THREADS=1", f"ir_libs_corr={CELL_LIB}",
         f"ir_libs_chip={CELL_LIB}", "chip_LEFS=", f"corr_SDC={tmp_path / 'small.sdc'}", f"chip_SDC={tmp_path / 'small.sdc'}",
         f"CHIP_DEF={design}", f"CORR_DEF={design}", f"CHIP_SPEF={tmp_path / 'small.spef'}",
         f"CORR_SPEF={tmp_path / 'small.spef'}", "CORR_INSTANCE=u2", *extra],
        cwd=ROOT, capture_output=True, text=True, check=False, timeout=600)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.skipif(NO_LAYOUT_TOOL, reason="needs the layout tool and the kit")
def test_sessions_of_both_levels(tmp_path):
    design = tmp_path / "small.def"
    design.write_text(SMALL_DEF)
    code, output = ir_check(tmp_path, design)
    assert code == 0, output
    assert "chip: own session" in output and "PASS ir-drop/VDD/shared" in output
    power = tmp_path / "checks" / "ir" / "corr" / "power.tsv"
    assert power.read_text().startswith("total_w\t")

    # corr's power at its instance in the chip, far above what the small design draws
    power.write_text("total_w\t2.0\n")
    code, output = ir_check(tmp_path, design, "-o", str(tmp_path / "checks" / "ir" / "corr" / "session.log"))
    assert code != 0, output
    assert "FAIL ir-drop/VDD/chip" in output and "FAIL ir-drop/VDD/shared" in output


@pytest.mark.skipif(NO_LAYOUT_TOOL, reason="needs the layout tool and the kit")
def test_session_without_a_layout_fails(tmp_path):
    code, output = ir_check(tmp_path, tmp_path / "absent.def")
    assert code != 0
    assert "absent.def is missing" in output
