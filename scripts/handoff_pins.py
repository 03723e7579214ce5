#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_pins.py
# Abstract and GDS pins against the finished DEF
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class ReadError(Exception):
    pass


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ReadError("DEF die area is not a rectangle: " + line.strip())
                die = box(*numbers)
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                text = []
                for pin_line in file:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                pins = parse_def_pins(" ".join(text))
                if len(pins) != count:
                    raise ReadError("DEF names %d pins and holds %d" % (count, len(pins)))
                break
    if units is None or die is None:
        raise ReadError("DEF has no units or die area ahead of its pins")
    return units, die, pins


def parse_def_pins(text):
    pins = {}
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ReadError("unparsed DEF pin text: " + entry.strip()[:80])
        name = words[1].replace("\\", "")
        direction = "INPUT"
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers:
                continue
            if not place:
                raise ReadError("DEF pin %s has a shape but no place" % name)
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in layers:
                ax, ay = turn(int(x0), int(y0))
                bx, by = turn(int(x1), int(y1))
                shapes.append((layer,) + box(ax + x, ay + y, bx + x, by + y))
        pins[name] = (direction, sorted(shapes))
    return pins


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path, macro):
    units = None
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    in_port = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
                pins[pin] = ["INOUT", []]
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                if units is None:
                    raise ReadError("LEF has no database units ahead of its shapes")
                numbers = [round(float(value) * units) for value in words[1:5]]
                pins[pin][1].append((layer,) + box(*numbers))
            elif pin and in_port and words[0] == "POLYGON":
                raise ReadError("LEF pin %s has a polygon, which this check does not compare" % pin)
            elif pin and words[0] == "END" and len(words) == 1:
                in_port = False
            elif pin and words[0] == "END" and words[1].replace("\\", "") == pin:
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                break
    if size is None:
        raise ReadError("LEF has no macro %s" % macro)
    outline = (0, 0, round(size[0] * units), round(size[1] * units))
    return units, outline, {name: (value[0], sorted(value[1])) for name, value in pins.items()}


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

def read_gds(path, macro):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        raise ReadError("GDS top cells are %s, not %s alone" % (tops, macro))
    top = layout.top_cell()
    box_um = top.dbbox()
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            point = shape.text_dtrans.disp
            labels[shape.text_string].append((point.x, point.y))
    return (box_um.left, box_um.bottom, box_um.right, box_um.top), labels


def side(shapes, outline):
    x0, y0, x1, y1 = outline
    sides = set()
    for _, a, b, c, d in shapes:
        if a == x0:
            sides.add("west")
        if c == x1:
            sides.add("east")
        if b == y0:
            sides.add("south")
        if d == y1:
            sides.add("north")
    return "+".join(sorted(sides)) if sides else "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--tolerance-nm", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        lef_units, lef_outline, lef_pins = read_lef(arguments.lef, arguments.macro)
        def_units, def_die, def_pins = read_def(arguments.def_file)
        if arguments.gds:
            gds_box, gds_labels = read_gds(arguments.gds, arguments.macro)
    except (OSError, ReadError, ValueError, KeyError, ImportError, RuntimeError) as error:
        print("handoff pins: cannot read the views: %s" % error)
        return 1

    scale = lef_units / def_units
    shift_x, shift_y = def_die[0], def_die[1]

    def moved(shapes):
        return sorted((layer, round((a - shift_x) * scale), round((b - shift_y) * scale),
                       round((c - shift_x) * scale), round((d - shift_y) * scale))
                      for layer, a, b, c, d in shapes)

    def_outline = moved([("", *def_die)])[0][1:]
    tolerance = arguments.tolerance_nm * lef_units / 1000.0
    faults = []

    if any(abs(a - b) > tolerance for a, b in zip(lef_outline, def_outline)):
        faults.append("outline: abstract %s, DEF %s" % (lef_outline, def_outline))

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append("%s: in the DEF only" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append("%s: in the abstract only" % name)

    sides = collections.Counter()
    layers = collections.Counter()
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        def_shapes = moved(def_shapes)
        if def_direction != lef_direction:
            faults.append("%s: direction %s in the abstract, %s in the DEF" % (name, lef_direction, def_direction))
        if not lef_shapes:
            faults.append("%s: no shape in the abstract" % name)
            continue
        if len(def_shapes) != len(lef_shapes):
            faults.append("%s: %d shapes in the abstract, %d in the DEF" % (name, len(lef_shapes), len(def_shapes)))
            continue
        for lef_shape, def_shape in zip(lef_shapes, def_shapes):
            if lef_shape[0] != def_shape[0]:
                faults.append("%s: layer %s in the abstract, %s in the DEF" % (name, lef_shape[0], def_shape[0]))
                break
            if any(abs(a - b) > tolerance for a, b in zip(lef_shape[1:], def_shape[1:])):
                faults.append("%s: box %s in the abstract, %s in the DEF" % (name, lef_shape[1:], def_shape[1:]))
                break
        lef_side = side(lef_shapes, lef_outline)
        def_side = side(def_shapes, def_outline)
        if lef_side != def_side:
            faults.append("%s: side %s in the abstract, %s in the DEF" % (name, lef_side, def_side))
        sides[def_side] += 1
        layers[def_shapes[0][0]] += 1

    # The layout carries one label for each pin, placed on one of its shapes.
    if arguments.gds:
        box_dbu = tuple(round(value * lef_units) for value in gds_box)
        if any(abs(a - b) > tolerance for a, b in zip(box_dbu, def_outline)):
            faults.append("GDS extent %s, DEF die %s" % (box_dbu, def_outline))
        for name in sorted(set(def_pins) - set(gds_labels)):
            faults.append("%s: no label in the GDS" % name)
        for name in sorted(set(gds_labels) - set(def_pins)):
            faults.append("%s: a GDS label of no pin" % name)
        for name in sorted(set(def_pins) & set(gds_labels)):
            shapes = moved(def_pins[name][1])
            for x, y in gds_labels[name]:
                x, y = round(x * lef_units), round(y * lef_units)
                if not any(a - tolerance <= x <= c + tolerance and b - tolerance <= y <= d + tolerance
                           for _, a, b, c, d in shapes):
                    faults.append("%s: GDS label at (%d, %d) off its DEF shapes" % (name, x, y))
                    break
        print("handoff pins: %d pin labels in the GDS" % len(gds_labels))

    print("handoff pins: %d pins in the DEF, %d in the abstract, outline %.3f x %.3f um"
          % (len(def_pins), len(lef_pins), lef_outline[2] / lef_units, lef_outline[3] / lef_units))
    print("handoff pins: sides " + ", ".join("%s %d" % item for item in sorted(sides.items())))
    print("handoff pins: layers " + ", ".join("%s %d" % item for item in sorted(layers.items())))
    for fault in faults[:20]:
        print("handoff pins: " + fault)
    if faults:
        print("handoff pins: FAIL, %d differences beyond %.1f nm" % (len(faults), arguments.tolerance_nm))
        return 1
    print("handoff pins: pass, names, directions, layers, sides and boxes agree within %.1f nm%s"
          % (arguments.tolerance_nm, ", GDS labels on their pins" if arguments.gds else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
