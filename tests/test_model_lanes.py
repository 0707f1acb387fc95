import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def model_tests(lanes):
    environment = dict(os.environ, DPSD_LANES=str(lanes))
    return subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/test_model.py"],
                          cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)


# the model reads the lane count once, at import, so each part's tests run in a process of their own
def test_model_and_cases_at_four_lanes():
    result = model_tests(4)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-2000:]
    assert " passed" in result.stdout.splitlines()[-1]


def test_model_reads_the_lane_count():
    probe = ("import sys; sys.path.insert(0, 'model'); import dpsd_model, gen_cases; "
             "print(dpsd_model.CHANNELS, dpsd_model.BLOCK, gen_cases.CASES.name)")
    seen = {}
    for lanes in ("", "4", "5"):
        environment = dict(os.environ, DPSD_LANES=lanes)
        result = subprocess.run([sys.executable, "-c", probe], cwd=ROOT, env=environment, capture_output=True,
                                text=True, timeout=60, check=True)
        seen[lanes] = result.stdout.split()
    assert seen == {"": ["18", "21", "cases"], "4": ["24", "28", "cases24"], "5": ["30", "35", "cases30"]}
