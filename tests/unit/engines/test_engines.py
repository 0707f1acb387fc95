import os
import pathlib
import re
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).parent
ROOT = HERE.parents[2]
LIBERTY = (pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
           / "sg13g2_stdcell_typ_1p20V_25C.lib")
ROTATION_ENABLE = "assign rotation_enable = job[4] || job[6] || job[7] || job[8] || job[9];"


@pytest.mark.parametrize("unit", ["loop", "test"])
def test_engine(unit):
    run = subprocess.run(["bash", str(HERE / "run.sh"), unit], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr


def mutant(term):
    """loop_eng renamed to loop_eng_mutant, with job[9] in the rotation gate's enable replaced by term"""
    source = (ROOT / "rtl" / "loop_eng.sv").read_text()
    assert source.count("module loop_eng\n") == 1, "the module line of loop_eng has changed"
    assert source.count(ROTATION_ENABLE) == 1, "the rotation gate's enable has changed"
    return (source.replace("module loop_eng\n", "module loop_eng_mutant\n")
            .replace(ROTATION_ENABLE, ROTATION_ENABLE.replace("job[9]", term)))


def formal_job(folder, name, extra=None):
    """the job with the clock gate's cell model, which is written from the kit's Liberty, and any
    generated sources"""
    model = subprocess.run([sys.executable, str(ROOT / "tb" / "cell_models.py"), str(LIBERTY), "sg13g2_slgcp_1"],
                           capture_output=True, text=True, check=True)
    sources = {"sg13g2_slgcp_1.v": model.stdout, **(extra or {})}
    job = (HERE / name).read_text()
    files = job.index("[files]")
    assert "[" not in job[files + 1:], "[files] must be the job's last section"
    for file_name, text in sources.items():
        (folder / file_name).write_text(text)
    return job.rstrip("\n") + "".join(f"\n{file_name} {folder / file_name}" for file_name in sources) + "\n"


def run_job(folder, name, task, extra=None):
    return subprocess.run(["sby", "-f", "-d", str(folder / task), "-T", task], input=formal_job(folder, name, extra),
                          cwd=HERE, capture_output=True, text=True, timeout=900)


@pytest.mark.parametrize("task, verdict", [("chip", "PASS"), ("loose", "FAIL")])
def test_late_lower_write_unreachable(task, verdict, tmp_path):
    # the loose task lets the port block more often than the chip can, and must find the state
    run = run_job(tmp_path, "loop_port_check.sby", task)
    assert f"DONE ({verdict}" in run.stdout, run.stdout[-3000:] + run.stderr
    if verdict == "FAIL":
        assert "failed assertion" in run.stdout


def output_check_line():
    lines = (HERE / "loop_rotation_check.sv").read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if line.strip() == "assert (original == mutant);"]
    assert len(found) == 1
    return found[0]


def rotation_job(folder, task):
    mutants = {"loop_eng_job9.sv": mutant("1'b1"), "loop_eng_job5.sv": mutant("job[5]")}
    return run_job(folder, "loop_rotation_check.sby", task, mutants)


def test_rotation_mutant_proved_equal(tmp_path):
    # sign-off's mutant 0: job[9] held at 1 in the rotation gate's enable
    run = rotation_job(tmp_path, "chip")
    assert "DONE (PASS" in run.stdout, run.stdout[-3000:] + run.stderr
    assert "successful proof by k-induction" in run.stdout


def test_rotation_miter_fails_on_changed_output(tmp_path):
    # job[5] in place of job[9] leaves rotation_error out of step 10, so result_phi differs
    run = rotation_job(tmp_path, "twin")
    assert "DONE (FAIL" in run.stdout, run.stdout[-3000:] + run.stderr
    failed = re.findall(r"failed assertion \S+ at loop_rotation_check\.sv:(\d+)\.", run.stdout)
    assert failed and all(int(line) == output_check_line() for line in failed), run.stdout[-3000:]


def test_rotation_induction_fails_on_changed_output(tmp_path):
    # the lemmas and free products of the proof must not hold for the same job[5] mutant
    run = rotation_job(tmp_path, "induction_twin")
    assert "DONE (UNKNOWN" in run.stdout, run.stdout[-3000:] + run.stderr
    assert "returned FAIL for induction" in run.stdout and "failed assertion" in run.stdout
