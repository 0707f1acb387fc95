#!/usr/bin/env python3
import argparse
import os
import statistics
import sys

from layout_checks import Report, TableError, read_table, session_error

GROUPS = (("top", "top registers"), ("corr", "corr registers"), ("sram", "SRAM clock pins"))
COLUMNS = ("pin", "level", "cell", "mux", "port", "mode", "clock", "late", "early")
GATE_COLUMNS = ("gate", "cell", "mode", "clock", "registers", "input", "mean", "least", "most")
REGISTER_LEVELS = ("top", "corr")


def summary(rows):
    arrivals = [row["late"] for row in rows]
    return min(arrivals), max(arrivals), statistics.fmean(arrivals)


def read_arrivals(folder):
    path = os.path.join(folder, "arrivals.tsv")
    rows = read_table(path, COLUMNS)
    for row in rows:
        try:
            row["late"] = float(row["late"])
            row["early"] = float(row["early"])
        except ValueError:
            raise TableError(f"{path}: no arrival of {row['clock']} in mode {row['mode']} at {row['pin']}") from None
        if row["port"] not in ("0", "1"):
            raise TableError(f"{path}: port flag '{row['port']}' at {row['pin']}")
    return rows


def check_lead(report, corner, table, mode, clock, lead_window, aim, judged):
    in_mode = [row for row in table if row["mode"] == mode]
    others = {row["pin"] for row in in_mode if row["clock"] != clock}
    rows = [row for row in in_mode if row["clock"] == clock and row["pin"] not in others]
    groups = {level: [row for row in rows if row["level"] == level] for level, _ in GROUPS}
    empty = [f"no {title} on the clock" for level, title in GROUPS if not groups[level]]
    if empty:
        report.check(f"clock-arrival/{corner}", empty, f"clock pins of both levels and the SRAMs in mode {mode}")
        return

    print(f"corner {corner}, mode {mode}: late rising arrival of {clock}, ns ({len(others)} pins of other clocks left out)")
    print(f"  {'group':18} {'pins':>5} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}")
    for level, title in GROUPS + (("all", "together"),):
        members = rows if level == "all" else groups[level]
        low, high, mean = summary(members)
        print(f"  {title:18} {len(members):5d} {low:7.3f} {high:7.3f} {mean:7.3f} {high - low:7.3f}")
    top_mean = summary(groups["top"])[2]
    both_mean = statistics.fmean(row["late"] for row in groups["top"] + groups["corr"])
    print(f"  corr's mean lies {summary(groups['corr'])[2] - top_mean:+.3f} ns from the top's")
    report.note("insertion and skew in this mode have no limit; they are reported for information")

    problems = []
    print(f"  SRAM clock lead on the top registers' mean of {top_mean:.3f} ns (on both levels' {both_mean:.3f} ns)")
    for row in sorted(groups["sram"], key=lambda row: row["pin"]):
        lead = top_mean - row["late"]
        print(f"    {row['pin']:52} {row['late']:7.3f}  lead {lead:6.3f} ({both_mean - row['late']:6.3f})  aim {aim:.3f}")
        if judged and not lead_window[0] <= lead <= lead_window[1]:
            problems.append(f"{row['pin']} leads by {lead:.3f} ns")
    leads = [top_mean - row["late"] for row in groups["sram"]]
    detail = f"SRAM clocks lead the top registers by {min(leads):.3f} to {max(leads):.3f} ns"
    if judged:
        report.check(f"clock-arrival/{corner}/sram-lead", problems,
                     f"{detail} (window {lead_window[0]} to {lead_window[1]} ns)")
    else:
        report.note(f"{detail} (judged at the other corner)")


def check_shift(report, corner, folder, table, mode, clock, spread):
    item = f"clock-arrival/{corner}/{mode}-window"
    periods = read_table(os.path.join(folder, "clocks.tsv"), ("mode", "clock", "period"), numeric=("period",))
    muxes = read_table(os.path.join(folder, "muxes.tsv"), ("mux", "cell", "registers"), numeric=("registers",))
    period = [row["period"] for row in periods if row["mode"] == mode and row["clock"] == clock]
    if len(period) != 1:
        report.fail(item, f"mode {mode} has {len(period)} clocks named {clock}")
        return
    empty = [f"no register behind {row['mux']}" for row in muxes if row["registers"] == 0]
    if not muxes or empty:
        report.check(item, empty or ["no test clock mux found"], "test clock muxes and their registers")
        return

    rows = [row for row in table if row["mode"] == mode and row["level"] in REGISTER_LEVELS]
    strays = sorted({row["pin"] for row in rows if row["clock"] != clock})
    if strays:
        report.check(item, [f"{pin} has another clock" for pin in strays], f"every register on {clock} in mode {mode}")
        return
    ports = [row for row in rows if row["port"] == "1"]
    if not ports:
        report.fail(item, f"no register lies on a port path in mode {mode}")
        return

    half = max(spread[0] / 100 * period[0], spread[1])
    mean = statistics.fmean(row["late"] for row in ports)
    low, high = mean - half, mean + half
    print(f"corner {corner}, mode {mode}: late rising arrival of {clock}, ns")
    print(f"  port registers: {len(ports)}, mean {mean:.3f}; window {low:.3f} to {high:.3f} "
          f"(the larger of {spread[0]:g}% of {period[0]:g} ns and {spread[1]:g} ns)")
    print(f"  {'domain':40} {'regs':>5} {'min':>7} {'mean':>7} {'max':>7} {'from the port mean':>19}")
    domains = [("none", f"{clock}'s own")] + [(row["mux"], row["mux"]) for row in muxes]
    for mux, title in domains:
        members = [row for row in rows if row["mux"] == mux]
        if not members:
            report.fail(item, f"no register of {title} is clocked in mode {mode}")
            return
        least, most, average = summary(members)
        print(f"  {title:40} {len(members):5d} {least:7.3f} {average:7.3f} {most:7.3f} "
              f"{least - mean:+8.3f} to {most - mean:+7.3f}")
    outside = sorted((row for row in rows if not low <= row["late"] <= high), key=lambda row: -abs(row["late"] - mean))
    problems = [f"{row['pin']} at {row['late']:.3f} ns, {row['late'] - mean:+.3f} ns from the mean" for row in outside]
    report.check(item, problems, f"{len(rows) - len(outside)} of {len(rows)} registers within {half:.3f} ns of "
                 f"the port registers' mean {mean:.3f} ns")


def check_gates(report, corner, folder, table, modes):
    rows = read_table(os.path.join(folder, "gates.tsv"), GATE_COLUMNS)
    if not rows:
        report.note(f"corner {corner}: no clock gates")
        return
    for mode in modes:
        item = f"clock-arrival/{corner}/{mode}-gates"
        gates = [row for row in rows if row["mode"] == mode]
        if not gates:
            report.fail(item, f"no clock gate read in mode {mode}")
            continue
        problems = []
        figures = []
        for row in gates:
            if row["clock"] == "none":
                problems.append(f"{row['gate']} has no clock at its input")
                continue
            if row["mean"] == "none" or row["registers"] == "0":
                problems.append(f"{row['gate']} clocks no register on {row['clock']}")
                continue
            try:
                registers = int(row["registers"])
                values = [float(row[column]) for column in ("input", "mean", "least", "most")]
            except ValueError:
                problems.append(f"{row['gate']} has no arrival on {row['clock']}")
                continue
            clock_rows = [other["late"] for other in table
                          if other["mode"] == mode and other["clock"] == row["clock"] and other["level"] == "top"]
            if not clock_rows:
                problems.append(f"no top register of {row['clock']} for {row['gate']} to be compared with")
                continue
            figures.append((row["gate"], registers, *values, statistics.fmean(clock_rows)))
        if figures:
            print(f"corner {corner}, mode {mode}: clock gates, late rising arrival in ns")
            print(f"  {'gate':60} {'regs':>5} {'input':>7} {'mean':>7} {'subtree':>8} {'least':>7} {'most':>7} "
                  f"{'from the clock mean':>20}")
            for gate, registers, arrival, mean, least, most, clock_mean in sorted(figures):
                print(f"  {gate:60} {registers:5d} {arrival:7.3f} {mean:7.3f} {mean - arrival:8.3f} {least:7.3f} "
                      f"{most:7.3f} {mean - clock_mean:+20.3f}")
            subtrees = [mean - arrival for _, _, arrival, mean, _, _, _ in figures]
            offsets = [mean - clock_mean for _, _, _, mean, _, _, clock_mean in figures]
            detail = (f"{len(figures)} clock gates, subtree latency {min(subtrees):.3f} to {max(subtrees):.3f} ns, "
                      f"their registers' means {min(offsets):+.3f} to {max(offsets):+.3f} ns from their clocks' means")
        else:
            detail = "no clock gate with registers"
        report.check(item, problems, detail)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew across both levels, the SRAM clock lead, "
                                     "and the registers behind the test clock muxes in shift mode.")
    parser.add_argument("folder", help="folder with one session folder per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--lead-mode", default="func", help="mode in which the SRAM clock lead is measured")
    parser.add_argument("--lead-corner", required=True, help="corner at which the SRAM clock lead is judged")
    parser.add_argument("--lead-window", nargs=2, type=float, required=True, metavar=("LEAST", "MOST"))
    parser.add_argument("--aim", type=float, required=True, help="the lead that the clock tree stage aims at")
    parser.add_argument("--shift-mode", required=True, help="mode in which the test clock muxes pass the clock")
    parser.add_argument("--spread", nargs=2, type=float, required=True, metavar=("PERCENT", "NS"),
                        help="half the window about the port registers' mean, the larger of a share of the period and a time")
    arguments = parser.parse_args()
    if arguments.lead_corner not in arguments.corners:
        parser.error(f"the lead corner {arguments.lead_corner} is not among the corners")

    report = Report("check_clock_arrival")
    for corner in arguments.corners:
        folder = os.path.join(arguments.folder, corner)
        try:
            table = read_arrivals(folder)
            check_lead(report, corner, table, arguments.lead_mode, arguments.clock, arguments.lead_window, arguments.aim,
                       corner == arguments.lead_corner)
            check_shift(report, corner, folder, table, arguments.shift_mode, arguments.clock, arguments.spread)
            check_gates(report, corner, folder, table, (arguments.lead_mode, arguments.shift_mode))
        except TableError as error:
            report.fail(f"clock-arrival/{corner}", f"{error} {session_error(folder)}".strip())
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
