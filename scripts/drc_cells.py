#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_cells.py
# DRC markers by the kit cell that holds them
# ----------------------------------------------------------------------

"""Counts, on the DRC windows that two sign-off runs share, the markers
that lie inside each cell of a finished DEF. With --cell-gds and either
--base-drc and --base-def or a --base-table it judges the new layout
against the base one instead, and exits 1 when, for any rule, the
markers outside the kit's cells or the markers per instance of a kit
cell rose. --write-base writes such a table from one run. Needs the
klayout module."""

import argparse
import collections
import hashlib
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402
import klayout.db as db  # noqa: E402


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


def die_area(def_path):
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit(f"drc_cells: the die of {def_path} is no rectangle")
                return tuple(number / scale for number in numbers)
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"drc_cells: no die area in {def_path}")


def deck_layers(drc_dir):
    """GDS layer of each layer name that the sign-off deck reads, by upper-case name."""
    path = os.path.join(drc_dir, "deck.drc")
    if not os.path.isfile(path):
        sys.exit(f"drc_cells: no {path}")
    with open(path) as deck:
        found = {name.upper(): (int(layer), int(datatype))
                 for name, layer, datatype in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", deck.read(), re.M)}
    if not found:
        sys.exit(f"drc_cells: no layer in {path}")
    return found


def drawn_layers(gds_paths):
    """Layers that each cell of the kit's GDS files draws."""
    drawn = {}
    for path in gds_paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            drawn[cell.name] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                                for index in layout.layer_indexes()
                                if not cell.begin_shapes_rec(index).at_end()}
    if not drawn:
        sys.exit("drc_cells: no cell in the kit's GDS files")
    return drawn


def rule_layers(rule, layers):
    return {layers[word] for word in rule.upper().split(".") if word in layers}


def family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def grid(left, bottom, right, top, step):
    for i in range(math.floor(left / step), math.floor(right / step) + 1):
        for j in range(math.floor(bottom / step), math.floor(top / step) + 1):
            yield i, j


def kit_digest(sizes, drawn):
    text = repr(sorted(sizes.items())) + repr(sorted((name, sorted(layers)) for name, layers in drawn.items()))
    return hashlib.sha256(text.encode()).hexdigest()[:12]


def new_window():
    return {"outside": collections.Counter(), "inside": collections.Counter(),
            "across": collections.Counter(), "cells": collections.Counter()}


def sort_windows(drc_dir, def_path, die, sizes, layers, drawn):
    """Markers and kit cells of one run, by the window of sign-off's grid
    that holds them. Summed over any set of windows, they give the figures
    of that set."""
    squares = drc_windows.windows(drc_dir, die)
    columns, rows, width, height = drc_windows.grid(die)
    tables = {key: new_window() for key in squares}

    def square_at(x, y):
        i = min(columns - 1, math.floor((x - die[0]) / width))
        j = min(rows - 1, math.floor((y - die[1]) / height))
        return (i, j) if 0 <= i and 0 <= j and x <= die[2] and y <= die[3] else None

    def whole_in(left, bottom, right, top):
        key = square_at((left + right) / 2, (bottom + top) / 2)
        box = squares.get(key)
        if box and box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3]:
            return key
        return None

    # markers by the drawn windows they touch
    markers = []
    near = collections.defaultdict(list)
    with open(os.path.join(drc_dir, "violations.txt")) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_cells: {drc_dir}/violations.txt:{number} unparsed: {line.strip()}")
            left, bottom, right, top = map(float, fields[1:])
            touched = sorted(key for key, box in squares.items()
                             if left <= box[2] and box[0] <= right and bottom <= box[3] and box[1] <= top)
            if not touched:
                continue
            x, y = (left + right) / 2, (bottom + top) / 2
            markers.append([fields[0], x, y, touched, None])
            near[(math.floor(x), math.floor(y))].append(markers[-1])

    # holders and instances
    for _, master, left, bottom, right, top, _ in placed_cells(def_path, sizes):
        whole = whole_in(left, bottom, right, top)
        if whole:
            tables[whole]["cells"][family(master)] += 1
        for key in grid(left, bottom, right, top, 1.0):
            for marker in near.get(key, ()):
                if marker[4] is None and left <= marker[1] <= right and bottom <= marker[2] <= top:
                    marker[4] = (master, whole)

    # A marker is a cell's own when the cell draws every layer that its
    # rule names. Router wires and vias over a cell are not the cell's.
    # Sign-off reports a marker on a window edge once, so it is kept on
    # the window that holds its centre, or else the first that it touches.
    for rule, x, y, touched, holder in markers:
        named = rule_layers(rule, layers)
        own = holder is not None and named and named <= drawn.get(holder[0], set())
        if own and holder[1]:
            tables[holder[1]]["inside"][(rule, family(holder[0]))] += 1
            continue
        centre = square_at(x, y)
        key = centre if centre in touched else touched[0]
        tables[key]["across" if own else "outside"][rule] += 1
    return tables


def summed(tables, keys):
    total = new_window()
    for key in keys:
        for kind, counts in tables[key].items():
            total[kind].update(counts)
    return total["outside"], total["inside"], total["across"], total["cells"]


def run_tables(drc_dir, def_path, sizes, drawn):
    die = die_area(def_path)
    layers = deck_layers(drc_dir)
    return {"die": die, "layers": layers, "kit": kit_digest(sizes, drawn),
            "windows": sort_windows(drc_dir, def_path, die, sizes, layers, drawn)}


# ----------------------------------------------------------------------
# Base table
# ----------------------------------------------------------------------

def write_table(args):
    sizes, drawn = macro_sizes(args.lef), drawn_layers(args.cell_gds)
    run = run_tables(args.drc, args.def_path, sizes, drawn)
    with open(args.def_path, "rb") as design:
        digest = hashlib.file_digest(design, "sha256").hexdigest()[:12]
    source = f"{args.label}, " if args.label else ""

    lines = ["# DRC markers and kit cells by sign-off window, written by scripts/drc_cells.py",
             f"# from {source}{os.path.normpath(args.drc)} and DEF {args.def_path} (sha256 {digest})",
             "# rows: window I,J, then I,J KIND NAME COUNT for KIND outside, inside (NAME RULE/CELL), across, cells",
             "die " + " ".join(repr(value) for value in run["die"]),
             f"kit {run['kit']}"]
    lines += [f"layer {name} {layer} {datatype}" for name, (layer, datatype) in sorted(run["layers"].items())]
    for (i, j), window in sorted(run["windows"].items()):
        lines.append(f"window {i},{j}")
        for kind in ("outside", "inside", "across", "cells"):
            for name, number in sorted(window[kind].items()):
                name = "/".join(name) if kind == "inside" else name
                lines.append(f"{i},{j} {kind} {name} {number}")
    with open(args.write_base, "w") as table:
        table.write("\n".join(lines) + "\n")

    print(f"windows {len(run['windows'])}, rows {len(lines)}, written to {args.write_base}")
    return 0


def read_table(path):
    run = {"die": None, "layers": {}, "kit": None, "windows": {}}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "die":
                    run["die"] = tuple(float(value) for value in fields[1:5])
                elif fields[0] == "kit":
                    run["kit"] = fields[1]
                elif fields[0] == "layer":
                    run["layers"][fields[1]] = (int(fields[2]), int(fields[3]))
                elif fields[0] == "window":
                    run["windows"][tuple(map(int, fields[1].split(",")))] = new_window()
                else:
                    window, kind, name, tally = fields
                    key = tuple(map(int, window.split(",")))
                    name = tuple(name.split("/")) if kind == "inside" else name
                    run["windows"][key][kind][name] += int(tally)
            except (ValueError, IndexError, KeyError):
                sys.exit(f"drc_cells: {path}:{number} unparsed: {line.strip()}")
    if run["die"] is None or run["kit"] is None or not run["layers"] or not run["windows"]:
        sys.exit(f"drc_cells: {path} lacks the die, kit, layers or windows")
    return run


# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------

def ratio(markers, cells):
    return f"{markers / cells:.6f}" if cells else "-"


def judge(args):
    sizes, drawn = macro_sizes(args.lef), drawn_layers(args.cell_gds)
    if args.base_table:
        base_run = read_table(args.base_table)
        if die_area(args.def_path) != base_run["die"]:
            sys.exit("drc_cells: the layout and the base table have different dies, so their windows differ")
        if deck_layers(args.drc) != base_run["layers"]:
            sys.exit("drc_cells: the run's deck and the base table read different layers")
        if kit_digest(sizes, drawn) != base_run["kit"]:
            sys.exit("drc_cells: the base table was written with other kit cells (LEF sizes or GDS layers)")
    else:
        if die_area(args.base_def) != die_area(args.def_path):
            sys.exit("drc_cells: the two layouts have different dies, so their windows differ")
        if deck_layers(args.base_drc) != deck_layers(args.drc):
            sys.exit("drc_cells: the two runs' decks read different layers")
        base_run = run_tables(args.base_drc, args.base_def, sizes, drawn)
    new_run = run_tables(args.drc, args.def_path, sizes, drawn)

    base_windows, new_windows = base_run["windows"], new_run["windows"]
    common = sorted(set(new_windows) & set(base_windows))
    if not common:
        sys.exit("drc_cells: the two runs share no window")
    base_outside, base_inside, base_across, base_cells = summed(base_windows, common)
    new_outside, new_inside, new_across, new_cells = summed(new_windows, common)

    print(f"windows {len(base_windows)} {len(new_windows)} common {len(common)}")
    print(f"cells wholly inside them {sum(base_cells.values())} {sum(new_cells.values())}")
    print(f"{'rule':14s} {'markers':22s} {'base':>6s} {'cells':>6s} {'per cell':>9s}"
          f" {'new':>6s} {'cells':>6s} {'per cell':>9s}")

    rises = []
    rules = sorted(set(base_outside) | set(new_outside) | set(base_across) | set(new_across)
                   | {rule for rule, _ in base_inside} | {rule for rule, _ in new_inside})
    for rule in rules:
        rise = new_outside[rule] > base_outside[rule]
        print(f"{rule:14s} {'outside cells':22s} {base_outside[rule]:6d} {'':6s} {'':9s}"
              f" {new_outside[rule]:6d} {'':6s} {'':9s}{'  rise' if rise else ''}".rstrip())
        if rise:
            rises.append(f"{rule} outside cells {base_outside[rule]} to {new_outside[rule]}")

        for cell in sorted({name for counts in (base_inside, new_inside) for r, name in counts if r == rule}):
            before, after = base_inside[(rule, cell)], new_inside[(rule, cell)]
            # The ratios are compared exactly. A cell that holds markers in
            # the new windows and has no instance in the base ones fails too.
            rise = after * base_cells[cell] > before * new_cells[cell] if base_cells[cell] else after > 0
            print(f"{rule:14s} {'in ' + cell:22s} {before:6d} {base_cells[cell]:6d} {ratio(before, base_cells[cell]):>9s}"
                  f" {after:6d} {new_cells[cell]:6d} {ratio(after, new_cells[cell]):>9s}{'  rise' if rise else ''}")
            if rise:
                rises.append(f"{rule} in {cell} {before} of {base_cells[cell]} to {after} of {new_cells[cell]} cells")

        if base_across[rule] or new_across[rule]:
            print(f"{rule:14s} {'in cells across an edge':22s} {base_across[rule]:6d} {'':6s} {'':9s}"
                  f" {new_across[rule]:6d} {'':6s} {'':9s}  not judged")

    print(f"markers outside cells {sum(base_outside.values())} {sum(new_outside.values())}, "
          f"in cells {sum(base_inside.values())} {sum(new_inside.values())}, "
          f"in cells across an edge {sum(base_across.values())} {sum(new_across.values())}")
    if rises:
        print(f"drc cells: FAIL, {len(rises)} figures rose over {len(rules)} rules")
        for line in rises:
            print(f"  {line}")
        return 1
    print(f"drc cells: PASS, no figure rose over {len(rules)} rules")
    return 0


def count(args):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="sign-off DRC folder of the layout")
    parser.add_argument("--def", dest="def_path", required=True, help="finished DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--other", help="sign-off DRC folder of the run to share windows with")
    parser.add_argument("--rules", nargs="+", help="rules counted by cell")
    parser.add_argument("--masters", default=".*", help="regular expression of the masters counted")
    parser.add_argument("--offsets", type=int, default=12, help="most frequent marker places in a cell to list")
    parser.add_argument("--base-drc", help="sign-off DRC folder of the base layout, to judge against")
    parser.add_argument("--base-def", help="finished DEF of the base layout")
    parser.add_argument("--base-table", help="table of the base run, written by --write-base, to judge against")
    parser.add_argument("--cell-gds", nargs="+", help="the kit's cell GDS files, when judging or writing a table")
    parser.add_argument("--write-base", metavar="TABLE", help="write the run's table for later judgements")
    parser.add_argument("--label", help="name of the run for the table's header")
    args = parser.parse_args()

    if args.write_base:
        if not args.cell_gds or args.base_drc or args.base_def or args.base_table or args.other or args.rules:
            parser.error("--write-base takes --cell-gds, and no base, --other or --rules")
        return write_table(args)
    if args.base_table:
        if not args.cell_gds or args.base_drc or args.base_def or args.other or args.rules:
            parser.error("--base-table takes --cell-gds, and no --base-drc, --base-def, --other or --rules")
        return judge(args)
    if args.base_drc or args.base_def:
        if not (args.base_drc and args.base_def and args.cell_gds) or args.other or args.rules:
            parser.error("judging takes --base-drc, --base-def and --cell-gds, and no --other or --rules")
        return judge(args)
    if not (args.other and args.rules):
        parser.error("counting takes --other and --rules")
    count(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
