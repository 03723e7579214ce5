#!/usr/bin/env python3
# ----------------------------------------------------------------------
# outline_table.py
# Die, signal pins and M9 straps of a layout
# ----------------------------------------------------------------------

import argparse
import re
import sys

STRAP_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")


def sections(path):
    """Lines of the DIEAREA statement and of the PINS and SPECIALNETS sections."""
    die = None
    pins = []
    special = []
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("DIEAREA"):
                die = text
            elif text.startswith("PINS "):
                current = pins
            elif text.startswith("SPECIALNETS "):
                current = special
            elif text.startswith("END PINS") or text.startswith("END SPECIALNETS"):
                current = None
            elif current is not None:
                current.append(text)
    if die is None or not pins or not special:
        sys.exit(f"{path}: no DIEAREA, PINS or SPECIALNETS section")
    return die, pins, special


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def table(path):
    """Rows of the table: die, one row a signal pin shape, one a strap."""
    die, pin_lines, special_lines = sections(path)
    rows = [("die",) + tuple(numbers(die))]

    # Signal pins
    name = None
    supply = False
    layer = None
    shape = None
    for text in pin_lines:
        if text.startswith("- "):
            name = text.split()[1]
            supply = "USE POWER" in text or "USE GROUND" in text
            layer = None
            shape = None
        match = re.search(r"\+ LAYER (\S+) (\( .* \))", text)
        if match:
            layer = match.group(1)
            shape = tuple(numbers(match.group(2)))
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match and not supply:
            if layer is None:
                sys.exit(f"{path}: pin {name} has no shape")
            rows.append(("pin", name, layer) + shape
                        + (int(match.group(2)), int(match.group(3)), match.group(4)))

    # Straps of the supply nets on the top layer
    net = None
    for text in special_lines:
        if text.startswith("- "):
            net = text.split()[1]
        match = re.search(rf"(?:ROUTED|NEW) {STRAP_LAYER} (\d+) .*?(\( .* \))", text)
        if match and net in SUPPLY_NETS:
            points = numbers(match.group(2))
            if len(points) != 4:
                sys.exit(f"{path}: unread strap line: {text}")
            rows.append(("strap", net, STRAP_LAYER, int(match.group(1))) + tuple(points))

    return sorted(rows, key=lambda row: tuple(str(field) for field in row))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--write", help="write the table of this layout")
    parser.add_argument("--check", help="compare this layout with a table")
    parser.add_argument("--source", default="", help="what the layout is, for the table's header")
    args = parser.parse_args()

    rows = table(args.def_file)
    pins = sum(1 for row in rows if row[0] == "pin")
    straps = sum(1 for row in rows if row[0] == "strap")

    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# Die, signal pins and M9 straps, written by scripts/outline_table.py\n")
            handle.write(f"# from {args.source or args.def_file}; distances in DEF units\n")
            for row in rows:
                handle.write(" ".join(str(field) for field in row) + "\n")
        print(f"outline: {pins} pins and {straps} straps written to {args.write}")
        return 0

    if not args.check:
        parser.error("give --write or --check")

    with open(args.check) as handle:
        wanted = [tuple(line.split()) for line in handle if line.strip() and not line.startswith("#")]
    found = [tuple(str(field) for field in row) for row in rows]
    if not wanted:
        sys.exit(f"{args.check}: empty table")

    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    for row in missing[:20]:
        print("missing " + " ".join(row))
    for row in extra[:20]:
        print("extra   " + " ".join(row))
    print(f"outline: {pins} pins and {straps} straps; {len(missing)} missing, {len(extra)} extra "
          f"against {len(wanted)} rows")
    return 1 if missing or extra else 0


if __name__ == "__main__":
    sys.exit(main())
