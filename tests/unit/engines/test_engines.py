import os
import pathlib
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).parent
ROOT = HERE.parents[2]
LIBERTY = (pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
           / "sg13g2_stdcell_typ_1p20V_25C.lib")


@pytest.mark.parametrize("unit", ["loop", "test"])
def test_engine(unit):
    run = subprocess.run(["bash", str(HERE / "run.sh"), unit], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr


def formal_job(folder):
    """the job with the clock gate's cell model, which is written from the kit's Liberty"""
    model = subprocess.run([sys.executable, str(ROOT / "tb" / "cell_models.py"), str(LIBERTY), "sg13g2_slgcp_1"],
                           capture_output=True, text=True, check=True)
    cell = folder / "sg13g2_slgcp_1.v"
    cell.write_text(model.stdout)
    job = (HERE / "loop_port_check.sby").read_text()
    files = job.index("[files]")
    assert "[" not in job[files + 1:], "[files] must be the job's last section"
    return job.rstrip("\n") + f"\nsg13g2_slgcp_1.v {cell}\n"


@pytest.mark.parametrize("task, verdict", [("chip", "PASS"), ("loose", "FAIL")])
def test_late_lower_write_unreachable(task, verdict, tmp_path):
    # the loose task lets the port block more often than the chip can, and must find the state
    run = subprocess.run(["sby", "-f", "-d", str(tmp_path / task), "-T", task], input=formal_job(tmp_path), cwd=HERE,
                         capture_output=True, text=True, timeout=600)
    assert f"DONE ({verdict}" in run.stdout, run.stdout[-3000:] + run.stderr
    if verdict == "FAIL":
        assert "failed assertion" in run.stdout
