#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import release  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
PACKAGE = "dpsd_pkg.sv"
RELEASE_LANES = "localparam int LANES = 3;"
PROOF_UNIT = os.environ.get("GATING_PROOF_UNIT", "tools/gating_unit.sh")
CELL_LIB = os.environ.get("CELL_LIB", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))


class ProofError(Exception):
    pass


# Release 2.0 knows three lanes alone, so its four-lane copy sets LANES in the package, the one line
# that the part's defines change. The revision takes the part's define.
def lane_copy(source, target, lanes, release):
    if not (source / PACKAGE).is_file():
        raise ProofError(f"{source} has no {PACKAGE}")
    shutil.copytree(source, target)
    if lanes == 3:
        return target
    package = target / PACKAGE
    text = package.read_text()
    if release:
        if text.count(RELEASE_LANES) != 1:
            raise ProofError(f"{source / PACKAGE} does not set LANES to 3 in exactly one line")
        text = text.replace(RELEASE_LANES, f"localparam int LANES = {lanes};")
    else:
        text = f"`define DPSD_LANES {lanes}\n" + text
    package.write_text(text)
    return target


def port_width(reference, module, port):
    text = reference.read_text()
    body = re.search(rf"\bmodule\s+\\?{module}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not body:
        raise ProofError(f"{reference} has no module {module}")
    match = re.search(rf"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?{port}\s*;", body.group(1), flags=re.M)
    if not match:
        raise ProofError(f"{reference} has no port {port} in {module}")
    return int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1


def prove(job, golden, candidate, folder, arguments):
    environment = dict(os.environ, GOLDEN_RTL=str(golden), CANDIDATE_RTL=str(candidate), PACKAGE=PACKAGE,
                       LIBS=CELL_LIB, THREADS=str(arguments.threads), PYTHON=sys.executable,
                       BUDGET=str(arguments.budget))
    run = subprocess.run([PROOF_UNIT, job["name"], job["module"], job["parameters"] or "-", "-", str(folder)],
                         cwd=ROOT, env=environment, capture_output=True, text=True)
    try:
        result = json.loads((folder / "result.json").read_text())
    except (OSError, ValueError) as error:
        message = run.stderr.strip().splitlines()[-1:] or [f"{error.__class__.__name__} {error}"]
        return {"passed": False, "exit": run.returncode, "verdict": f"no result: {message[0]}"}
    if result.get("exit") != 0 or result.get("passed") is not True:
        result["passed"] = False
    return result


def check_lanes(job, folder):
    width = 8 * job["lanes"]
    for side in ("golden", "candidate"):
        found = port_width(folder / "in" / f"{side}.v", job["module"], "lane_sample")
        if found != width:
            raise ProofError(f"the {side} of {job['name']} has lane_sample of {found} bits, not {width}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "proofs" / "ingest")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=300)
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    lines = []
    passed = True
    try:
        release_folder = release.release_rtl(out / "release")
        for lanes in arguments.lanes:
            golden = lane_copy(release_folder, out / f"lanes{lanes}" / "golden", lanes, release=True)
            candidate = lane_copy(arguments.rtl.resolve(), out / f"lanes{lanes}" / "candidate", lanes, release=False)
            for reference in (1, 0):
                job = {"name": f"ingest_lanes{lanes}_reference{reference}", "module": "ingest",
                       "parameters": f"REFERENCE={reference}", "lanes": lanes}
                folder = out / job["name"]
                result = prove(job, golden, candidate, folder, arguments)
                if result["passed"]:
                    check_lanes(job, folder)
                passed &= result["passed"]
                timing = f"; check {result['check_seconds']} s, unit {result['unit_seconds']} s" \
                    if "check_seconds" in result else ""
                lines.append(f"{'PASS' if result['passed'] else 'FAIL'} {job['name']}: exit {result['exit']}, "
                             f"{result['verdict']}{timing}")
                print(lines[-1], flush=True)
    except (ProofError, release.ProofError, OSError, subprocess.CalledProcessError) as error:
        lines.append(f"FAIL: {error}")
        print(lines[-1])
        passed = False

    verdict = ("ingest equals release 2.0 with release 3.1's fixes" if passed
               else "ingest is not proved equal to release 2.0 with release 3.1's fixes")
    out.mkdir(parents=True, exist_ok=True)
    header = f"golden: rtl/ of {release.RELEASE} with {release.FIXES.name}"
    (out / "summary.txt").write_text("\n".join([header, f"revision: {arguments.rtl}"]
                                               + lines + [verdict, ""]))
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
