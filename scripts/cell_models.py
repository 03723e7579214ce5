#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_models.py
# Cell models of every flavour from the kit's RVT ones
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

UNIT = re.compile(r"\b(primitive|module)\s+(\w+).*?\bend\1\b", re.S)
RVT_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")
FLOP_OUTPUT = re.compile(r"^(\s*buf)\s*(\(\s*QN?\s*,\s*int_fwire_IQN?\s*\)\s*;)", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="folder of the RVT models")
parser.add_argument("--flavours", nargs="+", default=["L", "SL", "R"])
parser.add_argument("--skip", nargs="*", default=[], help="files whose modules are kept out")
parser.add_argument("--clock-to-output", default="0.05", help="flop output delay in ns")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Modules defined elsewhere
defined = set()
for path in args.skip:
    defined.update(name for kind, name in
                   ((m.group(1), m.group(2)) for m in UNIT.finditer(open(path).read()))
                   if kind == "module")

# Kit units, first definition wins
primitives = {}
modules = {}
sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))
sources += sorted(set(glob.glob(os.path.join(args.models, "*.v"))) - set(sources))
for path in sources:
    for match in UNIT.finditer(open(path).read()):
        kind, name = match.group(1), match.group(2)
        table = primitives if kind == "primitive" else modules
        table.setdefault(name, match.group(0))
if not any(name.startswith("SDFHx1_") for name in modules):
    sys.exit(f"cell_models: no SDFHx1 model under {args.models}")

# The models have zero delay once their specify paths are off, so a flop
# deep in the clock tree would sample its neighbour's new output. A small
# clock-to-output delay on every flop keeps the shift order.
units = list(primitives.values())
for name, text in modules.items():
    if "altos_dff" in text:
        text = FLOP_OUTPUT.sub(rf"\1 #({args.clock_to_output}) \2", text)
    for flavour in args.flavours:
        renamed = RVT_NAME.sub(rf"\1_ASAP7_75t_{flavour}", text)
        if RVT_NAME.sub(rf"\1_ASAP7_75t_{flavour}", name) not in defined:
            units.append(renamed)

with open(args.output, "w") as out:
    out.write("`timescale 1ns/10ps\n\n")
    for text in units:
        out.write(text + "\n\n")
print(f"cell_models: {len(primitives)} primitives, {len(units) - len(primitives)} modules")
