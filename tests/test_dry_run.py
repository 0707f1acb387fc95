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
    assert {"signoff", "handoff", "layout-checks", "scan-sim"} <= set(phony_targets())
