import os
import pathlib
import subprocess

import pytest

from hand_mutants import mutated_rtl

HERE = pathlib.Path(__file__).parent


def run(command, **settings):
    return subprocess.run(command, capture_output=True, text=True, timeout=900, **settings)


@pytest.mark.parametrize("mutant", ["corr_1", "corr_5", "corr_96", "corr_107", "corr_108"])
def test_corr_mutant_changes_an_output(mutant, tmp_path):
    rtl = mutated_rtl(mutant, tmp_path)
    result = run(["make", "-s", "-C", str(HERE / "corr"), "cycles", f"RTL={rtl}", f"UNIT_BUILD={tmp_path}"])
    assert result.returncode != 0, result.stdout[-2000:]
    assert "FAIL corr cycles" in result.stdout + result.stderr


def test_loop_engine_mutant_31_with_a_busier_port(tmp_path):
    rtl = mutated_rtl("chip_31", tmp_path)
    environment = dict(os.environ, UNIT_RTL=str(rtl), UNIT_BUILD=str(tmp_path))
    result = run(["bash", str(HERE / "engines" / "run.sh"), "loop"], env=environment)
    assert result.returncode != 0, result.stdout
    assert "FAIL loop_late" in result.stdout


def test_sums_capture_in_the_cycle_of_read_sums(tmp_path):
    rtl = mutated_rtl("sums_early", tmp_path)
    environment = dict(os.environ, UNIT_RTL=str(rtl), UNIT_BUILD=str(tmp_path))
    result = run(["sh", str(HERE / "host" / "run.sh"), "sums_read"], env=environment)
    assert result.returncode != 0, result.stdout
    assert "dump in the cycle of the READ_SUMS captured" in (tmp_path / "unit_host" / "sums_read" / "run.log").read_text()


def test_block_valid_mutant_22_without_a_write(tmp_path):
    rtl = mutated_rtl("chip_22", tmp_path)
    result = run(["make", "-s", "-C", str(HERE / "datapath"), "ingest", f"RTL_DIR={rtl}", f"UNIT_BUILD={tmp_path}"])
    assert result.returncode != 0, result.stdout
    assert "FAIL lhcp lane valid without a write: half 0 entry 7" in result.stdout
