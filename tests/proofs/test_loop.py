import pathlib
import re
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).parent
ROOT = HERE.parents[1]
STAMP = HERE / "stamp" / "prove.py"
ROUNDING = HERE / "rounding" / "prove.py"
STAMP_TASKS = ["schedule", "engine", "live", "miter"]


def faulty_rtl(patch, folder):
    """a copy of rtl/ with one planted fault, never rtl/ itself"""
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    applied = subprocess.run(["patch", "-d", str(folder), "-p1", "--batch", "--forward", "--quiet"],
                             stdin=open(ROOT / "tests" / "faults" / patch), capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    return folder / "rtl"


def start(script, *arguments):
    return subprocess.Popen([sys.executable, str(script), *arguments], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)


def finish(run):
    output, _ = run.communicate(timeout=3600)
    return run.returncode, output


# The two lane counts take one solver thread each and go side by side.
@pytest.fixture(scope="module")
def stamp_runs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("stamp")
    runs = {lanes: start(STAMP, "--lanes", str(lanes), "--out", str(folder / f"lanes{lanes}")) for lanes in (3, 4)}
    return {lanes: finish(run) for lanes, run in runs.items()}


@pytest.mark.parametrize("lanes", [3, 4])
def test_carried_stamp_equals_release(stamp_runs, lanes):
    status, output = stamp_runs[lanes]
    assert status == 0, output[-4000:]
    for task in STAMP_TASKS:
        assert re.search(rf"^PASS stamp {task} lanes={lanes} ", output, flags=re.M), output[-4000:]


def test_stamp_taken_late_fails_the_miter(tmp_path):
    rtl = faulty_rtl("stamp_taken_late.patch", tmp_path / "fault")
    status, output = finish(start(STAMP, "--lanes", "3", "--task", "miter", "--rtl", str(rtl),
                                  "--out", str(tmp_path / "late")))
    assert status != 0, output[-4000:]
    assert re.search(r"^(FAIL|UNKNOWN) stamp miter lanes=3 ", output, flags=re.M), output[-4000:]
    # the stamp invariant or the STATUS output itself is what fails
    failed = re.findall(r"failed assertion \S+ at \S*stamp_check\.sv:(\d+)", output)
    lines = (HERE / "stamp" / "stamp_check.sv").read_text().splitlines()
    checks = {number for number, line in enumerate(lines, 1)
              if line.strip() in ("assert (candidate_stamp[i] == release_stamp[i]);",
                                  "assert (release_out == candidate_out);")}
    assert failed and set(map(int, failed)) <= checks, output[-4000:]


def test_rounding_equals_release(tmp_path):
    run = subprocess.run([sys.executable, str(ROUNDING), "--out", str(tmp_path / "proof")], cwd=ROOT,
                         capture_output=True, text=True, timeout=900)
    assert run.returncode == 0, run.stdout + run.stderr
    assert run.stdout.startswith("PASS rounding"), run.stdout


def test_rounding_with_an_open_clamp_fails(tmp_path):
    rtl = faulty_rtl("rounding_clamp_open.patch", tmp_path / "fault")
    run = subprocess.run([sys.executable, str(ROUNDING), "--rtl", str(rtl), "--out", str(tmp_path / "proof")],
                         cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert run.returncode != 0, run.stdout + run.stderr
    assert run.stdout.startswith("FAIL rounding") and "exit 1" in run.stdout, run.stdout + run.stderr


def test_rounding_without_its_function_fails(tmp_path):
    # a proof that cannot find what it compares fails, and passes nothing
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    accum = rtl / "accum.sv"
    accum.write_text(accum.read_text().replace("round_prompt", "round_pair"))
    run = subprocess.run([sys.executable, str(ROUNDING), "--rtl", str(rtl), "--out", str(tmp_path / "proof")],
                         cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert run.returncode != 0
    assert "holds 0 functions round_prompt" in run.stdout, run.stdout
