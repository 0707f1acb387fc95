#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
import release  # noqa: E402

ROOT = HERE.parents[2]
PACKAGE = "dpsd_pkg.sv"
HARNESS = "fifo_proof"
PROOF_UNIT = os.environ.get("GATING_PROOF_UNIT", "tools/gating_unit.sh")
CELL_LIB = os.environ.get("CELL_LIB", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))


class ProofError(Exception):
    pass


# the unit's sources with the harness that sets the fifo's writer beside them
def with_harness(source, target, harness):
    for path in (source / PACKAGE, source / "byte_fifo_async.sv", harness):
        if not path.is_file():
            raise ProofError(f"{path} is missing")
    shutil.copytree(source, target)
    shutil.copy(harness, target / f"{HARNESS}.sv")
    return target


def prove(job, golden, candidate, folder, arguments):
    environment = dict(os.environ, GOLDEN_RTL=str(golden), CANDIDATE_RTL=str(candidate), PACKAGE=PACKAGE,
                       LIBS=CELL_LIB, THREADS=str(arguments.threads), PYTHON=sys.executable,
                       BUDGET=str(arguments.budget))
    run = subprocess.run([PROOF_UNIT, job["name"], job["module"], "-", "-", str(folder)],
                         cwd=ROOT, env=environment, capture_output=True, text=True)
    try:
        result = json.loads((folder / "result.json").read_text())
    except (OSError, ValueError) as error:
        message = run.stderr.strip().splitlines()[-1:] or [f"{error.__class__.__name__} {error}"]
        return {"passed": False, "exit": run.returncode, "verdict": f"no result: {message[0]}"}
    if result.get("exit") != 0 or result.get("passed") is not True:
        result["passed"] = False
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--harness", type=pathlib.Path, default=HERE)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "proofs" / "fifo")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=300)
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    lines = []
    passed = True
    try:
        release_folder = release.release_rtl(out / "release")
        candidate = arguments.rtl.resolve()
        jobs = [
            ("byte_fifo_async", HARNESS, with_harness(release_folder, out / "fifo" / "golden", HERE / "release.sv"),
             with_harness(candidate, out / "fifo" / "candidate", arguments.harness.resolve() / "revision.sv")),
            ("host_rx", "host_rx", release_folder, candidate),
        ]
        for name, module, golden, revision in jobs:
            result = prove({"name": name, "module": module}, golden, revision, out / name, arguments)
            passed &= result["passed"]
            timing = f"; check {result['check_seconds']} s, unit {result['unit_seconds']} s" \
                if "check_seconds" in result else ""
            lines.append(f"{'PASS' if result['passed'] else 'FAIL'} {name}: exit {result['exit']}, "
                         f"{result['verdict']}{timing}")
            print(lines[-1], flush=True)
    except (ProofError, release.ProofError, OSError, subprocess.CalledProcessError) as error:
        lines.append(f"FAIL: {error}")
        print(lines[-1])
        passed = False

    verdict = ("the receive fifo and host_rx equal release 2.0 with release 3.1's fixes" if passed
               else "the receive fifo is not proved equal to release 2.0 with release 3.1's fixes")
    out.mkdir(parents=True, exist_ok=True)
    header = f"golden: rtl/ of {release.RELEASE} with {release.FIXES.name}"
    (out / "summary.txt").write_text("\n".join([header, f"revision: {arguments.rtl}"]
                                               + lines + [verdict, ""]))
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
