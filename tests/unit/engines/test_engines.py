import pathlib
import subprocess

import pytest

HERE = pathlib.Path(__file__).parent


@pytest.mark.parametrize("unit", ["loop", "test"])
def test_engine(unit):
    run = subprocess.run(["bash", str(HERE / "run.sh"), unit], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr


@pytest.mark.parametrize("task, verdict", [("chip", "PASS"), ("loose", "FAIL")])
def test_late_lower_write_unreachable(task, verdict, tmp_path):
    # the loose task lets the port block more often than the chip can, and must find the state
    run = subprocess.run(["sby", "-f", "-d", str(tmp_path / task), "loop_port_check.sby", task], cwd=HERE,
                         capture_output=True, text=True, timeout=600)
    assert f"DONE ({verdict}" in run.stdout, run.stdout[-3000:] + run.stderr
    if verdict == "FAIL":
        assert "failed assertion" in run.stdout
