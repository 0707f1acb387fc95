import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).parent
ROOT = HERE.parents[1]
ROUNDING = HERE / "rounding" / "prove.py"


def faulty_rtl(patch, folder):
    """a copy of rtl/ with one planted fault, never rtl/ itself"""
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    applied = subprocess.run(["patch", "-d", str(folder), "-p1", "--batch", "--forward", "--quiet"],
                             stdin=open(ROOT / "tests" / "faults" / patch), capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    return folder / "rtl"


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
