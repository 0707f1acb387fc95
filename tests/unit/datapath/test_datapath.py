import pathlib
import subprocess

import pytest

HERE = pathlib.Path(__file__).parent


@pytest.mark.parametrize("unit", ["accum", "ingest", "sched"])
def test_unit(unit):
    run = subprocess.run(["make", "-s", "-C", str(HERE), unit], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
