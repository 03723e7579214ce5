#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_view_adjust.py
# Derated checks and early outputs of a timing view
# ----------------------------------------------------------------------

import argparse
import re
import sys

CHECK_TYPE = re.compile(r"(setup|hold)_(rising|falling)$")
CLOCKED_TYPE = re.compile(r"(rising|falling)_edge$")


def fail(message):
    sys.exit(f"handoff view adjust: {message}")


def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces")


def groups(text, keyword, start=0, end=None):
    end = len(text) if end is None else end
    pattern = re.compile(r"\b(?:" + keyword + r")\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    found = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = group_end(text, match.start())
        found.append((match.group(1), match.start(), close))
        position = close


def shifted(block, tables, shifts):
    """The timing group with every value of each named table moved by its shift."""
    def move(match):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                      lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(0))
    pieces = []
    position = 0
    for table, start, end in groups(block, "|".join(tables)):
        keyword = re.match(r"\w+", block[start:end]).group(0)
        shift = shifts[keyword]
        values = re.search(r"values\s*\((.*?)\)\s*;", block[start:end], re.S)
        if not values:
            fail(f"{keyword} table without values")
        pieces.append(block[position:start + values.start(1)])
        pieces.append(re.sub(r"\"[^\"]*\"", move, values.group(1)))
        position = start + values.end(1)
    pieces.append(block[position:])
    return "".join(pieces)


def read_adjustments(path):
    checks = {}
    outputs = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "check" and len(fields) == 5:
                checks[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "output" and len(fields) == 6:
                outputs[(fields[1], fields[2])] = tuple(float(field) for field in fields[3:])
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return checks, outputs


def table_value(block, table, load):
    """The table's value at the load, interpolated as the timer does."""
    found = groups(block, table)
    if len(found) != 1:
        fail(f"{len(found)} {table} tables in one arc")
    body = block[found[0][1]:found[0][2]]
    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                    re.search(r"values\s*\((.*?)\)", body, re.S).group(1))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    if not index:
        if len(values) != 1:
            fail(f"{table} table without an index")
        return values[0]
    if re.search(r"index_2", body):
        fail(f"{table} table of two axes")
    points = [float(value) for value in index.group(1).split(",")]
    if len(points) != len(values) or len(points) < 2:
        fail(f"{table} table of {len(points)} points and {len(values)} values")
    low = 0
    while low < len(points) - 2 and load > points[low + 1]:
        low += 1
    fraction = (load - points[low]) / (points[low + 1] - points[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="model as written")
    parser.add_argument("--adjust", required=True, help="port figures of the same session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = open(args.view).read()
    checks, outputs = read_adjustments(args.adjust)

    edits = []
    derated = 0
    moved = 0
    largest = {"check": (0.0, ""), "output": (0.0, "")}
    for name, start, end in groups(view, "pin"):
        head = view[start:end]
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.]+)", head)
        for _, arc_start, arc_end in groups(view, "timing", view.index("{", start) + 1, end):
            block = view[arc_start:arc_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            kind = kind.group(1) if kind else ""
            if CHECK_TYPE.match(kind):
                check = kind.split("_")[0]
                shifts = {}
                for edge in ("rise", "fall"):
                    if not re.search(rf"\b{edge}_constraint\s*\(", block):
                        continue
                    if (name, check, edge) not in checks:
                        fail(f"no derated {check} figure of {name} at {edge}")
                    shifts[f"{edge}_constraint"] = checks[(name, check, edge)]
                    if abs(shifts[f"{edge}_constraint"]) > largest["check"][0]:
                        largest["check"] = (abs(shifts[f"{edge}_constraint"]), f"{name} {check} {edge}")
                edits.append((arc_start, arc_end, shifted(block, shifts.keys(), shifts)))
                derated += 1
            elif CLOCKED_TYPE.match(kind):
                if not capacitance:
                    fail(f"no capacitance of {name}")
                late = {}
                early = {}
                for edge in ("rise", "fall"):
                    if (name, edge) not in outputs:
                        fail(f"no clock-to-output time of {name} at {edge}")
                    latest, earliest, load = outputs[(name, edge)]
                    value = table_value(block, f"cell_{edge}", float(capacitance.group(1)) + load)
                    late[f"cell_{edge}"] = latest - value
                    early[f"cell_{edge}"] = earliest - value
                    if abs(latest - value) > largest["output"][0]:
                        largest["output"] = (abs(latest - value), f"{name} {edge}")

                # The timer joins two arcs of one type between the same pins
                # unless they differ in a condition, so the early copy carries
                # an SDF condition that always holds.
                indent = view[view.rindex("\n", 0, arc_start) + 1:arc_start]
                copy = shifted(block, early.keys(), early)
                copy = re.sub(r"(timing_type\s*:\s*\w+\s*;)", r"\1\n" + indent + "  sdf_cond : \"1'b1\";", copy, count=1)
                edits.append((arc_start, arc_end, shifted(block, late.keys(), late) + "\n" + indent + copy))
                moved += 1

    if derated == 0:
        fail(f"no check arc in {args.view}")

    pieces = []
    position = 0
    for start, end, text in sorted(edits, key=lambda edit: edit[0]):
        pieces.append(view[position:start])
        pieces.append(text)
        position = end
    pieces.append(view[position:])

    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"handoff view adjust: {derated} check arcs derated, largest shift {largest['check'][0]:.2f} ps "
          f"({largest['check'][1]}), {moved} outputs moved, largest {largest['output'][0]:.2f} ps ({largest['output'][1]})")


if __name__ == "__main__":
    main()
