#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import release  # noqa: E402

ROOT = release.ROOT
PROOF_UNIT = ROOT / "tools" / "logic_unit.sh"

UNIT = """module prompt_rounding
    import dpsd_pkg::*;
(
    input  logic [ACC_W-1:0]    sum,
    output logic [PROMPT_W-1:0] rounded
);

{body}
    assign rounded = round_prompt(sum);

endmodule
"""


def function(text, where):
    found = re.findall(r"\n(    function automatic [^\n]*\bround_prompt\(.*?\n    endfunction\n)", text, flags=re.S)
    if len(found) != 1:
        raise release.ProofError(f"{where} holds {len(found)} functions round_prompt, not one")
    return found[0]


def localparams(text, names, where):
    lines = []
    for name in names:
        found = re.findall(rf"\n(    localparam [^\n]*\b{name} = [^\n]*;\n)", text)
        if len(found) != 1:
            raise release.ProofError(f"{where} sets {name} {len(found)} times, not once")
        lines.append(found[0])
    return "".join(lines)


def write_units(folder, rtl):
    """release 2.0's rounding in the loop engine, and the accumulator's rounding of the candidate"""
    release_rtl = release.release_rtl(folder / "release")
    golden = folder / "golden"
    candidate = folder / "candidate"
    for path in (golden, candidate):
        path.mkdir(parents=True, exist_ok=True)
    shutil.copy(release_rtl / "dpsd_pkg.sv", golden / "dpsd_pkg.sv")
    shutil.copy(pathlib.Path(rtl) / "dpsd_pkg.sv", candidate / "dpsd_pkg.sv")
    engine = (release_rtl / "loop_eng.sv").read_text()
    (golden / "prompt_rounding.sv").write_text(UNIT.format(body=function(engine, "release 2.0's loop_eng.sv")))
    accum_path = pathlib.Path(rtl) / "accum.sv"
    accum = accum_path.read_text()
    body = localparams(accum, ["PROMPT_MAX", "PROMPT_MIN"], accum_path) + "\n" + function(accum, accum_path)
    (candidate / "prompt_rounding.sv").write_text(UNIT.format(body=body))
    return golden, candidate


def main():
    parser = argparse.ArgumentParser(description="the accumulator's rounding of the prompt pair against release 2.0's "
                                                 "loop engine")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out or ROOT / "build" / "proofs" / "rounding").resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    start = time.time()
    try:
        golden, candidate = write_units(folder, arguments.rtl)
    except release.ProofError as error:
        print(f"FAIL rounding: {error}")
        return 1
    environment = dict(os.environ, PACKAGE="dpsd_pkg.sv", THREADS="3", BUDGET=str(arguments.timeout),
                       CELL_LIB=str(pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
                                    / "sg13g2_stdcell_slow_1p08V_125C.lib"))
    try:
        run = subprocess.run(["bash", str(PROOF_UNIT), "prompt_rounding", str(golden), str(candidate),
                              str(folder / "check")], cwd=ROOT, env=environment, capture_output=True, text=True,
                             timeout=arguments.timeout + 120)
    except subprocess.TimeoutExpired:
        print(f"FAIL rounding: no verdict after {arguments.timeout + 120} s")
        return 1
    verdict = "PASS" if run.returncode == 0 else "FAIL"
    print(f"{verdict} rounding {time.time() - start:.0f} s: {(run.stdout + run.stderr).strip()}")
    return 0 if run.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
