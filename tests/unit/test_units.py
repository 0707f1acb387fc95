import pathlib
import subprocess

import pytest

HERE = pathlib.Path(__file__).parent


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_correlator(lanes):
    output = run(["make", "-s", "-C", str(HERE / "corr"), "test", f"LANES={lanes}"])
    assert "PASS" in output


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_correlator_every_cycle(lanes):
    output = run(["make", "-s", "-C", str(HERE / "corr"), "cycles", f"LANES={lanes}"])
    assert "PASS corr cycles" in output


@pytest.mark.parametrize("unit", ["clk_rst", "pps_tag", "host_rx", "host_tx", "sums_read", "bist_ctrl"])
def test_host_unit(unit):
    output = run(["sh", str(HERE / "host" / "run.sh"), unit])
    assert f"PASS {unit}" in output and "FAIL" not in output


def test_test_engine_against_model():
    output = run(["bash", str(HERE / "test_eng" / "run.sh")])
    assert "0 errors" in output and "PASS" in output
