#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import sys
import tomllib

from layout_checks import Report, TableError, session_error

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def share_of(limits):
    with open(limits, "rb") as stream:
        value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise TableError(f"{limits} sets no ir_drop_pct")
    return float(value)


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# A sign-off run counts only if it read the layout that is there now and ran its ir check.
def signoff_folder(folder, design):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return None, f"no sign-off run in {folder}"
    with open(path) as stream:
        try:
            run = json.load(stream)
        except json.JSONDecodeError as error:
            raise TableError(f"{path} does not parse: {error}") from None
    recorded = run.get("inputs", {}).get(design)
    if recorded is None:
        return None, f"the sign-off run in {folder} did not read {design}"
    if not os.path.exists(design) or digest(design) != recorded:
        return None, f"the sign-off run in {folder} read another {design}"
    if run.get("checks", {}).get("ir", {}).get("status") not in ("pass", "fail"):
        return None, f"the sign-off run in {folder} has no ir result"
    return os.path.join(folder, "ir"), f"sign-off run {folder}"


def voltages(path):
    if not os.path.exists(path):
        raise TableError(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != VOLTAGE_COLUMNS:
        raise TableError(f"{path}: the header is not {','.join(VOLTAGE_COLUMNS)}")
    found = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(VOLTAGE_COLUMNS):
            raise TableError(f"{path} line {number}: {len(row)} fields")
        try:
            found.append((row[0].replace("\\", ""), float(row[5])))
        except ValueError:
            raise TableError(f"{path} line {number}: voltage '{row[5]}' is not a number") from None
    if not found:
        raise TableError(f"{path} holds no pin")
    return found


def drops(folder, net, ground, volts, block):
    pins = voltages(os.path.join(folder, f"{net}.voltage.csv"))
    drop = [(100.0 * (value if ground else volts - value) / volts, name) for name, value in pins]
    worst = max(drop)
    at_block = [value for value, name in drop if name == block]
    return worst, (max(at_block) if at_block else None)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop shared between the chip and corr.")
    parser.add_argument("--chip-session", required=True)
    parser.add_argument("--corr-session", required=True)
    parser.add_argument("--chip-signoff", required=True, help="sign-off output folder of the chip")
    parser.add_argument("--corr-signoff", required=True, help="sign-off output folder of corr")
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--corr-def", required=True)
    parser.add_argument("--chip-limits", required=True)
    parser.add_argument("--corr-limits", required=True)
    parser.add_argument("--block", required=True, help="corr's instance in the chip")
    parser.add_argument("--power", nargs="+", required=True, help="power nets")
    parser.add_argument("--ground", nargs="+", required=True, help="ground nets")
    parser.add_argument("--volts", type=float, required=True)
    arguments = parser.parse_args()

    report = Report("check_ir_drop")
    try:
        chip_share = share_of(arguments.chip_limits)
        corr_share = share_of(arguments.corr_limits)
    except (TableError, OSError, tomllib.TOMLDecodeError) as error:
        report.fail("ir-drop", str(error))
        return report.finish()

    sources = {}
    sessions = {}
    for level, signoff, design, session in (("chip", arguments.chip_signoff, arguments.chip_def, arguments.chip_session),
                                            ("corr", arguments.corr_signoff, arguments.corr_def, arguments.corr_session)):
        try:
            folder, why = signoff_folder(signoff, design)
        except TableError as error:
            report.fail(f"ir-drop/{level}", str(error))
            return report.finish()
        if folder is None:
            folder = session
            why = f"own session {session} ({why})"
        else:
            sessions[level] = session
        sources[level] = folder
        print(f"{level}: {why}")

    print(f"  {'net':4} {'chip worst':>11} {'at corr':>9} {'corr worst':>11} {'sum':>7}   % of {arguments.volts} V")
    for net in arguments.power + arguments.ground:
        ground = net in arguments.ground
        try:
            chip_worst, at_block = drops(sources["chip"], net, ground, arguments.volts, arguments.block)
        except TableError as error:
            report.fail(f"ir-drop/{net}", f"{error} {'' if 'chip' in sessions else session_error(sources['chip'])}".strip())
            continue
        try:
            corr_worst, _ = drops(sources["corr"], net, ground, arguments.volts, None)
        except TableError as error:
            report.fail(f"ir-drop/{net}", f"{error} {'' if 'corr' in sessions else session_error(sources['corr'])}".strip())
            continue
        if at_block is None:
            report.fail(f"ir-drop/{net}", f"the chip's analysis has no pin of {arguments.block}")
            continue
        total = at_block + corr_worst[0]
        print(f"  {net:4} {chip_worst[0]:10.3f}% {at_block:8.3f}% {corr_worst[0]:10.3f}% {total:6.3f}%")
        for level, session in sessions.items():
            try:
                own, _ = drops(session, net, ground, arguments.volts, None)
                report.note(f"{level}'s own session, on the timer's default activities: {own[0]:.3f}%")
            except TableError:
                pass
        report.check(f"ir-drop/{net}/chip", ["over the chip's share"] if chip_worst[0] > chip_share else [],
                     f"worst {chip_worst[0]:.3f}% at {chip_worst[1]} (limit {chip_share}%)")
        report.check(f"ir-drop/{net}/corr", ["over corr's share"] if corr_worst[0] > corr_share else [],
                     f"worst {corr_worst[0]:.3f}% at {corr_worst[1]} (limit {corr_share}%)")
        report.check(f"ir-drop/{net}/shared", ["over the two shares together"] if total > chip_share + corr_share else [],
                     f"{at_block:.3f}% at corr's pins and {corr_worst[0]:.3f}% in corr, {total:.3f}% "
                     f"(limit {chip_share + corr_share}%)")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
