#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rail_current.py
# Cell current per um of supply rail from sign-off power
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--window", type=float, default=5.4, help="rail length in um")
parser.add_argument("--edge", type=float, default=5.0, help="width of the west edge band in um")
args = parser.parse_args()

watts = {}
with open(args.instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        if not row["cell"].startswith("fakeram"):
            watts[row["instance"].replace("\\", "")] = float(row["total_w"])

units = 1000
sizes = {}
places = {}
core_left = None
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(args.def_file) as stream:
    in_components = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW ") and core_left is None:
            core_left = int(line.split()[3]) / units
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (int(x) / units, int(y) / units)

# A cell draws its whole current from the rail of one net at one row edge
# and returns it on the other net at the other edge, so both edges of its
# row are charged with it.
row = 0.27
bins = collections.defaultdict(float)
edge = collections.defaultdict(float)
for name, power in watts.items():
    if name not in places:
        continue
    x, y = places[name]
    rail = round(y / row)
    amps = power / args.volts
    bins[(rail, int(x // args.window))] += amps
    bins[(rail + 1, int(x // args.window))] += amps
    if core_left is not None and x < core_left + args.edge:
        edge[rail] += amps
        edge[rail + 1] += amps

density = sorted((amps / args.window * 1e6 for amps in bins.values()), reverse=True)
total = sum(watts.values()) / args.volts
print(f"cells {total * 1e3:.1f} mA over {len(bins)} rail windows of {args.window} um")
for share in (0.5, 0.9, 0.99, 0.999):
    print(f"  {100 * share:g}% of windows below {density[int((1 - share) * len(density))]:.2f} uA/um")
print(f"  highest {density[0]:.2f} uA/um")
if edge:
    print(f"  west {args.edge:g} um of a rail: at most {max(edge.values()) / args.edge * 1e6:.2f} uA/um")
