#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py
# DRC markers per rule on windows two runs share
# ----------------------------------------------------------------------

"""Counts the markers of two sign-off DRC runs (OUT/drc/violations.txt)
inside the windows that both drew. A window is the 10 um square centred
on the V1 shapes of its GDS. Needs the klayout module."""

import collections
import glob
import math
import os
import sys

import klayout.db as db


def grid(die):
    """Columns, rows and square size of sign-off's grid on the die box in um."""
    left, bottom, right, top = die
    columns, rows = math.ceil((right - left) / 10), math.ceil((top - bottom) / 10)
    return columns, rows, (right - left) / columns, (top - bottom) / rows


def square(die, i, j):
    _, _, width, height = grid(die)
    return (die[0] + i * width, die[1] + j * height, die[0] + (i + 1) * width, die[1] + (j + 1) * height)


def windows(drc_dir, die=None):
    """Window squares by key. Given the die box in um, each window is the
    square of sign-off's grid that holds its centre: the die cut into equal
    parts of at most 10 um each way."""
    found = {}
    for gds in glob.glob(os.path.join(drc_dir, "window*.gds")):
        layout = db.Layout()
        layout.read(gds)
        box = layout.top_cell().dbbox_per_layer(layout.layer(21, 0))
        if box.empty():
            sys.exit(f"drc_windows: no V1 shape in {gds}")
        x, y = (box.left + box.right) / 2, (box.bottom + box.top) / 2
        if die is None:
            found[(round(x), round(y))] = (x - 5, y - 5, x + 5, y + 5)
            continue
        columns, rows, width, height = grid(die)
        i = min(columns - 1, max(0, math.floor((x - die[0]) / width)))
        j = min(rows - 1, max(0, math.floor((y - die[1]) / height)))
        found[(i, j)] = square(die, i, j)
    if not found:
        sys.exit(f"drc_windows: no window in {drc_dir}")
    return found


def count(drc_dir, squares):
    counts = collections.Counter()
    with open(os.path.join(drc_dir, "violations.txt")) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_windows: {drc_dir}/violations.txt:{number} unparsed: {line.strip()}")
            rule, x1, y1, x2, y2 = fields
            x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
            if any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in squares):
                counts[rule] += 1
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_windows.py FIRST_DRC_DIR SECOND_DRC_DIR")
    first, second = sys.argv[1:]
    first_windows, second_windows = windows(first), windows(second)
    common = sorted(set(first_windows) & set(second_windows))
    print(f"windows {len(first_windows)} {len(second_windows)} common {len(common)}")
    first_counts = count(first, [first_windows[key] for key in common])
    second_counts = count(second, [second_windows[key] for key in common])
    print(f"{'rule':16s} {'first':>8s} {'second':>8s}")
    for rule in sorted(set(first_counts) | set(second_counts)):
        rise = "  rise" if second_counts[rule] > first_counts[rule] else ""
        print(f"{rule:16s} {first_counts[rule]:8d} {second_counts[rule]:8d}{rise}")
    print(f"{'total':16s} {sum(first_counts.values()):8d} {sum(second_counts.values()):8d}")


if __name__ == "__main__":
    main()
