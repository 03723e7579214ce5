#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cone.py
# Changed register cones of a patched netlist
# ----------------------------------------------------------------------

"""Finds the registers whose next state differs between a start netlist
(the finished layout's) and a resynthesized patched netlist, and lists
the gates of the patched netlist that they need and the start netlist
lacks. Nets are matched by function: every register output, macro output
and input port gets the same random patterns in both netlists, and a net
of the patched cone whose patterns equal those of a start net is taken
from the start netlist, where it is named by its driver. The gates that
remain are written as edits for the layout database."""

import argparse
import collections
import gzip
import random
import re
import sys

PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_at(text, match.end() - 1)
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise SystemExit("eco_cone: unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(f"({expression}) & MASK", function, "eval")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for kind, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        statement = re.compile(r"\b([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
        for master, name, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = normal(bit)
                elif net:
                    pins[pin] = normal(net)
            self.cells[normal(name)] = (master, pins)

    def drivers(self, library):
        driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin_direction(library, master, pin) == "output":
                    driver[net] = (name, pin)
        return driver

    def loads(self, library):
        load = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin_direction(library, master, pin) != "output":
                    load[net].append((name, pin))
        return load


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def pin_direction(library, master, pin):
    if master not in library:
        return "output" if pin in ("Q", "QN", "Y", "GCLK", "CON", "SN", "H", "L") else "input"
    return library[master][1].get(pin.split("[")[0], ("input", None))[0]


# ----------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------

class Patterns:
    """Random patterns on every net, from the same seeds for the same
    sources in both netlists."""

    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.value = {"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK}
        self.driver = netlist.drivers(library)
        self.compiled = {}
        for port in netlist.inputs:
            self.value[port] = self.source(f"port {port}")
        for name, (master, pins) in netlist.cells.items():
            if self.is_source(master):
                for pin, net in pins.items():
                    if pin_direction(library, master, pin) == "output":
                        self.value[net] = self.source(f"cell {name} {pin}")

    def source(self, key):
        return random.Random(f"{self.seed} {key}").getrandbits(PATTERN_BITS)

    def is_source(self, master):
        if master not in self.library:
            return True
        sequential, pins = self.library[master]
        if sequential:
            return True
        return not any(direction == "output" and function for direction, function in pins.values())

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"eco_cone: net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.netlist.cells[name]
            waiting = [pins[input_pin] for input_pin, (direction, _) in self.library[master][1].items()
                       if direction == "input" and input_pin in pins and pins[input_pin] not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.library[master][1][pin][1]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            inputs = {input_pin: self.value[net_name] for input_pin, net_name in pins.items()
                      if self.library[master][1].get(input_pin, ("output",))[0] == "input"}
            self.value[current] = eval(self.compiled[key], {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.value[net]


# ----------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------

def register_d(netlist, library):
    registers = {}
    for name, (master, pins) in netlist.cells.items():
        if master in library and library[master][0] and "D" in pins:
            registers[name] = pins["D"]
    return registers


def old_cone(netlist, library, driver, nets, limit):
    """Gates of the start netlist in the fan-in of the given nets, up to
    the registers, at most limit levels deep."""
    seen = set()
    front = list(nets)
    for _ in range(limit):
        following = []
        for net in front:
            if net not in driver:
                continue
            name, _ = driver[net]
            master, pins = netlist.cells[name]
            if name in seen or library.get(master, (True,))[0]:
                continue
            seen.add(name)
            following += [pins[pin] for pin, (direction, _) in library[master][1].items()
                          if direction == "input" and pin in pins]
        front = following
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="resynthesized patched netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--guard", nargs="*", default=[],
                        help="input ports that no copied gate may read")
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="eco")
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    start = Netlist(args.start)
    patched = Netlist(args.patched)
    start_patterns = Patterns(start, library, args.seed)
    patched_patterns = Patterns(patched, library, args.seed)

    # Registers whose next state changed
    start_registers = register_d(start, library)
    patched_registers = register_d(patched, library)
    missing = sorted(set(patched_registers) - set(start_registers))
    if missing:
        raise SystemExit(f"eco_cone: {len(missing)} registers missing from the start netlist, first {missing[0]}")
    changed = sorted(name for name, net in patched_registers.items()
                     if patched_patterns.of(net) != start_patterns.of(start_registers[name]))
    if not changed:
        raise SystemExit("eco_cone: no register changed")

    # Start nets by their patterns, nearest the changed registers first
    start_driver = start_patterns.driver
    near = old_cone(start, library, start_driver, [start_registers[name] for name in changed], 8)
    by_value = {}
    preferred = {}

    def buffered(net):
        return start.cells[start_driver[net][0]][0].startswith("BUF")

    for net, (name, _) in sorted(start_driver.items()):
        if start.cells[name][0] not in library:
            continue
        value = start_patterns.of(net)
        if name in near:
            preferred.setdefault(value, net)
        if value not in by_value or (buffered(by_value[value]) and not buffered(net)):
            by_value[value] = net

    # Patched gates that no start net stands for
    patched_driver = patched_patterns.driver
    copied = {}
    joined = {}
    stack = [patched_registers[name] for name in changed]
    while stack:
        net = stack.pop()
        value = patched_patterns.of(net)
        if net in joined or (net in patched_driver and patched_driver[net][0] in copied):
            continue
        match = preferred.get(value) or by_value.get(value)
        if match is not None:
            joined[net] = match
            continue
        if net in patched.inputs:
            joined[net] = net
            continue
        name, _ = patched_driver[net]
        master, pins = patched.cells[name]
        if library[master][0]:
            raise SystemExit(f"eco_cone: register {name} of the cone is not in the start netlist")
        copied[name] = (master, pins)
        stack += [pins[pin] for pin, (direction, _) in library[master][1].items()
                  if direction == "input" and pin in pins]

    # No copied gate reads a guarded port. Joined start nets that a
    # guarded port reaches through gates are listed, since their new
    # loads lie on that port's paths.
    start_loads = start.loads(library)
    reached = set()
    front = [port for port in args.guard]
    while front:
        net = front.pop()
        for name, _ in start_loads.get(net, []):
            master, pins = start.cells[name]
            if master not in library or library[master][0]:
                continue
            for pin, out in pins.items():
                if pin_direction(library, master, pin) == "output" and out not in reached:
                    reached.add(out)
                    front.append(out)
    guarded = [name for name, (master, pins) in copied.items()
               for pin, net in pins.items() if joined.get(net) in args.guard or net in args.guard]

    # Edits
    new_net = {}
    with open(args.edits, "w") as edits:
        edits.write("# Generated by scripts/eco_cone.py\n")
        for name, (master, pins) in sorted(copied.items()):
            edits.write(f"cell {args.prefix}{name.strip('_')} {master}\n")
        for name, (master, pins) in sorted(copied.items()):
            for pin, net in sorted(pins.items()):
                if net in joined:
                    target = joined[net]
                    if target in start_driver:
                        driver_name, driver_pin = start_driver[target]
                        edits.write(f"join {args.prefix}{name.strip('_')} {pin} driver {driver_name} {driver_pin}\n")
                    else:
                        edits.write(f"join {args.prefix}{name.strip('_')} {pin} port {target}\n")
                else:
                    label = new_net.setdefault(net, f"{args.prefix}net{len(new_net) + 1}")
                    edits.write(f"join {args.prefix}{name.strip('_')} {pin} net {label}\n")
        for register in changed:
            net = patched_registers[register]
            if net in joined:
                target = joined[net]
                driver_name, driver_pin = start_driver[target]
                edits.write(f"register {register} D driver {driver_name} {driver_pin}\n")
            else:
                edits.write(f"register {register} D net {new_net[net]}\n")
        for name in sorted(near):
            edits.write(f"sweep {name}\n")

    # Report
    masters = collections.Counter(master for master, _ in copied.values())
    guarded_near = sorted({joined[net] for _, (_, pins) in copied.items() for net in pins.values()
                           if net in joined})
    with open(args.report, "w") as report:
        report.write(f"changed registers   {len(changed)}\n")
        for name in changed:
            report.write(f"  {name}\n")
        report.write(f"copied gates        {len(copied)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master:32s} {count}\n")
        report.write(f"joined start nets   {len(guarded_near)}\n")
        for net in guarded_near:
            name, pin = start_driver.get(net, ("port", net))
            report.write(f"  {net:40s} driver {name} {pin} loads {len(start_loads.get(net, []))}\n")
        on_paths = [net for net in guarded_near if net in reached]
        report.write(f"joined nets on guarded paths {len(on_paths)}\n")
        for net in on_paths:
            name, pin = start_driver[net]
            report.write(f"  {net:40s} driver {name} {pin}\n")
        report.write(f"gates on guarded ports {len(guarded)}\n")
    sys.stdout.write(open(args.report).read())
    if guarded:
        raise SystemExit(f"eco_cone: copied gates read a guarded port: {' '.join(sorted(guarded))}")


if __name__ == "__main__":
    main()
