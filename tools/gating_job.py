#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time

# both designs from their reset, with free registers, where eqcheck also takes an x of the golden as don't care
FROM_RESET = {"mode": "reset", "registers": "free", "golden_x": "dont_care", "reset_cycles": "2"}
EXITS = {
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "eqcheck could not run",
    124: "time-out",
    137: "time-out, killed",
}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(arguments):
    keys = {}
    for number, line in enumerate(open(arguments.template), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        key, separator, value = line.partition(":")
        if not separator or not value.strip():
            sys.exit(f"{arguments.template} line {number}: not a key and value: {line.strip()}")
        keys[key.strip()] = value.strip()
    facts = json.load(open(arguments.facts))
    if arguments.from_reset:
        if not facts["resets"]:
            sys.exit(f"{facts['golden_top']} has no reset input to start from")
        keys.update(FROM_RESET)
        keys["reset"] = "{" + ", ".join(f"{name}: {value}" for name, value in facts["resets"].items()) + "}"

    libraries = [f"in/{name}" for name in arguments.library]
    print("input_paths:")
    print(f"  - {quoted(facts['golden_files'] + [name + '.boxes' for name in facts['golden_files'][:1]])}")
    print(f"  - {quoted(facts['candidate_files'] + [arguments.boxes])}")
    print(f"verilog_design1_top: '{facts['golden_top']}'")
    print(f"verilog_design2_top: '{facts['candidate_top']}'")
    print(f"liberty_files: {quoted(libraries)}")
    for key, value in keys.items():
        print(f"{key}: {value}")
    print(f"clock: {quoted(facts['clocks'])}")
    if facts["held"]:
        print("constants: {" + ", ".join(f"{name}: {value}" for name, value in facts["held"].items()) + "}")
    print(f"threads: {arguments.threads}")
    print(f"budget_wall_s: {arguments.budget}")
    print(f"report_json: '{arguments.report}'")
    print(f"log_file: '{arguments.log}'")
    return 0


def read_report(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError):
        return {}


def register_names(report):
    names = []
    for difference in (report.get("comparison") or {}).get("differences") or []:
        name = re.sub(r"\$_\w+_$", "", difference.get("candidate", "").split(":")[0])
        if name and name not in names:
            names.append(name)
    return names


# the reference's registers by cell, as the output that each drives and its width
def reference_registers(path):
    registers = {}
    width = 1
    cell = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return registers
    for line in lines:
        match = re.match(r"\s*\.WIDTH\(32'd(\d+)\)", line)
        if match:
            width = int(match.group(1))
        match = re.match(r"\s*\) (\S+) \($", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*\.Q\((.*)\)$", line)
        if match and cell:
            registers[cell] = (match.group(1).replace("\\", "").strip(), width)
        if line.strip() == ");":
            cell, width = None, 1
    return registers


# eqcheck names the golden's registers that differ by their cells, as u_release._12_[3]:data
def differing_registers(log, reference):
    try:
        text = open(log).read()
    except OSError:
        return [], 0
    match = re.search(r"points that differ[^:]*\((\d+)\): (.*)", text)
    if not match:
        return [], 0
    registers = reference_registers(reference)
    names = []
    for point in re.split(r", | and ", match.group(2)):
        found = re.search(r"(?:^|\.)(_\d+_)\[(\d+)\]:", point)
        if found and found.group(1) in registers:
            output, width = registers[found.group(1)]
            name = f"{output}[{found.group(2)}]" if width > 1 else output
            if name not in names:
                names.append(name)
    return names, int(match.group(1))


def describe(status, report, registers):
    if status == 0:
        registers = report.get("registers") or {}
        if registers.get("paired") is not None:
            opened = (report.get("opened") or [[], []])[-1]
            return (f"equivalent register by register, {registers['paired']} registers paired, "
                    f"{len(opened)} clock gates taken as enables")
        stores = (report.get("counted") or {}).get("stores") or ["?", "?"]
        return f"equivalent from reset, {stores[0]} and {stores[1]} registers and latches"
    text = EXITS.get(status, "failed")
    if status == 1:
        names = register_names(report)
        text += (f" at {', '.join(names)}" if names else "") + f" ({report.get('why', 'no report')})"
        names, count = registers
        if names:
            text += f"; {count} points differ, among them the registers {', '.join(names)}"
        return text
    return f"{text}: {report.get('why') or 'no report'}"


def write_result(arguments):
    reference = f"{arguments.folder}/in/golden.v"
    paired = read_report(f"{arguments.folder}/report.json")
    status = arguments.exit
    verdict = describe(status, paired, differing_registers(f"{arguments.folder}/logs/check.log", reference))
    if arguments.reset_exit is not None:
        status = arguments.reset_exit
        registers = differing_registers(f"{arguments.folder}/logs/check_reset.log", reference)
        verdict = (describe(status, read_report(f"{arguments.folder}/report_reset.json"), registers) +
                   f"; register by register no answer: {paired.get('why') or 'no report'}")
        # Whether the register-by-register run finds a trace for the points that it sees differ depends on
        # its random runs, and so on the load; the points themselves do not, and name the faulty register
        # more closely than the run from reset, whose points lie where the fault first shows.
        names, count = differing_registers(f"{arguments.folder}/logs/check.log", reference)
        if names and status != 0:
            verdict += f"; there {count} points differ, among them the registers {', '.join(names)}"
    result = {
        "name": arguments.name,
        "module": arguments.module,
        "exit": status,
        "passed": status == 0,
        "verdict": verdict,
        "check_seconds": round(time.time() - arguments.check_start, 1),
        "unit_seconds": round(time.time() - arguments.start, 1),
    }
    json.dump(result, sys.stdout, indent=1)
    print()
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--template", required=True)
    job.add_argument("--facts", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--library", action="append", default=[])
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)
    job.add_argument("--from-reset", action="store_true")

    result = commands.add_parser("result")
    result.add_argument("--name", required=True)
    result.add_argument("--module", required=True)
    result.add_argument("--folder", required=True)
    result.add_argument("--exit", type=int, required=True)
    result.add_argument("--reset-exit", type=int)
    result.add_argument("--check-start", type=float, required=True)
    result.add_argument("--start", type=float, required=True)

    arguments = parser.parse_args()
    if arguments.command == "job":
        return write_job(arguments)
    return write_result(arguments)


if __name__ == "__main__":
    sys.exit(main())
