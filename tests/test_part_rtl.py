import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def preprocessed(tree, defines=()):
    files = ["rtl/dpsd_pkg.sv"] + sorted(str(path.relative_to(tree)) for path in (tree / "rtl").glob("*.sv")
                                         if path.name != "dpsd_pkg.sv")
    result = subprocess.run(["verilator", "-E", "-P", *[f"-D{define}" for define in defines], *files],
                            cwd=tree, capture_output=True, text=True, check=True)
    return [line.strip() for line in result.stdout.splitlines() if line.strip()]


@pytest.fixture(scope="module")
def part18():
    return preprocessed(ROOT)


# four lanes change the lane count and the two module names, and nothing else
def test_four_lanes_change_only_lanes_and_names(part18):
    derivative = preprocessed(ROOT, ["DPSD_LANES=4", "DPSD_PART24=1"])
    changed = [(old, new) for old, new in zip(part18, derivative) if old != new]
    assert len(derivative) == len(part18)
    assert sorted(changed) == sorted([
        ("localparam int LANES = 3;", "localparam int LANES = 4;"),
        ("module dpsd_chip (", "module dpsd_chip24 ("),
        ("module dpsd_corr", "module dpsd_corr24"),
        ("dpsd_corr u_corr (", "dpsd_corr24 u_corr ("),
    ])


# the comparison sees a one-token change
def test_comparison_fails_on_a_changed_copy(part18, tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    path = tmp_path / "rtl" / "sched.sv"
    text = path.read_text()
    assert "<= '0;" in text
    path.write_text(text.replace("<= '0;", "<= '1;", 1))
    assert preprocessed(tmp_path) != part18
