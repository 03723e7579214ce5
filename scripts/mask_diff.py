#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_diff.py
# Layers that differ between two GDS files
# ----------------------------------------------------------------------

"""Compares two GDS files layer by layer. The top cells' own shapes and
the instances they place (routing vias and standard cells) show where
the files differ, and around those places each layer is flattened in
both files and compared. A layer whose XOR there is not empty is a mask
that the change needs anew."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--names", required=True, help="the kit's KLayout layer properties (.lyp)")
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

    def instances(layout, top):
        placed = {}
        for instance in top.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.trans), str(instance.cplx_trans))
            placed[key] = placed.get(key, 0) + 1
        return placed

    start_placed = instances(start, start_top)
    new_placed = instances(new, new_top)
    changed_instances = {}
    for key in set(start_placed) | set(new_placed):
        count = new_placed.get(key, 0) - start_placed.get(key, 0)
        if count:
            changed_instances[key[0]] = changed_instances.get(key[0], 0) + abs(count)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Places that differ, as boxes 1 um wide around each changed shape
    places = db.Region()
    for key in sorted(keys):
        regions = []
        for layout, top in ((start, start_top), (new, new_top)):
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        places += (regions[0] ^ regions[1]).extents()
    for layout, top, placed, other in ((start, start_top, start_placed, new_placed),
                                       (new, new_top, new_placed, start_placed)):
        for instance in top.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.trans), str(instance.cplx_trans))
            if placed.get(key, 0) != other.get(key, 0):
                places.insert(instance.bbox())
    grow = int(round(1.0 / start.dbu))
    places = places.sized(grow).merged()

    changed = []
    print("%-16s %8s %14s" % ("layer", "gds", "xor um2"))
    for key in sorted(keys):
        area = 0
        for box in [polygon.bbox() for polygon in places.each()]:
            regions = []
            for layout, top in ((start, start_top), (new, new_top)):
                index = layout.find_layer(key[0], key[1])
                region = db.Region()
                if index is not None:
                    region = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
                regions.append(region)
            area += (regions[0] ^ regions[1]).area()
        area *= start.dbu * start.dbu
        name = names.get(key, "%d/%d" % key)
        if area > 0:
            changed.append(name)
        print("%-16s %8s %14.4f" % (name, "%d/%d" % key, area))
    for name, count in sorted(changed_instances.items()):
        print("instances of %s changed: %d" % (name, count))
    print("places compared %d" % places.count())
    print("changed layers %d: %s" % (len(changed), " ".join(changed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
