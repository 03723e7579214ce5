#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split.py
# Workload power of the finished block by class
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock tree", "registers", "combinational", "hold buffers", "physical", "SRAMs"]
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

# Lines that the sign-off scripts print besides their results
TOOL_MESSAGE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\] ")


class SplitError(Exception):
    pass


def read_groups(path):
    groups = {}
    clocks = []
    finished = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or TOOL_MESSAGE.match(line):
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
                groups.setdefault(fields[2], set()).add(fields[1])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise SplitError("%s:%d: unread line: %s" % (path, number, line.strip()))
    if not finished:
        raise SplitError("%s: the script did not finish" % path)
    return groups, clocks


def read_power_log(path):
    pins = None
    finished = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or TOOL_MESSAGE.match(line):
                continue
            if fields[0] == "PINS" and len(fields) == 2:
                pins = int(fields[1])
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise SplitError("%s:%d: unread line: %s" % (path, number, line.strip()))
    if not finished or pins is None:
        raise SplitError("%s: no pin count, or the script did not finish" % path)
    return pins


def read_instances(path):
    instances = []
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise SplitError("%s: columns %s, expected %s" % (path, header, COLUMNS))
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise SplitError("%s:%d: %d fields, expected %d" % (path, number, len(row), len(COLUMNS)))
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise SplitError("%s:%d: a power that is not a number: %s" % (path, number, row[2:]))
            if any(math.isnan(value) or value < 0 for value in values):
                raise SplitError("%s:%d: a power that is negative or not a number" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise SplitError("%s:%d: the parts do not add up to the total" % (path, number))
            instances.append((row[0], row[1], values))
    return instances


def read_def_components(path):
    masters = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1].replace("\\", "")] = fields[2]
    if not masters:
        raise SplitError("%s: no components" % path)
    return masters


def classify(name, cell, groups, macros):
    match = STANDARD_CELL.match(cell)
    if not match:
        if cell in macros:
            return "SRAMs"
        raise SplitError("instance %s: cell %s is neither a standard cell nor a listed macro" % (name, cell))
    kinds = groups.get(name, set())
    if "clock" in kinds:
        return "clock tree"
    if "sequential" in kinds:
        return "registers"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if name.startswith("hold"):
        return "hold buffers"
    return "combinational"


def mw(value):
    return value * 1e3


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off workload power by class")
    parser.add_argument("out", help="output folder of a sign-off run with the power check")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the finished block")
    parser.add_argument("--limits", default="signoff/ime.limits.toml")
    parser.add_argument("--cells", type=int, default=0, help="list the N cell types that draw most")
    parser.add_argument("--top", type=int, default=0, help="list the N instances that draw most")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    arguments = parser.parse_args()

    power_dir = os.path.join(arguments.out, "power")
    try:
        with open(arguments.limits, "rb") as file:
            limits = tomllib.load(file)
        macro_mw = limits["power"]["macro_mw"]
        corner = limits["power"]["corner"]
        groups, clocks = read_groups(os.path.join(power_dir, "clocks.log"))
        pins = read_power_log(os.path.join(power_dir, "power.log"))
        instances = read_instances(os.path.join(power_dir, "instances.tsv"))
        masters = read_def_components(arguments.def_file)
        with open(os.path.join(arguments.out, "report.json")) as file:
            report = json.load(file)
        figures = report["figures"]

        totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        cells = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        seen = set()
        for name, cell, (internal, switching, leakage, total) in instances:
            if masters.get(name) != cell:
                raise SplitError("instance %s: cell %s, the DEF gives %s" % (name, cell, masters.get(name)))
            seen.add(name)
            kind = classify(name, cell, groups, macro_mw)
            if kind == "physical" and total > 0:
                raise SplitError("instance %s: physical cell %s draws power" % (name, cell))
            if kind == "SRAMs":
                internal += macro_mw[cell] * 1e-3
            for entry in (totals[kind], cells[(kind, cell)]):
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage
        missing = set(masters) - seen
        if missing:
            raise SplitError("%d instances of the DEF have no power, %s among them" % (len(missing), min(missing)))
        unknown = set(groups) - seen
        if unknown:
            raise SplitError("%d grouped instances have no power, %s among them" % (len(unknown), min(unknown)))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, SplitError) as error:
        print("power split: %s" % error)
        return 1

    def class_total(kind):
        entry = totals[kind]
        return entry[1] + entry[2] + entry[3]

    # The sign-off figures count hold buffers and physical cells among the
    # combinational ones.
    comparisons = [
        ("power_mw", sum(class_total(kind) for kind in CLASSES)),
        ("clock_power_mw", class_total("clock tree")),
        ("sequential_power_mw", class_total("registers")),
        ("combinational_power_mw", sum(class_total(kind) for kind in ("combinational", "hold buffers", "physical"))),
        ("macro_power_mw", class_total("SRAMs")),
    ]
    failed = False
    for figure, value in comparisons:
        if figure not in figures:
            print("power split: the sign-off report has no %s" % figure)
            failed = True
        elif abs(figures[figure] - mw(value)) > arguments.tolerance_mw:
            print("power split: %s is %.3f mW here and %.3f mW in sign-off" % (figure, mw(value), figures[figure]))
            failed = True
    if failed:
        return 1

    total = sum(class_total(kind) for kind in CLASSES)
    standard = total - class_total("SRAMs")
    leakage = sum(totals[kind][3] for kind in CLASSES if kind != "SRAMs")
    print("Workload power at %s, %d instances, %d annotated pins" % (corner, len(instances), pins))
    for source, period, registers in clocks:
        print("clock %s, period %.4f ns, %d registers" % (source, period * 1e9, registers))
    print()

    print("%-16s %8s %10s %10s %10s %10s" % ("class", "cells", "internal", "switching", "leakage", "total mW"))
    for kind in CLASSES:
        count, internal, switching, cell_leakage = totals[kind]
        print("%-16s %8d %10.3f %10.3f %10.3f %10.3f" % (kind, count, mw(internal), mw(switching),
                                                          mw(cell_leakage), mw(class_total(kind))))
    print()

    # Split with the standard-cell leakage on a line of its own
    print("%-26s %10s %8s" % ("split", "mW", "share"))
    rows = [(kind, totals[kind][1] + totals[kind][2]) for kind in CLASSES[:4]]
    rows.append(("standard-cell leakage", leakage))
    rows.append(("SRAMs, with leakage", class_total("SRAMs")))
    for label, value in rows:
        print("%-26s %10.3f %7.1f%%" % (label, mw(value), 100 * value / total))
    print("%-26s %10.3f" % ("standard cells", mw(standard)))
    print("%-26s %10.3f" % ("total", mw(total)))

    if arguments.cells:
        print()
        print("%-16s %-24s %7s %10s %10s %10s %10s" % ("class", "cell", "count", "internal", "switching",
                                                         "leakage", "total mW"))
        ranked = sorted(cells.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
        for (kind, cell), (count, internal, switching, cell_leakage) in ranked[:arguments.cells]:
            print("%-16s %-24s %7d %10.3f %10.3f %10.3f %10.3f" % (kind, cell, count, mw(internal), mw(switching),
                                                                   mw(cell_leakage), mw(internal + switching + cell_leakage)))
    if arguments.top:
        print()
        print("%-56s %-24s %10s %10s" % ("instance", "cell", "switching", "total mW"))
        ranked = sorted((item for item in instances if STANDARD_CELL.match(item[1])), key=lambda item: -item[2][3])
        for name, cell, values in ranked[:arguments.top]:
            print("%-56s %-24s %10.4f %10.4f" % (name[:56], cell, mw(values[1]), mw(values[3])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
