#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_view_arcs.py
# Output arcs of a timing view from a second model
# ----------------------------------------------------------------------

"""Replaces the clock-to-output arcs of each output pin in a timing view
by those of a second view of the same block, written with every divided
clock timed on its master. Templates are matched by their contents."""

import argparse
import re
import sys

CLOCKED_TYPES = ("rising_edge", "falling_edge")


def fail(message):
    sys.exit(f"handoff view arcs: {message}")


def group_end(text, start):
    """Index after the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces")


def groups(text, keyword, start=0, end=None):
    """(name, start, end) of each group 'keyword(name) {...}' in text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    found = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = group_end(text, match.start())
        found.append((match.group(1), match.start(), close))
        position = close


def templates(text):
    found = {}
    for name, start, end in groups(text, "lu_table_template"):
        body = text[text.index("{", start) + 1:end - 1]
        found[name] = (start, end, re.sub(r"\s+", " ", body).strip())
    return found


def output_pins(text):
    """Output pin name to (start, end, [(start, end, timing_type)])."""
    pins = {}
    for name, start, end in groups(text, "pin"):
        body_start = text.index("{", start) + 1
        arcs = []
        for _, arc_start, arc_end in groups(text, "timing", body_start, end):
            kind = re.search(r"timing_type\s*:\s*(\w+)", text[arc_start:arc_end])
            arcs.append((arc_start, arc_end, kind.group(1) if kind else ""))
        head_end = arcs[0][0] if arcs else end
        if re.search(r"direction\s*:\s*output", text[body_start:head_end]):
            pins[name] = (start, end, arcs)
    return pins


def first_value(text):
    match = re.search(r"values\s*\(\s*\"\s*(-?[\d.]+)", text)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="timing view as written")
    parser.add_argument("--arcs", required=True, help="view with divided clocks on their master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = open(args.view).read()
    arcs = open(args.arcs).read()

    view_templates = templates(view)
    arcs_templates = templates(arcs)
    if not view_templates:
        fail(f"no table template in {args.view}")
    by_body = {body: name for name, (_, _, body) in view_templates.items()}
    added = []
    renamed = {}
    for name, (_, _, body) in arcs_templates.items():
        if body in by_body:
            renamed[name] = by_body[body]
            continue
        new_name = f"template_{len(view_templates) + len(added) + 1}"
        while new_name in view_templates:
            new_name += "_outputs"
        start, end, _ = arcs_templates[name]
        added.append(f"  lu_table_template({new_name}) {{" + arcs[start:end].split("{", 1)[1])
        renamed[name] = new_name
        by_body[body] = new_name

    view_pins = output_pins(view)
    arcs_pins = output_pins(arcs)
    if not view_pins:
        fail(f"no output pin in {args.view}")
    if set(view_pins) != set(arcs_pins):
        fail(f"output pins differ: {sorted(set(view_pins) ^ set(arcs_pins))[:5]}")

    template_use = re.compile(r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)")

    edits = []
    changed = []
    for name, (_, pin_end, view_arcs) in view_pins.items():
        old = [arc for arc in view_arcs if arc[2] in CLOCKED_TYPES]
        new = [arc for arc in arcs_pins[name][2] if arc[2] in CLOCKED_TYPES]
        if old and not new:
            fail(f"{name} has no clock-to-output arc in {args.arcs}")
        if not old and not new:
            continue
        new_text = []
        for arc_start, arc_end, _ in new:
            block = arcs[arc_start:arc_end]
            block = template_use.sub(lambda m: f"{m.group(1)}({renamed.get(m.group(2), m.group(2))})", block)
            new_text.append(block)
        old_values = sorted(v for v in (first_value(view[s:e]) for s, e, _ in old) if v is not None)
        new_values = sorted(v for v in (first_value(t) for t in new_text) if v is not None)
        if old_values != new_values:
            difference = max((abs(a - b) for a, b in zip(old_values, new_values)), default=0.0)
            changed.append((difference, name))
        indent = "\n      "
        if old:
            edits.append((old[0][0], old[-1][1], indent.join(new_text), old))
        else:
            edits.append((pin_end - 1, pin_end - 1, indent.join(new_text) + "\n    ", []))

    pieces = []
    position = 0
    for start, end, text, _ in sorted(edits, key=lambda edit: edit[0]):
        # Only clocked arcs may lie between the first and last one replaced.
        for _, arc_start, arc_end in groups(view, "timing", start, end):
            kind = re.search(r"timing_type\s*:\s*(\w+)", view[arc_start:arc_end])
            if not kind or kind.group(1) not in CLOCKED_TYPES:
                fail("clock-to-output arcs are not consecutive")
        pieces.append(view[position:start])
        pieces.append(text)
        position = end
    pieces.append(view[position:])
    merged = "".join(pieces)

    if added:
        last_end = max(end for _, end, _ in view_templates.values())
        merged = merged[:last_end] + "\n" + "\n".join(added) + merged[last_end:]

    note = "  /* Clock-to-output arcs by scripts/handoff_view_arcs.py, with divided clocks timed on their master. */\n"
    library = re.search(r"library\s*\([^)]*\)\s*\{\n", merged)
    if not library:
        fail(f"no library group in {args.view}")
    merged = merged[:library.end()] + note + merged[library.end():]

    with open(args.out, "w") as out:
        out.write(merged)
    changed.sort(reverse=True)
    largest = f", largest {changed[0][0]:.2f} ps on {changed[0][1]}" if changed else ""
    print(f"handoff view arcs: {len(view_pins)} outputs, {len(changed)} changed{largest}, "
          f"{len(added)} templates added")


if __name__ == "__main__":
    main()
