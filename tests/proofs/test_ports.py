import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "proofs"
FAULTS = ROOT / "tests" / "faults"
INGEST_FAULT = FAULTS / "ingest_data_gate_on_port_reset.patch"
FIFO_FAULT = FAULTS / "fifo_word_gate_on_write_request.patch"
INGEST_JOBS = ["ingest_lanes3_reference1", "ingest_lanes3_reference0", "ingest_lanes4_reference1",
               "ingest_lanes4_reference0"]
FIFO_JOBS = ["byte_fifo_async", "host_rx"]


def run(proof, out, *words, environment=None):
    result = subprocess.run([sys.executable, str(PROOFS / proof / "run.py"), "--out", str(out), *words],
                            cwd=ROOT, capture_output=True, text=True, timeout=1200,
                            env=dict(os.environ, **(environment or {})))
    return result, result.stdout + result.stderr


def patched_copy(root, patch):
    """rtl/ and the fifo harness copied to root, with the fault applied"""
    shutil.copytree(ROOT / "rtl", root / "rtl")
    shutil.copytree(PROOFS / "fifo", root / "tests" / "proofs" / "fifo", ignore=shutil.ignore_patterns("__pycache__"))
    assert patch.read_text().startswith("deliberate test bug")
    subprocess.run(["patch", "-d", str(root), "-p1", "--batch", "--quiet", "-i", str(patch)], check=True)
    return root


def test_ingest_equals_release_at_both_lane_counts(tmp_path):
    result, log = run("ingest", tmp_path / "proof")
    assert result.returncode == 0, log[-3000:]
    for job in INGEST_JOBS:
        assert f"PASS {job}: exit 0, equivalent" in log, log[-3000:]
    assert log.rstrip().endswith("ingest equals release 2.0 with release 3.1's fixes")


def test_ingest_data_gate_opened_by_port_reset_fails(tmp_path):
    copy = patched_copy(tmp_path / "copy", INGEST_FAULT)
    result, log = run("ingest", tmp_path / "proof", "--rtl", str(copy / "rtl"))
    assert result.returncode != 0
    for job in INGEST_JOBS:
        assert f"FAIL {job}: exit 1, not equivalent at lane_sample[" in log, log[-3000:]
    assert "among them the registers block_data[" in log
    assert "ingest is not proved equal to release 2.0 with release 3.1's fixes" in log


def test_fifo_equals_release(tmp_path):
    result, log = run("fifo", tmp_path / "proof")
    assert result.returncode == 0, log[-3000:]
    assert "PASS byte_fifo_async: exit 0, equivalent register by register, 336 registers paired" in log, log[-3000:]
    assert "PASS host_rx: exit 0, equivalent register by register, 614 registers paired" in log, log[-3000:]


def test_fifo_word_gate_on_write_request_fails(tmp_path):
    copy = patched_copy(tmp_path / "copy", FIFO_FAULT)
    result, log = run("fifo", tmp_path / "proof", "--rtl", str(copy / "rtl"),
                      "--harness", str(copy / "tests" / "proofs" / "fifo"))
    assert result.returncode != 0
    for job in FIFO_JOBS:
        assert f"FAIL {job}: exit 1, not equivalent at" in log, log[-3000:]
    assert log.count("among them the registers u_fifo.words[") == 2


def test_fixes_that_do_not_apply_exactly_fail(tmp_path, monkeypatch):
    sys.path.insert(0, str(PROOFS))
    import release
    monkeypatch.setattr(release, "FIXES", INGEST_FAULT)
    with pytest.raises(release.ProofError, match=f"{INGEST_FAULT.name} does not apply exactly to rtl/ of 78bf6f8"):
        release.release_rtl(tmp_path / "release")


def test_proof_out_of_time_fails(tmp_path):
    result, log = run("ingest", tmp_path / "proof", "--lanes", "3", environment={"TIMEOUT": "0.01"})
    assert result.returncode != 0
    for job in INGEST_JOBS[:2]:
        assert f"FAIL {job}: exit 124, time-out" in log, log[-3000:]


def test_unit_missing_from_the_sources_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    (rtl / "ingest.sv").unlink()
    result, log = run("ingest", tmp_path / "proof", "--rtl", str(rtl), "--lanes", "3")
    assert result.returncode != 0
    assert "FAIL ingest_lanes3_reference1: exit 1, no result" in log, log[-3000:]
    assert "ingest is not proved equal to release 2.0 with release 3.1's fixes" in log
