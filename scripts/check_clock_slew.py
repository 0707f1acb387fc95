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
CORE_SIDE = ("/p2c", "/c2p")
COLUMNS = ("pin", "kind", "cell", "mode", "slew", "clocks")
SHOWN_PINS = 5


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


def clock_path_limits(sdc):
    limits = []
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
        if "-clock_path" in options:
            limits.append({"where": f"{path}:{number}", "value": value, "patterns": clock_patterns(" ".join(rest[1:]))})
    return limits


def clock_patterns(objects):
    if objects.strip() == "[all_clocks]":
        return ["*"]
    match = re.fullmatch(r"\[get_clocks\s+(.+)\]", objects.strip())
    if not match:
        raise ConstraintError(f"cannot tell which clocks '{objects}' names")
    return match.group(1).strip("{}").split()


def kind(row):
    if PAD_CELL.match(row["cell"]) and not row["pin"].endswith(CORE_SIDE):
        return "board"
    if row["kind"] == "block":
        return "block"
    if "gcp" in row["cell"]:
        return "gate"
    if row["kind"] == "sink":
        return "sram" if row["cell"].startswith("RM_IHPSG13_") else "register"
    if "mux" in row["cell"]:
        return "mux"
    if PAD_CELL.match(row["cell"]):
        return "pad"
    if re.search(r"_(buf|inv|clkbuf|clkinv)", row["cell"]):
        return "buffer"
    return "other"


CLASSES = (("buffer", "buffers and inverters"), ("gate", "clock gates"), ("mux", "muxes"), ("pad", "pads, core side"),
           ("other", "other cells"), ("register", "register clock pins"), ("sram", "SRAM clock pins"),
           ("block", "corr's clock pins"), ("board", "pads, board side"))


def limit_of(row, limits):
    names = row["clocks"].split(",")
    values = [limit["value"] for limit in limits
              if any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in limit["patterns"])]
    return min(values) if values else None


def check_mode(report, corner, mode, rows, limits):
    item = f"clock-slew/{corner}/{mode}"
    if not rows:
        report.fail(item, f"no clock network pin read in mode {mode}")
        return
    classes = {name: [row for row in rows if kind(row) == name] for name, _ in CLASSES}
    if not classes["register"] or not classes["buffer"]:
        report.fail(item, f"{len(classes['register'])} register clock pins and {len(classes['buffer'])} buffer pins read")
        return
    print(f"corner {corner}, mode {mode}: worst slew, ns")
    for name, title in CLASSES:
        group = classes[name]
        if group:
            row = max(group, key=lambda row: row["slew"])
            print(f"  {title:22} {len(group):6d} pins {row['slew']:7.3f} at {row['pin']} ({row['cell']}, {row['clocks']})")
        else:
            print(f"  {title:22}   none")
    judged = [row for row in rows if kind(row) != "board"]
    for row in sorted(judged, key=lambda row: -row["slew"])[:SHOWN_PINS]:
        print(f"    {row['slew']:7.3f} {row['pin']} ({row['cell']}, {row['clocks']})")
    if not limits:
        report.fail(item, f"the constraints of mode {mode} set no clock path limit to judge {len(judged)} pins by")
        return
    problems = []
    unlimited = 0
    for row in sorted(judged, key=lambda row: -row["slew"]):
        limit = limit_of(row, limits)
        if limit is None:
            unlimited += 1
        elif row["slew"] > limit:
            problems.append(f"{row['pin']} {row['slew']:.3f} ns over {limit} ns ({row['cell']}, {row['clocks']})")
    least = min(limit["value"] for limit in limits)
    free = f", {unlimited} on clocks that no limit names" if unlimited else ""
    report.check(item, problems, f"{len(judged) - unlimited} clock path pins against {least} ns{free}; "
                 f"{len(classes['board'])} board-side pad pins not judged")


def mode_pairs(text):
    if len(text) % 2 or not text:
        raise argparse.ArgumentTypeError("--modes takes pairs of a mode and its constraints")
    return list(zip(text[0::2], text[1::2]))


def main():
    parser = argparse.ArgumentParser(description="Slew on the clock networks of the flat sessions, mode by mode.")
    parser.add_argument("folder", help="folder with one session folder per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True, metavar="MODE SDC", help="each mode and its constraints")
    arguments = parser.parse_args()
    try:
        modes = mode_pairs(arguments.modes)
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))

    report = Report("check_clock_slew")
    limits = {}
    for mode, sdc in modes:
        try:
            limits[mode] = clock_path_limits(sdc)
        except ConstraintError as error:
            report.fail(f"clock-slew/constraints/{mode}", str(error))
            limits[mode] = None
            continue
        found = "; ".join(f"{limit['value']} ns on {' '.join(limit['patterns'])} ({limit['where']})" for limit in limits[mode])
        report.check(f"clock-slew/constraints/{mode}", [] if limits[mode] else [f"{sdc} sets no set_max_transition -clock_path"],
                     found or "no clock path limit")

    for corner in arguments.corners:
        folder = os.path.join(arguments.folder, corner)
        try:
            rows = read_table(os.path.join(folder, "slews.tsv"), COLUMNS, numeric=("slew",))
        except TableError as error:
            report.fail(f"clock-slew/{corner}", f"{error} {session_error(folder)}".strip())
            continue
        for mode, _ in modes:
            if limits[mode] is None:
                report.fail(f"clock-slew/{corner}/{mode}", "the constraints could not be read")
                continue
            check_mode(report, corner, mode, [row for row in rows if row["mode"] == mode], limits[mode])
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
