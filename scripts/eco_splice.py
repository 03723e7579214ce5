#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_splice.py
# Changed nets' routes spliced into the edited DEF
# ----------------------------------------------------------------------

"""Replaces the NETS entries of the changed nets in the edited DEF by
their entries in the routing session's DEF, and keeps every other line
of the edited DEF as it is. A tapped net keeps its edited entry, old
wires included, and gains the routes of its new branches."""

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
    parser.add_argument("--taps", required=True)
    parser.add_argument("--drc", required=True, help="the routing session's rule report")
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
    taps = {line.split()[0] for line in open(args.taps) if line.strip()}

    # In the routing session a tapped net's old wires belong to a twin
    # net NAME_old, so the old via on the driver pin reads as a short
    # between the two and as a small M1 piece of the twin. Those vanish
    # once the twins are one net again, and any other violation stops.
    kept = 0
    for violation in open(args.drc).read().split("violation type: ")[1:]:
        kind = violation.split("\n")[0].strip()
        names = {word[4:] for word in violation.split() if word.startswith("net:")}
        owners = {name[:-4] if name.endswith("_old") else name for name in names}
        if kind in ("Short", "Min Area") and len(owners) == 1 and owners <= taps \
                and any(name.endswith("_old") for name in names):
            kept += 1
            continue
        raise SystemExit(f"eco_splice: rule violation of the changed nets: {kind} {sorted(names)}")
    stray = sorted(taps - set(changed))
    if stray:
        raise SystemExit(f"eco_splice: tapped nets not among the changed ones, first {stray[0]}")

    replacement = {}
    for name in changed:
        first, last = routed_entries[name]
        lines = routed[first:last]
        if name in taps:
            start = next((i for i, line in enumerate(lines) if "+ ROUTED" in line), None)
            if start is None:
                raise SystemExit(f"eco_splice: the branches of {name} have no route")
            branch = [lines[start].replace("+ ROUTED", "NEW", 1)] + lines[start + 1:]
            old = edited[slice(*edited_entries[name])]
            if not any("ROUTED" in line for line in old):
                raise SystemExit(f"eco_splice: tapped net {name} has no old route")
            old[-1] = old[-1].rstrip()[:-1].rstrip()
            lines = old + branch
        replacement[edited_entries[name][0]] = (edited_entries[name][1], lines)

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
    print(f"eco_splice: {len(changed)} nets spliced, {len(taps)} of them tapped, {len(unrouted)} without a route, "
          f"{kept} violations between a tapped net and its old wires")
    for name in unrouted:
        print(f"  unrouted {name}")


if __name__ == "__main__":
    sys.exit(main())
