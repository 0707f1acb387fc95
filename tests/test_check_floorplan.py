import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run(chip, corr, pending="/dev/null", options=()):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--chip", str(chip), "--corr", str(corr), "--lef", str(CASES / "cells.lef"),
         "--pending", str(pending), *options],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def failed_checks(output):
    return {line.split(":")[0][len("FAIL "):] for line in output.splitlines() if line.startswith("FAIL ")}


def test_good_layout_passes():
    code, output = run(CASES / "floorplan_chip.def", CASES / "floorplan_corr.def")
    assert code == 0, output
    assert "7 passed, 0 failed, 0 open" in output


def test_broken_layout_fails():
    code, output = run(CASES / "floorplan_chip_broken.def", CASES / "floorplan_corr_broken.def")
    assert code == 1, output
    assert failed_checks(output) == {"corr-pins", "corr-routing", "keep-out", "pads", "macros", "scan-chains"}
    assert "u_core/stray_buf" in output
    assert "net VDD has Metal5 inside it" in output
    assert "west side runs pps rst_n clk_core" in output
    assert "u_state1/u_macro (FS)" in output
    assert "sum_r_prompt_i[0] lies outside the west half" in output
    assert "20.0% longer" in output


def replace(old, new):
    def change(text):
        assert old in text
        return text.replace(old, new)
    return change


def drop(pattern):
    def change(text):
        kept = [line for line in text.splitlines() if pattern not in line]
        assert len(kept) < len(text.splitlines())
        return "\n".join(kept) + "\n"
    return change


KEEP_OUT = "( 1555000 1555000 ) ( 1855000 1855000 ) ;"

CHIP_FAULTS = {
    "missing Metal3 blockage": (drop(f"- LAYER Metal3 RECT {KEEP_OUT}"), "keep-out"),
    "row through the keep-out": (lambda text: replace("N DO 2500", "N DO 3125")(drop(f"- PLACEMENT RECT {KEEP_OUT}")(text)),
                                 "keep-out"),
    "output pad on the west side": (replace("- u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 416000 2030000 ) S ;",
                                            "- u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 0 1900000 ) W ;"), "pads"),
    "memory facing away": (replace("u_acc_r0/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 365000 864000 ) FS",
                                   "u_acc_r0/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 365000 864000 ) N"), "macros"),
    "a third of the cells gone": (lambda text: drop("cell_cluster + PLACED ( 395000")(text), "utilization"),
}


@pytest.mark.parametrize("fault", sorted(CHIP_FAULTS))
def test_each_chip_fault_fails_its_own_check(tmp_path, fault):
    change, check = CHIP_FAULTS[fault]
    chip = tmp_path / "chip.def"
    chip.write_text(change((CASES / "floorplan_chip.def").read_text()))
    code, output = run(chip, CASES / "floorplan_corr.def")
    assert code == 1, output
    assert failed_checks(output) == {check}, output


def test_unstitched_chains_are_skipped(tmp_path):
    text = (CASES / "floorplan_chip.def").read_text()
    text = "\n".join(line for line in text.splitlines() if "SCD" not in line) + "\n"
    chip = tmp_path / "chip.def"
    chip.write_text(text)
    corr_text = (CASES / "floorplan_corr.def").read_text()
    corr_text = "\n".join(line for line in corr_text.splitlines() if "SCD" not in line) + "\n"
    corr = tmp_path / "corr.def"
    corr.write_text(corr_text)
    code, output = run(chip, corr)
    assert code == 0, output
    assert "SKIP scan-chains: the chains are not stitched yet" in output


def test_pending_row_opens_its_failure_and_must_go_once_it_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan/pads          pad table still in review\n"
                       "floorplan/macros        no longer failing\n")
    chip = tmp_path / "chip.def"
    chip.write_text(CHIP_FAULTS["output pad on the west side"][0]((CASES / "floorplan_chip.def").read_text()))
    code, output = run(chip, CASES / "floorplan_corr.def", pending)
    assert "OPEN pads:" in output and "(pad table still in review)" in output
    assert "FAIL floorplan/macros: the pending row lists a check that passes" in output
    assert code == 1
    pending.write_text("floorplan/pads          pad table still in review\n")
    code, output = run(chip, CASES / "floorplan_corr.def", pending)
    assert code == 0, output
    assert "6 passed, 0 failed, 1 open" in output


# the same layouts with corr named as in the 24-channel part
def renamed_layouts(folder):
    chip = folder / "chip.def"
    chip.write_text((CASES / "floorplan_chip.def").read_text().replace(" dpsd_corr + FIXED", " dpsd_corr24 + FIXED"))
    corr = folder / "corr.def"
    corr.write_text((CASES / "floorplan_corr.def").read_text().replace("DESIGN dpsd_corr ;", "DESIGN dpsd_corr24 ;"))
    return chip, corr


def test_derivative_partition_name_passes(tmp_path):
    code, output = run(*renamed_layouts(tmp_path), options=["--corr-top", "dpsd_corr24"])
    assert code == 0, output
    assert "7 passed, 0 failed, 0 open" in output


def test_wrong_partition_name_fails(tmp_path):
    code, output = run(*renamed_layouts(tmp_path))
    assert code == 1, output
    assert "the corr partition is missing or not placed" in output


def test_outline_at_target_from_both_levels():
    code, output = run(CASES / "floorplan_chip.def", CASES / "floorplan_corr.def", options=["--outline"])
    assert code == 0, output
    line = next(line for line in output.splitlines() if line.startswith("outline at 53%"))
    assert "654127 um2 of cells" in line and "545957 um2 of SRAMs" in line
    side = ((654127 + 545957) / 0.53) ** 0.5
    assert "core of 1504.80 x 1508.22 um" in line and 1504.80 - 0.48 < side <= 1504.80
    assert "die of 2269 x 2269 um" in line


def test_outline_needs_both_levels():
    result = subprocess.run([sys.executable, str(SCRIPT), "--chip", str(CASES / "floorplan_chip.def"),
                             "--lef", str(CASES / "cells.lef"), "--outline"], capture_output=True, text=True)
    assert result.returncode == 2
    assert "--outline needs the DEFs of both levels" in result.stderr
