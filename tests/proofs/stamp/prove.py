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

HERE = pathlib.Path(__file__).resolve().parent
ROOT = release.ROOT

RELEASE_FILES = ["dpsd_pkg.sv", "sched.sv", "loop_eng.sv", "icg.sv", "delay_line.sv"]
RELEASE_NAMES = ["dpsd_pkg", "sched", "loop_eng", "icg", "delay_line", "mul_pipe"]
CANDIDATE_FILES = ["dpsd_pkg.sv", "sched.sv", "loop_eng.sv", "icg.sv", "delay_line.sv", "accum.sv", "dpsd_corr.sv",
                   "corr_nco.sv", "corr_code.sv", "corr_lane.sv", "corr_sum.sv"]
BOXES = ["corr_nco", "corr_code", "corr_lane", "corr_sum"]
FREE_PRODUCTS = ROOT / "tests" / "unit" / "engines" / "mul_pipe_free.sv"

# Each task's solver, its top and the mode of stamp_check. Property-directed reachability finds the loop
# engine's own invariants; the other tasks close by k-induction on the invariants written in the checks.
TASKS = {
    "schedule": ("depth 2", "smtbmc yices", "stamp_check", 0),
    "engine": ("", "abc pdr", "engine_check", None),
    "live": ("depth 2", "smtbmc yices", "stamp_check", 1),
    "miter": ("depth 2", "smtbmc yices", "stamp_check", 2),
}


def release_sources(folder, lanes):
    release_folder = release.release_rtl(folder / "release")
    sources = release.write_release(release_folder, folder / "sources", RELEASE_FILES, RELEASE_NAMES, lanes)
    for name, text in [("release_mul_pipe.sv", FREE_PRODUCTS.read_text()),
                       ("release_pair.sv", (HERE / "release_pair.sv").read_text()),
                       ("release_engine_check.sv", (HERE / "engine_check.sv").read_text())]:
        path = folder / "sources" / name
        path.write_text(release.renamed(text, RELEASE_NAMES))
        sources.append(path)
    return sources + [release.cell_model(folder / "sources")]


def job(folder, rtl, lanes, task):
    options, engine, top, mode = TASKS[task]
    sources = release_sources(folder, lanes)
    if top == "engine_check":
        sources = [path for path in sources if path.name != "release_pair.sv"]
        sources += [HERE / "port_rules.sv", HERE / "engine_facts.sv", HERE / "clock_steps_port.sv"]
        read = f"read_slang --blackboxed-module clock_steps {{files}} --top {top}"
    else:
        sources = [path for path in sources if path.name != "release_engine_check.sv"]
        for file_name in CANDIDATE_FILES:
            source = pathlib.Path(rtl) / file_name
            if not source.exists():
                raise release.ProofError(f"{source} is missing")
            sources.append(source)
        sources += [FREE_PRODUCTS, HERE / "stamp_check_pkg.sv", HERE / "candidate_pair.sv", HERE / "port_rules.sv",
                    HERE / "engine_facts.sv", HERE / "clock_steps_port.sv", HERE / "stamp_check.sv"]
        boxes = " ".join(f"--blackboxed-module {box}" for box in BOXES + ["clock_steps"])
        read = f"read_slang -D DPSD_LANES={lanes} {boxes} {{files}} --top {top} -G MODE={mode}"
    sources.append(HERE / "clock_steps.v")
    names = [f"s{index}_{path.name}" for index, path in enumerate(sources)]
    text = f"""[options]
mode prove
{options}
multiclock on

[engines]
{engine}

[script]
{read.format(files=' '.join(names[:-1]))}
read_verilog -formal -overwrite {names[-1]}
cutpoint -blackbox
# the frontend leaves the cosine table a ROM, whose words induction would take as free state
memory_map -rom-only
prep -top {top}

[files]
""" + "".join(f"{name} {path}\n" for name, path in zip(names, sources))
    path = folder / f"{task}.sby"
    path.write_text(text)
    return path


def equivalence_attempt(folder, rtl, timeout):
    """the scheduler and loop engine with corr's timing and the accumulators, in the equivalence checker"""
    release_folder = release.release_rtl(folder / "release")
    golden = folder / "golden"
    candidate = folder / "candidate"
    for target, source, pair in [(golden, release_folder, "release_pair.sv"), (candidate, pathlib.Path(rtl),
                                                                               "candidate_pair.sv")]:
        target.mkdir(parents=True, exist_ok=True)
        for path in source.glob("*.sv"):
            shutil.copy(path, target / path.name)
        shutil.copy(HERE / pair, target / pair)
        shutil.copy(HERE / "stamp_check_pkg.sv", target / "stamp_check_pkg.sv")
        unit = (HERE / "loop_unit.sv").read_text()
        (target / "loop_unit.sv").write_text(unit.replace("candidate_pair", pair[:-3]))
    liberty = (pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
               / "sg13g2_stdcell_slow_1p08V_125C.lib")
    environment = dict(os.environ, GOLDEN_RTL=str(golden), CANDIDATE_RTL=str(candidate), PACKAGE="dpsd_pkg.sv",
                       LIBS=str(liberty), THREADS="3", PYTHON=sys.executable, BUDGET=str(timeout))
    subprocess.run(["bash", str(ROOT / "tools" / "gating_unit.sh"), "stamp", "loop_unit", "-", " ".join(BOXES),
                    str(folder / "check")], cwd=ROOT, env=environment, timeout=2 * timeout + 600)
    try:
        result = json.loads((folder / "check" / "result.json").read_text())
    except (OSError, ValueError):
        return "ERROR", "no result"
    return ("PASS" if result.get("passed") else "FAIL"), result.get("verdict", "")


def main():
    parser = argparse.ArgumentParser(description="the carried dump stamp against release 2.0")
    parser.add_argument("--lanes", type=int, choices=[3, 4], default=3)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=None)
    parser.add_argument("--task", choices=list(TASKS) + ["all", "equivalence"], default="all")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out or ROOT / "build" / "proofs" / "stamp" / f"lanes{arguments.lanes}").resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if arguments.task == "equivalence":
        verdict, text = equivalence_attempt(folder, arguments.rtl, arguments.timeout)
        print(f"{verdict} stamp equivalence lanes=3: {text}")
        return 0 if verdict == "PASS" else 1
    tasks = list(TASKS) if arguments.task == "all" else [arguments.task]
    passed = True
    for task in tasks:
        start = time.time()
        try:
            sby = job(folder, arguments.rtl, arguments.lanes, task)
        except release.ProofError as error:
            print(f"FAIL stamp {task} lanes={arguments.lanes}: {error}")
            return 1
        verdict, log = release.run_sby(sby, folder, task, arguments.timeout)
        seconds = time.time() - start
        print(f"{verdict} stamp {task} lanes={arguments.lanes} {seconds:.0f} s")
        if verdict != "PASS":
            print(log)
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
