import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RELEASE_2_0 = "98984b2"


def preprocessed(tree, defines=()):
    files = ["rtl/dpsd_pkg.sv"] + sorted(str(path.relative_to(tree)) for path in (tree / "rtl").glob("*.sv")
                                         if path.name != "dpsd_pkg.sv")
    result = subprocess.run(["verilator", "-E", "-P", *[f"-D{define}" for define in defines], *files],
                            cwd=tree, capture_output=True, text=True, check=True)
    return [line.strip() for line in result.stdout.splitlines() if line.strip()]


@pytest.fixture(scope="module")
def released(tmp_path_factory):
    tree = tmp_path_factory.mktemp("release_2_0")
    archive = subprocess.run(["git", "archive", RELEASE_2_0, "rtl"], cwd=ROOT, capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    return tree


# At the default defines the 18-channel part's RTL reads token for token as released in 2.0.
def test_default_defines_give_release_2_0(released):
    assert preprocessed(ROOT) == preprocessed(released)


# four lanes change the lane count and the two module names, and nothing else
def test_four_lanes_change_only_lanes_and_names(released):
    derivative = preprocessed(ROOT, ["DPSD_LANES=4", "DPSD_PART24=1"])
    original = preprocessed(released)
    changed = [(old, new) for old, new in zip(original, derivative) if old != new]
    assert len(derivative) == len(original)
    assert sorted(changed) == sorted([
        ("localparam int LANES = 3;", "localparam int LANES = 4;"),
        ("module dpsd_chip (", "module dpsd_chip24 ("),
        ("module dpsd_corr", "module dpsd_corr24"),
        ("dpsd_corr u_corr (", "dpsd_corr24 u_corr ("),
    ])


# the comparison sees a one-token change
def test_comparison_fails_on_a_changed_copy(released, tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    path = tmp_path / "rtl" / "ingest.sv"
    path.write_text(path.read_text().replace("block_valid[h][s] <= 1'b0;", "block_valid[h][s] <= 1'b1;", 1))
    assert preprocessed(tmp_path) != preprocessed(released)
