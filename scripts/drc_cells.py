#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_cells.py
# DRC markers of one rule by the cell that holds them
# ----------------------------------------------------------------------

"""Counts, on the DRC windows that two sign-off runs share, the markers of
the given rules that lie inside each standard cell of a finished DEF, and
gives the number of cells of each master by their marker counts. Needs
the klayout module (through drc_windows.py)."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("drc_cells: no macro size in the LEFs")
    return sizes


def placed_cells(def_path, sizes):
    cells = []
    scale = None
    statement = ""
    inside = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement, re.S)
            statement = ""
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            left, bottom = int(x) / scale, int(y) / scale
            cells.append((name, master, left, bottom, left + width, bottom + height, orientation))
    if scale is None or not cells:
        sys.exit(f"drc_cells: no placed cell in {def_path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="sign-off DRC folder of the layout")
    parser.add_argument("--other", required=True, help="sign-off DRC folder of the run to share windows with")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--masters", default=".*", help="regular expression of the masters counted")
    parser.add_argument("--offsets", type=int, default=12, help="most frequent marker places in a cell to list")
    args = parser.parse_args()

    windows = drc_windows.windows(args.drc)
    other = drc_windows.windows(args.other)
    squares = [windows[key] for key in sorted(set(windows) & set(other))]
    pattern = re.compile(args.masters)

    inside = []
    for cell in placed_cells(args.def_path, macro_sizes(args.lef)):
        name, master, left, bottom, right, top, _ = cell
        if pattern.match(master) and any(s[0] <= left and right <= s[2] and s[1] <= bottom and top <= s[3]
                                         for s in squares):
            inside.append(cell)

    markers = collections.defaultdict(collections.Counter)
    offsets = collections.Counter()
    outside = collections.Counter()
    with open(os.path.join(args.drc, "violations.txt")) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_cells: violations.txt:{number} unparsed: {line.strip()}")
            rule = fields[0]
            if rule not in args.rules:
                continue
            x = (float(fields[1]) + float(fields[3])) / 2
            y = (float(fields[2]) + float(fields[4])) / 2
            if not any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in squares):
                continue
            holder = next((cell for cell in inside if cell[2] <= x <= cell[4] and cell[3] <= y <= cell[5]), None)
            if holder:
                markers[holder[0]][rule] += 1
                short = re.sub(r"_ASAP7_75t_\w+$", "", holder[1])
                offsets[(rule, short, holder[6], round(x - holder[2], 3), round(y - holder[3], 3))] += 1
            else:
                outside[rule] += 1

    table = collections.Counter()
    for name, master, *_ in inside:
        short = re.sub(r"_ASAP7_75t_\w+$", "", master)
        table[(short,) + tuple(markers[name][rule] for rule in args.rules)] += 1

    print(f"windows {len(windows)} {len(other)} common {len(squares)}")
    print(f"cells wholly inside them {len(inside)}")
    print(f"{'master':12s} " + " ".join(f"{rule:>10s}" for rule in args.rules) + f" {'cells':>7s}")
    for key, count in sorted(table.items()):
        print(f"{key[0]:12s} " + " ".join(f"{value:10d}" for value in key[1:]) + f" {count:7d}")
    print("markers in no such cell " + ", ".join(f"{rule} {outside[rule]}" for rule in args.rules))
    print(f"{'rule':10s} {'master':12s} {'orient':6s} {'x um':>7s} {'y um':>7s} {'markers':>8s}")
    for (rule, master, orientation, x, y), count in offsets.most_common(args.offsets):
        print(f"{rule:10s} {master:12s} {orientation:6s} {x:7.3f} {y:7.3f} {count:8d}")


if __name__ == "__main__":
    main()
