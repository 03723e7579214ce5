#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_compare.py
# Flow against sign-off hold slack, endpoint by endpoint
# ----------------------------------------------------------------------

import argparse
import csv


def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for row in csv.reader(facts, delimiter="\t"):
            if len(row) > 6 and row[0] == "slack" and row[1] == "min" and row[2] == "hold":
                slack = float(row[4]) * 1000.0
                slacks[row[5]] = min(slack, slacks.get(row[5], slack))
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


parser = argparse.ArgumentParser()
parser.add_argument("--compare", required=True, help="output of hold_compare.tcl")
parser.add_argument("--facts", required=True, help="sign-off's sta.tsv of the same mode at FF")
parser.add_argument("--below", type=float, default=30.0,
                    help="endpoints whose flow slack is under this, in ps")
args = parser.parse_args()

signoff = signoff_slacks(args.facts)
rows = []
with open(args.compare) as compare:
    for row in csv.DictReader(compare, delimiter="\t"):
        if row["endpoint"] in signoff and row["signoff_spef_ps"]:
            rows.append((row["endpoint"], float(row["flow_ps"]),
                         float(row["signoff_spef_ps"]), signoff[row["endpoint"]]))

near = [row for row in rows if row[1] < args.below]
print(f"{len(rows)} endpoints in both, {len(near)} under {args.below:.0f} ps on the flow's extraction")
print(f"{'difference, flow less sign-off':34s} {'spef ps':>9s} {'sign-off ps':>12s}")
spef_gap = [row[1] - row[2] for row in near]
tool_gap = [row[1] - row[3] for row in near]
for label, share in (("median", 0.5), ("90th percentile", 0.9), ("99th percentile", 0.99),
                     ("99.9th percentile", 0.999)):
    print(f"{label:34s} {percentile(spef_gap, share):9.2f} {percentile(tool_gap, share):12.2f}")
print(f"{'largest':34s} {max(spef_gap):9.2f} {max(tool_gap):12.2f}")
print(f"{'smallest':34s} {min(spef_gap):9.2f} {min(tool_gap):12.2f}")
print(f"worst flow {min(row[1] for row in rows):.2f} ps, worst sign-off {min(row[3] for row in rows):.2f} ps")
print("largest differences on sign-off's timing:")
for row in sorted(near, key=lambda row: row[3] - row[1])[:8]:
    print(f"  {row[0]:60s} flow {row[1]:7.2f}  sign-off {row[3]:7.2f}")
