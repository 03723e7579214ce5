#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_summary.py
# Read-back slacks against the sign-off record
# ----------------------------------------------------------------------

import argparse
import csv
import sys


def read_reports(paths):
    slacks = {}
    latencies = []
    views = []
    for path in paths:
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) == 5:
                    slacks[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                elif fields[0] == "latency" and len(fields) == 8:
                    latencies.append(fields[1:])
                elif fields[0] == "ports" and len(fields) == 5:
                    views.append(fields[1:])
    return slacks, latencies, views


def read_signoff(path, design):
    figures = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["name"] == design:
                figures[row["figure"]] = float(row["value"])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    try:
        slacks, latencies, views = read_reports(arguments.reports)
        signoff = read_signoff(arguments.signoff, arguments.design)
    except (OSError, ValueError, KeyError) as error:
        print("handoff summary: cannot read the figures: %s" % error)
        return 1

    failed = False
    expected = [(mode, corner) for mode in arguments.modes.split() for corner in arguments.corners.split()]
    missing = [key for key in expected if key not in slacks]
    for mode, corner in missing:
        print("handoff summary: no slack from the %s %s session" % (mode, corner))
        failed = True
    for figure in ("setup_slack_ns", "hold_slack_ns"):
        if figure not in signoff:
            print("handoff summary: no %s for %s in %s" % (figure, arguments.design, arguments.signoff))
            failed = True
    if failed:
        return 1

    print("%-6s %-6s %10s %10s" % ("mode", "corner", "setup ps", "hold ps"))
    for mode, corner in expected:
        setup, hold = slacks[(mode, corner)]
        print("%-6s %-6s %10.1f %10.1f" % (mode, corner, setup, hold))
    print()

    print("%-6s %-6s %-8s %7s %9s %9s %9s" % ("mode", "corner", "clock", "sinks", "early ps", "mean ps", "late ps"))
    order = {key: index for index, key in enumerate(expected)}
    latencies.sort(key=lambda row: order.get((row[0], row[1]), len(order)))
    for mode, corner, clock, count, early, mean, late in latencies:
        print("%-6s %-6s %-8s %7s %9s %9s %9s" % (mode, corner, clock, count, early, mean, late))
    print()

    for corner, ports, over, tolerance in views:
        print("view %s: %s ports, %s figures beyond %s ps" % (corner, ports, over, tolerance))
        if int(over) > 0:
            failed = True
    if len(views) != len(arguments.corners.split()):
        print("handoff summary: %d view comparisons for %d corners" % (len(views), len(arguments.corners.split())))
        failed = True

    worst_setup = min(value[0] for value in slacks.values())
    worst_hold = min(value[1] for value in slacks.values())
    for label, read, figure in (("setup", worst_setup, "setup_slack_ns"), ("hold", worst_hold, "hold_slack_ns")):
        reference = signoff[figure] * 1000.0
        difference = read - reference
        verdict = "pass" if abs(difference) <= arguments.tolerance_ps else "FAIL"
        if verdict == "FAIL":
            failed = True
        print("worst %-5s %8.1f ps, sign-off %8.1f ps, difference %+6.1f ps (at most %.1f): %s"
              % (label, read, reference, difference, arguments.tolerance_ps, verdict))

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
