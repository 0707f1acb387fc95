#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

from layout_checks import Report, TableError, read_table, session_error

SOURCE_BESIDE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]$")
SOURCE_PLAIN = re.compile(r"^source\s+([^\s\[\]$]+)$")
PAD_CELL = re.compile(r"^(sg13g2_IOPad|bondpad_)")


class ConstraintError(Exception):
    pass


def words(text):
    found = []
    depth = 0
    current = ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if depth != 0:
        raise ConstraintError(f"unbalanced brackets in: {text}")
    if current:
        found.append(current)
    return found


def commands(path, seen=None):
    seen = set() if seen is None else seen
    if path in seen:
        return
    seen.add(path)
    if not os.path.exists(path):
        raise ConstraintError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines, start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("source"):
            beside = SOURCE_BESIDE.match(line)
            plain = SOURCE_PLAIN.match(line)
            if beside:
                yield from commands(os.path.join(os.path.dirname(path), beside.group(1)), seen)
            elif plain:
                yield from commands(plain.group(1), seen)
            else:
                raise ConstraintError(f"{path}:{number}: cannot follow '{line}'")
            continue
        yield path, number, line


def transition_limits(sdc_files):
    limits = {}
    for sdc in sdc_files:
        for path, number, line in commands(sdc):
            if "set_max_transition" not in line:
                continue
            parts = words(line)
            if parts[0] != "set_max_transition":
                raise ConstraintError(f"{path}:{number}: set_max_transition inside another command: {line}")
            options = [part for part in parts[1:] if part.startswith("-")]
            rest = [part for part in parts[1:] if not part.startswith("-")]
            try:
                value = float(rest[0])
            except (IndexError, ValueError):
                raise ConstraintError(f"{path}:{number}: no number for the limit in: {line}") from None
            where = f"{path}:{number}"
            limits.setdefault(where, {"where": where, "value": value, "clock_path": "-clock_path" in options,
                                      "objects": " ".join(rest[1:]), "modes": []})["modes"].append(sdc)
    return list(limits.values())


def clock_patterns(objects):
    if objects.strip() == "[all_clocks]":
        return ["*"]
    match = re.fullmatch(r"\[get_clocks\s+(.+)\]", objects.strip())
    if not match:
        raise ConstraintError(f"cannot tell which clocks '{objects}' names")
    return match.group(1).strip("{}").split()


def worst(rows):
    return max(rows, key=lambda row: row["slew"]) if rows else None


def main():
    parser = argparse.ArgumentParser(description="Slew on the clock networks of the flat sessions.")
    parser.add_argument("folder", help="folder with one session folder per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of every mode")
    arguments = parser.parse_args()

    report = Report("check_clock_slew")
    try:
        limits = transition_limits(arguments.sdc)
    except ConstraintError as error:
        report.fail("clock-slew/constraints", str(error))
        return report.finish()
    clock_limits = [limit for limit in limits if limit["clock_path"]]
    for limit in limits:
        scope = " on their clock paths" if limit["clock_path"] else ""
        report.note(f"{limit['where']}: {limit['value']} ns at {limit['objects']}{scope}, read by {len(limit['modes'])} modes")
    report.check("clock-slew/constraints", [],
                 f"{len(limits)} set_max_transition reached from {len(arguments.sdc)} constraint files, "
                 f"{len(clock_limits)} of them with -clock_path")

    for corner in arguments.corners:
        folder = os.path.join(arguments.folder, corner)
        try:
            rows = read_table(os.path.join(folder, "slews.tsv"), ("pin", "kind", "cell", "slew", "clocks"), numeric=("slew",))
        except TableError as error:
            report.fail(f"clock-slew/{corner}", f"{error} {session_error(folder)}".strip())
            continue
        sinks = [row for row in rows if row["kind"] == "sink"]
        tree = [row for row in rows if row["kind"] == "tree" and not PAD_CELL.match(row["cell"])]
        pads = [row for row in rows if row["kind"] == "tree" and PAD_CELL.match(row["cell"])]
        if not sinks or not tree:
            report.fail(f"clock-slew/{corner}", f"{len(sinks)} clock pins and {len(tree)} tree pins read")
            continue
        print(f"corner {corner}: worst slew, ns, over the modes")
        for title, group in (("clock pins", sinks), ("tree pins", tree), ("pad pins", pads)):
            if group:
                row = worst(group)
                print(f"  {title:10} {len(group):6d} pins {row['slew']:7.3f} at {row['pin']} ({row['cell']}, {row['clocks']})")
        if not clock_limits:
            report.check(f"clock-slew/{corner}", [], f"{len(rows)} clock network pins read, with no clock path limit to judge "
                         "them by; the pad pins face the board's transition and load")
            continue
        problems = []
        for limit in clock_limits:
            patterns = clock_patterns(limit["objects"])
            for row in sinks + tree + pads:
                names = row["clocks"].split(",")
                if any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in patterns) \
                        and row["slew"] > limit["value"]:
                    problems.append(f"{row['pin']} {row['slew']:.3f} ns over {limit['value']} ns ({limit['where']})")
        report.check(f"clock-slew/{corner}", problems, f"{len(rows)} clock network pins against {len(clock_limits)} limits")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
