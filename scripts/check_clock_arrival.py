#!/usr/bin/env python3
import argparse
import os
import statistics
import sys

from layout_checks import Report, TableError, read_table, session_error

GROUPS = (("top", "top registers"), ("corr", "corr registers"), ("sram", "SRAM clock pins"))


def summary(rows):
    arrivals = [row["late_rise"] for row in rows]
    return min(arrivals), max(arrivals), statistics.fmean(arrivals)


def check_corner(report, corner, folder, clock, lead_window, aim, judged):
    table = read_table(os.path.join(folder, "arrivals.tsv"), ("pin", "level", "cell", "clocks", "late_rise", "early_rise"),
                       numeric=("late_rise", "early_rise"))
    rows = [row for row in table if row["clocks"] == clock]
    others = len(table) - len(rows)
    groups = {level: [row for row in rows if row["level"] == level] for level, _ in GROUPS}
    empty = [f"no {title} on the clock" for level, title in GROUPS if not groups[level]]
    if empty:
        report.check(f"clock-arrival/{corner}", empty, "clock pins of both levels and the SRAMs")
        return

    print(f"corner {corner}: late rising arrival of {clock}, ns ({others} pins of other clocks left out)")
    print(f"  {'group':18} {'pins':>5} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}")
    for level, title in GROUPS + (("all", "together"),):
        members = rows if level == "all" else groups[level]
        low, high, mean = summary(members)
        print(f"  {title:18} {len(members):5d} {low:7.3f} {high:7.3f} {mean:7.3f} {high - low:7.3f}")
    top_mean = summary(groups["top"])[2]
    both_mean = statistics.fmean(row["late_rise"] for row in groups["top"] + groups["corr"])
    print(f"  corr's mean lies {summary(groups['corr'])[2] - top_mean:+.3f} ns from the top's")
    report.note("insertion and skew have no limit; they are reported for information")

    problems = []
    print(f"  SRAM clock lead on the top registers' mean of {top_mean:.3f} ns (on both levels' {both_mean:.3f} ns)")
    for row in sorted(groups["sram"], key=lambda row: row["pin"]):
        lead = top_mean - row["late_rise"]
        print(f"    {row['pin']:52} {row['late_rise']:7.3f}  lead {lead:6.3f} ({both_mean - row['late_rise']:6.3f})"
              f"  aim {aim:.3f}")
        if judged and not lead_window[0] <= lead <= lead_window[1]:
            problems.append(f"{row['pin']} leads by {lead:.3f} ns")
    leads = [top_mean - row["late_rise"] for row in groups["sram"]]
    detail = f"SRAM clocks lead the top registers by {min(leads):.3f} to {max(leads):.3f} ns"
    if judged:
        report.check(f"clock-arrival/{corner}/sram-lead", problems,
                     f"{detail} (window {lead_window[0]} to {lead_window[1]} ns)")
    else:
        report.note(f"{detail} (judged at the other corner)")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew across both levels, and the SRAM clock lead.")
    parser.add_argument("folder", help="folder with one session folder per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--lead-corner", required=True, help="corner at which the SRAM clock lead is judged")
    parser.add_argument("--lead-window", nargs=2, type=float, required=True, metavar=("LEAST", "MOST"))
    parser.add_argument("--aim", type=float, required=True, help="the lead that the clock tree stage aims at")
    arguments = parser.parse_args()
    if arguments.lead_corner not in arguments.corners:
        parser.error(f"the lead corner {arguments.lead_corner} is not among the corners")

    report = Report("check_clock_arrival")
    for corner in arguments.corners:
        folder = os.path.join(arguments.folder, corner)
        try:
            check_corner(report, corner, folder, arguments.clock, arguments.lead_window, arguments.aim, corner == arguments.lead_corner)
        except TableError as error:
            report.fail(f"clock-arrival/{corner}", f"{error} {session_error(folder)}".strip())
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
