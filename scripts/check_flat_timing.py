#!/usr/bin/env python3
import argparse
import os
import sys

from layout_checks import Report, TableError, read_table, session_error

SIDES = ("setup", "hold")
DIRECTIONS = (("into", "into corr"), ("out", "out of corr"), ("through", "through corr"))
SHOWN_PATHS = 3


def show_inputs(folder):
    try:
        inputs = read_table(os.path.join(folder, "inputs.tsv"), ("file", "bytes", "modified"))
    except TableError:
        return False
    for row in inputs:
        if row["file"].endswith(".v"):
            print(f"read {row['file']} ({row['modified']})")
    return True


def check_parasitics(report, corner, folder, scale):
    rows = read_table(os.path.join(folder, "parasitics.tsv"), ("instance", "file", "picofarads"))
    problems = []
    for row in rows:
        try:
            unit = float(row["picofarads"])
        except ValueError:
            problems.append(f"{row['file']} has no capacitance unit that can be read ({row['picofarads']})")
            continue
        if abs(unit - scale) > 1e-9:
            problems.append(f"{row['file']} at {row['instance']} counts capacitance in {unit:g} pF, not {scale:g} pF")
    if len(rows) != 2:
        problems.append(f"{len(rows)} parasitics files were read, not one for each level")
    files = ", ".join(f"{row['file']} at {row['instance']}" for row in rows)
    report.check(f"flat-timing/{corner}/corner-parasitics", problems, f"{files}, capacitance unit {scale:g} pF")


def check_annotation(report, corner, folder):
    rows = read_table(os.path.join(folder, "annotation.tsv"), ("mode", "driver", "kind", "loads"))
    missing = [f"{row['driver']} drives {row['loads']} inputs in mode {row['mode']}" for row in rows
               if row["kind"] == "missing"]
    bare = len({row["driver"] for row in rows if row["kind"] != "missing"})
    report.check(f"flat-timing/{corner}/parasitics", missing,
                 f"every driven net has parasitics in every mode ({bare} port or unloaded drivers have none)")


def read_crossings(folder):
    crossings = read_table(os.path.join(folder, "crossing.tsv"),
                           ("mode", "side", "direction", "slack", "startpoint", "endpoint"), numeric=("slack",))
    known = {direction for direction, _ in DIRECTIONS}
    for row in crossings:
        if row["direction"] not in known:
            raise TableError(f"{os.path.join(folder, 'crossing.tsv')}: unknown direction '{row['direction']}'")
    return crossings


def check_slack(report, corner, folder, modes):
    slacks = read_table(os.path.join(folder, "slack.tsv"), ("mode", "side", "wns", "tns", "failing", "endpoints"),
                        numeric=("tns", "failing", "endpoints"))
    crossings = read_crossings(folder)
    print(f"corner {corner}")
    print(f"  {'mode':6} {'side':5} {'WNS ns':>8} {'TNS ns':>9} {'failing':>15}   worst into, out of, through corr")
    listed = []
    for mode in modes:
        for side in SIDES:
            item = f"flat-timing/{corner}/{mode}/{side}"
            found = [row for row in slacks if row["mode"] == mode and row["side"] == side]
            if len(found) != 1:
                report.fail(item, f"the session reported {len(found)} rows for it")
                continue
            row = found[0]
            if row["endpoints"] == 0 or row["wns"] == "":
                report.fail(item, "no timed endpoint")
                continue
            try:
                wns = float(row["wns"])
            except ValueError:
                report.fail(item, f"worst slack '{row['wns']}' is not a number")
                continue
            paths = {direction: sorted((path for path in crossings if path["mode"] == mode and path["side"] == side
                                        and path["direction"] == direction), key=lambda path: path["slack"])
                     for direction, _ in DIRECTIONS}
            worst = "  ".join(f"{paths[direction][0]['slack']:7.3f}" if paths[direction] else f"{'none':>7}"
                              for direction, _ in DIRECTIONS)
            print(f"  {mode:6} {side:5} {wns:8.3f} {row['tns']:9.3f} {int(row['failing']):6d} of {int(row['endpoints']):6d}"
                  f"   {worst}")
            listed.append((mode, side, paths))

            problems = []
            if not paths["into"]:
                problems.append("no timed path enters corr")
            if not paths["out"]:
                problems.append("no timed path leaves corr")
            if problems:
                report.check(item, problems, "corr is not timed as part of the chip")
                continue
            problems = [f"{path['slack']:.3f} ns {direction} {path['startpoint']} -> {path['endpoint']}"
                        for direction, _ in DIRECTIONS for path in paths[direction] if path["slack"] < 0]
            if wns < 0 and not problems:
                problems.append("the worst paths lie within the top or within corr (see paths_*.rpt)")
            report.check(item, problems,
                         f"WNS {wns:.3f} ns, TNS {row['tns']:.3f} ns, {int(row['failing'])} of "
                         f"{int(row['endpoints'])} endpoints failing")

    print("  worst paths across corr, ns")
    for mode, side, paths in listed:
        for direction, title in DIRECTIONS:
            if not paths[direction]:
                print(f"    {mode:6} {side:5} {title:13} none")
            for path in paths[direction][:SHOWN_PATHS]:
                print(f"    {mode:6} {side:5} {title:13} {path['slack']:7.3f} {path['startpoint']} -> {path['endpoint']}")


def scale_argument(text):
    corner, _, value = text.partition("=")
    try:
        return corner, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=SCALE") from None


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of both levels.")
    parser.add_argument("folder", help="folder with one session folder per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--scales", nargs="+", type=scale_argument, required=True, metavar="CORNER=SCALE",
                        help="capacitance unit in pF of each corner's parasitics")
    arguments = parser.parse_args()
    scales = dict(arguments.scales)
    missing = [corner for corner in arguments.corners if corner not in scales]
    if missing:
        parser.error(f"no parasitics scale for {' '.join(missing)}")

    report = Report("check_flat_timing")
    shown = False
    for corner in arguments.corners:
        folder = os.path.join(arguments.folder, corner)
        shown = shown or show_inputs(folder)
        try:
            check_parasitics(report, corner, folder, scales[corner])
            check_annotation(report, corner, folder)
            check_slack(report, corner, folder, arguments.modes)
        except TableError as error:
            report.fail(f"flat-timing/{corner}", f"{error} {session_error(folder)}".strip())
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
