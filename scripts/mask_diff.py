#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_diff.py
# Layers that differ between two GDS files
# ----------------------------------------------------------------------

"""Compares two GDS files layer by layer, flattened from their top cells,
and prints the area of the XOR of each layer. A layer with a non-zero
XOR is a mask that the change needs anew."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--names", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(args.names).read()):
        names[(int(layer), int(datatype))] = "_".join(name.split())

    layouts = []
    for path in (args.start, args.new):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, new = layouts
    start_top, new_top = start.top_cell(), new.top_cell()
    if start_top is None or new_top is None:
        raise SystemExit("mask_diff: a file has no single top cell")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = 0
    print("%-16s %8s %14s" % ("layer", "gds", "xor um2"))
    for key in sorted(keys):
        regions = []
        for layout, top in ((start, start_top), (new, new_top)):
            index = layout.find_layer(key[0], key[1])
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
            region.merged_semantics = True
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        name = names.get(key, "")
        if area > 0:
            changed += 1
        print("%-16s %8s %14.4f" % (name or "-", "%d/%d" % key, area))
    print("changed layers %d" % changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
