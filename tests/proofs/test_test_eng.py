import importlib.util
import pathlib
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RUNNER = HERE / "test_eng" / "prove.py"
FAULT = ROOT / "tests" / "faults" / "test_eng_log_gate_early.patch"

specification = importlib.util.spec_from_file_location("prove_test_eng", RUNNER)
prove = importlib.util.module_from_spec(specification)
specification.loader.exec_module(prove)


def run(tmp_path, *words):
    result = subprocess.run([sys.executable, str(RUNNER), "--work", str(tmp_path / "work"), *words],
                            capture_output=True, text=True, timeout=1800)
    return result, result.stdout + result.stderr


def copy_of_rtl(tmp_path, patch=None):
    tree = tmp_path / "tree"
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    if patch:
        subprocess.run(["patch", "-d", str(tree), "-p1", "--batch", "--quiet", "-i", str(patch)], check=True)
    return tree / "rtl"


@pytest.mark.parametrize("lanes", [3, 4])
def test_equal_to_release(tmp_path, lanes):
    result, log = run(tmp_path, "--lanes", str(lanes))
    assert result.returncode == 0, log[-3000:]
    assert f"PASS test_eng at {lanes} lanes ({6 * lanes} channels): exit 0, equivalent" in log


def test_planted_fault_fails(tmp_path):
    assert FAULT.read_text().startswith("deliberate test bug")
    result, log = run(tmp_path, "--lanes", "3", "--rtl", str(copy_of_rtl(tmp_path, FAULT)))
    assert result.returncode != 0
    assert "FAIL test_eng at 3 lanes (18 channels): exit 1, not equivalent" in log, log[-3000:]


def test_proof_that_outlives_its_time_fails(tmp_path):
    result, log = run(tmp_path, "--lanes", "3", "--timeout", "0.01")
    assert result.returncode != 0
    assert "FAIL test_eng at 3 lanes (18 channels): exit 124, time-out" in log, log[-3000:]


def test_tree_without_the_unit_fails(tmp_path):
    rtl = copy_of_rtl(tmp_path)
    (rtl / "test_eng.sv").unlink()
    result, log = run(tmp_path, "--rtl", str(rtl))
    assert result.returncode != 0
    assert f"FAIL test_eng: {rtl} holds no test_eng.sv" in log


# copies at a lane count
RELEASE_PACKAGE = "package dpsd_pkg;\n    localparam int LANES = 3;\n    localparam int CHANNELS = 6 * LANES;\nendpackage\n"
PART_PACKAGE = ("package dpsd_pkg;\n`ifdef DPSD_LANES\n    localparam int LANES = `DPSD_LANES;\n`else\n"
                "    localparam int LANES = 3;\n`endif\nendpackage\n")


def tree(folder, package):
    folder.mkdir()
    (folder / "dpsd_pkg.sv").write_text(package)
    return folder


def test_release_at_four_lanes(tmp_path):
    copy = prove.with_lanes(tree(tmp_path / "release", RELEASE_PACKAGE), tmp_path / "copy", 4, release=True)
    assert "    localparam int LANES = 4;\n" in (copy / "dpsd_pkg.sv").read_text()


def test_part_at_four_lanes(tmp_path):
    copy = prove.with_lanes(tree(tmp_path / "part", PART_PACKAGE), tmp_path / "copy", 4, release=False)
    assert (copy / "dpsd_pkg.sv").read_text() == "`define DPSD_LANES 4\n" + PART_PACKAGE


def test_three_lanes_leave_the_package(tmp_path):
    copy = prove.with_lanes(tree(tmp_path / "release", RELEASE_PACKAGE), tmp_path / "copy", 3, release=True)
    assert (copy / "dpsd_pkg.sv").read_text() == RELEASE_PACKAGE


@pytest.mark.parametrize("package, release, message", [
    (RELEASE_PACKAGE.replace("LANES = 3", "LANES = 5"), True, "does not set three lanes in one line"),
    (RELEASE_PACKAGE, False, "does not take the lane count from DPSD_LANES"),
])
def test_package_without_its_lane_line_fails(tmp_path, package, release, message):
    with pytest.raises(prove.ProofError, match=message):
        prove.with_lanes(tree(tmp_path / "source", package), tmp_path / "copy", 4, release=release)
