import os
import re
import signal
import subprocess
from pathlib import Path

import pytest

ROOT = Path(os.environ.get("DRY_RUN_ROOT", Path(__file__).resolve().parent.parent))


def phony_targets():
    names = []
    for makefile in [ROOT / "Makefile", *sorted(ROOT.glob("*/*.mk"))]:
        for line in makefile.read_text().splitlines():
            match = re.match(r"\.PHONY:(.*)", line)
            if match:
                names += [name for name in match.group(1).split() if name not in ("FORCE", "clean")]
    return sorted(set(names))


# a dry run prints the commands of every step and must start none, not even sign-off or a check
@pytest.mark.parametrize("target", phony_targets())
def test_dry_run_starts_nothing(target, tmp_path):
    build = tmp_path / "build"
    process = subprocess.Popen(["make", "-n", target, f"BUILD={build}"], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.PIPE, text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=60)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        pytest.fail(f"make -n {target} was still running after 60 s")
    assert process.returncode == 0, stderr
    assert not build.exists(), f"make -n {target} wrote into {build}"
    assert stdout.strip(), f"make -n {target} printed no command"


def test_targets_found():
    assert {"signoff", "signoff-24", "handoff", "layout-checks", "scan-sim"} <= set(phony_targets())


def dry_run(arguments, build):
    return subprocess.run(["make", "-n", *arguments, f"BUILD={build}"], cwd=ROOT, capture_output=True, text=True,
                          timeout=60)


# the derivative's steps use its own folder, top names, views and limits, and none of the 18-channel part's
def test_derivative_names(tmp_path):
    build = tmp_path / "build"
    result = dry_run(["signoff-24"], build)
    assert result.returncode == 0, result.stderr
    for name in ("signoff/chip24.toml", "signoff/corr24.toml", "dpsd_corr24_typ.lib", "--corr-top dpsd_corr24",
                 "CHIP_TOP=dpsd_chip24", f"{build}/24/chip/final.def"):
        assert name in result.stdout, name
    checks = dry_run(["PART=24", "check-ir-drop", "check-topmetal2", "scan-sim", "bist-sim", "check-block-arcs"], build)
    assert checks.returncode == 0, checks.stderr
    for name in ("chip24.limits.toml", "corr24.limits.toml", "--top dpsd_chip24", "--top dpsd_chip24 --partition dpsd_corr24",
                 "DPSD_CHIP=dpsd_chip24", "--cell dpsd_corr24"):
        assert name in checks.stdout, name
    for output in (result.stdout, checks.stdout):
        assert f"{build}/chip/" not in output and f"{build}/corr/" not in output
        assert "signoff/chip.toml" not in output and "dpsd_corr_" not in output and "chip.limits" not in output
    assert not build.exists()


def test_derivative_synthesis_defines(tmp_path):
    build = tmp_path / "build"
    result = dry_run(["PART=24", f"{build}/24/corr/synth.v"], build)
    assert result.returncode == 0, result.stderr
    assert "TOP=dpsd_corr24" in result.stdout
    assert "DEFINES='DPSD_LANES=4 DPSD_PART24=1'" in result.stdout
    result = dry_run([f"{build}/corr/synth.v"], build)
    assert "TOP=dpsd_corr " in result.stdout and "DEFINES='' " in result.stdout


def test_unknown_part_stops(tmp_path):
    result = dry_run(["PART=25", "signoff"], tmp_path / "build")
    assert result.returncode != 0
    assert "not 25" in result.stderr


# corr's equivalence check takes the part's top and defines, and the 18-channel part's stays as it was
def test_equivalence_follows_the_part(tmp_path):
    build = tmp_path / "build"
    part = dry_run(["PART=24", "ci-flow"], build)
    assert part.returncode == 0, part.stderr
    assert "--top dpsd_corr24 -D DPSD_LANES=4 -D DPSD_PART24=1 --lib" in part.stdout
    assert "s/@TOP@/dpsd_corr24/" in part.stdout
    base = dry_run(["ci-flow"], build)
    assert base.returncode == 0, base.stderr
    assert "--top dpsd_corr  --lib" in base.stdout and "s/@TOP@/dpsd_corr/" in base.stdout
    assert not build.exists()


# the gating proof compares with release 1.1, which has three lanes alone
def test_gating_proof_refuses_the_derivative(tmp_path):
    for target in ("prove-gating", "prove-gating-core"):
        result = dry_run(["PART=24", target], tmp_path / "build")
        assert result.returncode != 0
        assert "run without PART" in result.stderr
