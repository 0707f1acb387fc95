#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import release  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
MODULE = "test_eng"
PACKAGE = "dpsd_pkg.sv"
RELEASE_LANES = "    localparam int LANES = 3;\n"
PART_DEFINE = "DPSD_LANES"


class ProofError(Exception):
    pass


def with_lanes(source, folder, lanes, release):
    """A copy of an RTL tree at a lane count. The release's package fixes three lanes, and the later
    package takes the part's define."""
    shutil.copytree(source, folder)
    if lanes == 3:
        return folder
    package = folder / PACKAGE
    text = package.read_text()
    if release:
        if text.count(RELEASE_LANES) != 1:
            raise ProofError(f"{source / PACKAGE} does not set three lanes in one line")
        text = text.replace(RELEASE_LANES, RELEASE_LANES.replace("3", str(lanes)))
    else:
        if f"`{PART_DEFINE}" not in text:
            raise ProofError(f"{source / PACKAGE} does not take the lane count from {PART_DEFINE}")
        text = f"`define {PART_DEFINE} {lanes}\n" + text
    package.write_text(text)
    return folder


def cell_library():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise ProofError("FLOW_HOME is not set, so the cell library cannot be found")
    library = pathlib.Path(flow) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    if not library.is_file():
        raise ProofError(f"{library} is missing")
    return library


def pin(threads):
    """The checker runs more threads than it is given, so the proof is held to as many processors."""
    allowed = sorted(os.sched_getaffinity(0))
    if threads < 1 or threads > len(allowed):
        raise ProofError(f"{threads} threads asked for, {len(allowed)} processors allowed")
    os.sched_setaffinity(0, allowed[-threads:])


def prove(golden, candidate, folder, lanes, arguments):
    name = f"{MODULE}_{6 * lanes}"
    environment = dict(os.environ, GOLDEN_RTL=str(golden), CANDIDATE_RTL=str(candidate), PACKAGE=PACKAGE,
                       LIBS=str(cell_library()), THREADS=str(arguments.threads), PYTHON=sys.executable,
                       BUDGET=str(arguments.budget))
    if arguments.timeout:
        environment["TIMEOUT"] = str(arguments.timeout)
    start = time.time()
    run = subprocess.run([str(ROOT / "tools" / "gating_unit.sh"), name, MODULE, "-", "-", str(folder)],
                         cwd=ROOT, env=environment, capture_output=True, text=True)
    seconds = time.time() - start
    try:
        result = json.loads((folder / "result.json").read_text())
        passed = run.returncode == 0 and result["exit"] == 0 and result["passed"] is True
        verdict = f"exit {result['exit']}, {result['verdict']}"
    except (OSError, ValueError, KeyError, TypeError) as error:
        passed = False
        verdict = f"no result ({error.__class__.__name__} {error}): {(run.stderr or run.stdout).strip()[-400:]}"
    print(f"{'PASS' if passed else 'FAIL'} {MODULE} at {lanes} lanes ({6 * lanes} channels): {verdict}; "
          f"{seconds:.0f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=f"proves {MODULE} equal to release 2.0's with release 3.1's fixes "
                                                 "in every cycle from reset")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--lanes", type=int, choices=(3, 4), action="append")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "proofs" / MODULE)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--timeout", type=float)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    try:
        if not (arguments.rtl / f"{MODULE}.sv").is_file():
            raise ProofError(f"{arguments.rtl} holds no {MODULE}.sv")
        pin(arguments.threads)
        shutil.rmtree(work, ignore_errors=True)
        release_folder = release.release_rtl(work / "release")
        passed = True
        for lanes in arguments.lanes or [3, 4]:
            golden = with_lanes(release_folder, work / f"golden_{lanes}", lanes, release=True)
            candidate = with_lanes(arguments.rtl.resolve(), work / f"candidate_{lanes}", lanes, release=False)
            passed = prove(golden, candidate, work / f"proof_{lanes}", lanes, arguments) and passed
    except (ProofError, release.ProofError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL {MODULE}: {error}", flush=True)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
