#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_splice.py
# Changed nets' routes spliced into the edited DEF
# ----------------------------------------------------------------------

"""Replaces the NETS entries of the changed nets in the edited DEF by
their entries in the routing session's DEF, and keeps every other line
of the edited DEF as it is."""

import argparse
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, with their line spans."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            raise SystemExit(f"eco_splice: unread line {index + 1}: {line.strip()[:60]}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = (first, index + 1)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [line.strip() for line in open(args.nets) if line.strip()]

    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    missing = [name for name in changed if name not in edited_entries or name not in routed_entries]
    if missing:
        raise SystemExit(f"eco_splice: {len(missing)} changed nets missing, first {missing[0]}")
    unrouted = [name for name in changed
                if not any("ROUTED" in line for line in routed[slice(*routed_entries[name])])]
    replacement = {}
    for name in changed:
        first, last = routed_entries[name]
        replacement[edited_entries[name][0]] = (edited_entries[name][1], routed[first:last])

    out = []
    index = 0
    while index < len(edited):
        if index in replacement:
            end, lines = replacement[index]
            out.extend(lines)
            index = end
            continue
        out.append(edited[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_splice: {len(changed)} nets spliced, {len(unrouted)} without a route")
    for name in unrouted:
        print(f"  unrouted {name}")


if __name__ == "__main__":
    sys.exit(main())
