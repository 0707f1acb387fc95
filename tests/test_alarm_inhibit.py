import json
import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
FAULT = ROOT / "tests" / "faults" / "no_alarm_inhibit.patch"

# what the revision's bench reports when spare_e never reaches the pin
INHIBIT_FAILURES = [
    "alarm pin rose while spare_e holds it low",
    "cn0_spoof: alarm 1 with spare_e high",
    "at the third clk_div4 edge after spare_e changed to 1",
    "spare_e: 0 of 40 edges moved the alarm pin",
    "BIST: alarm pin high with spare_e high",
]


def release_tree(root):
    """The bench beside the RTL with the inhibit taken out, as release 1.0 had it."""
    root.mkdir()
    shutil.copytree(ROOT / "rtl", root / "rtl")
    subprocess.run(["patch", "-d", str(root), "-p1", "--batch", "--quiet", "-i", str(FAULT)], check=True)
    for name in ("tb", "designs", "tests"):
        (root / name).symlink_to(ROOT / name)
    return root


def test_rtl_without_the_inhibit_fails_its_checks(tmp_path):
    root = release_tree(tmp_path / "tree")
    build = tmp_path / "bench"
    environment = dict(os.environ, BENCH_OUT=str(build))
    environment.pop("RTL_FILES", None)
    result = subprocess.run(["bash", str(root / "tb" / "run_bench.sh"), "cn0"], cwd=root, env=environment,
                            capture_output=True, text=True, timeout=1500)
    assert result.returncode != 0, result.stdout[-2000:]
    assert any(line.startswith("test=cn0") and " FAIL " in line for line in result.stdout.splitlines()), result.stdout

    # The first failed assertion stops the run, so it is repeated past it to see every check fail.
    period = json.loads((ROOT / "designs" / "chip.json").read_text())["clocks"][0]["period_ns"]
    result = subprocess.run([str(build / "obj" / "Vdpsd_tb"), "+test=cn0", f"+period_ns={period}",
                             "+verilator+error+limit+100000"], cwd=root, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    assert "Assertion failed" in log
    for message in INHIBIT_FAILURES:
        assert message in log, message
    assert "BENCH FAIL" in log
    assert "BENCH PASS" not in log
