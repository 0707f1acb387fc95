import pathlib
import subprocess

import pytest

HERE = pathlib.Path(__file__).parent


@pytest.mark.parametrize("unit", ["loop", "test"])
def test_engine(unit):
    run = subprocess.run(["bash", str(HERE / "run.sh"), unit], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
