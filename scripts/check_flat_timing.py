#!/usr/bin/env python3
import argparse
import os
import sys

from layout_checks import Report, TableError, read_table, session_error

SIDES = ("setup", "hold")


def show_inputs(folder):
    try:
        inputs = read_table(os.path.join(folder, "inputs.tsv"), ("file", "bytes", "modified"))
    except TableError:
        return False
    for row in inputs:
        if row["file"].endswith((".v", ".spef")):
            print(f"read {row['file']} ({row['modified']})")
    return True


def check_annotation(report, corner, folder):
    rows = read_table(os.path.join(folder, "annotation.tsv"), ("mode", "driver", "kind", "loads"))
    missing = [f"{row['driver']} drives {row['loads']} inputs in mode {row['mode']}" for row in rows
               if row["kind"] == "missing"]
    bare = len({row["driver"] for row in rows if row["kind"] != "missing"})
    report.check(f"flat-timing/{corner}/parasitics", missing,
                 f"every driven net has parasitics in every mode ({bare} port or unloaded drivers have none)")


def check_slack(report, corner, folder, modes):
    slacks = read_table(os.path.join(folder, "slack.tsv"), ("mode", "side", "wns", "tns", "failing", "endpoints"),
                        numeric=("tns", "failing", "endpoints"))
    crossings = read_table(os.path.join(folder, "crossing.tsv"), ("mode", "side", "slack", "startpoint", "endpoint"),
                           numeric=("slack",))
    print(f"corner {corner}")
    print(f"  {'mode':6} {'side':5} {'WNS ns':>8} {'TNS ns':>9} {'failing':>15}   worst path across corr")
    for mode in modes:
        for side in SIDES:
            item = f"flat-timing/{corner}/{mode}/{side}"
            found = [row for row in slacks if row["mode"] == mode and row["side"] == side]
            across = sorted((row for row in crossings if row["mode"] == mode and row["side"] == side),
                            key=lambda row: row["slack"])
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
            if not across:
                report.fail(item, "no timed path crosses corr's pins, so corr is not timed as part of the chip")
                continue
            worst = across[0]
            print(f"  {mode:6} {side:5} {wns:8.3f} {row['tns']:9.3f} {int(row['failing']):6d} of {int(row['endpoints']):6d}"
                  f"   {worst['slack']:.3f} {worst['startpoint']} -> {worst['endpoint']}")
            problems = [f"{path['slack']:.3f} ns {path['startpoint']} -> {path['endpoint']}"
                        for path in across if path["slack"] < 0]
            if wns < 0 and not problems:
                problems.append("the worst paths lie within the top or within corr (see paths_*.rpt)")
            report.check(item, problems,
                         f"WNS {wns:.3f} ns, TNS {row['tns']:.3f} ns, {int(row['failing'])} of "
                         f"{int(row['endpoints'])} endpoints failing; worst across corr {worst['slack']:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of both levels.")
    parser.add_argument("folder", help="folder with one session folder per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report("check_flat_timing")
    shown = False
    for corner in arguments.corners:
        folder = os.path.join(arguments.folder, corner)
        shown = shown or show_inputs(folder)
        try:
            check_annotation(report, corner, folder)
            check_slack(report, corner, folder, arguments.modes)
        except TableError as error:
            report.fail(f"flat-timing/{corner}", f"{error} {session_error(folder)}".strip())
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
