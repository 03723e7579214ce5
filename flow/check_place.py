#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_place.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*(?:\}[^}\n]*\})?\s*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2)
    block = re.search(r"^set pin_sides \{(.*?)^\}", text, re.M | re.S)
    sides = {}
    for side, patterns in re.findall(r"(\w+)\s+\{([^}]*)\}", block.group(1)):
        sides[side] = patterns.split()
    settings["pin_sides"] = sides
    return settings


def words(value):
    return value.strip("{}").split()


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                macros[name] = {"size": (0.0, 0.0), "pin_x": []}
            elif name and fields[0] == "SIZE":
                macros[name]["size"] = (float(fields[1]), float(fields[3]))
            elif name and fields[0] == "PIN":
                pin = fields[1]
            elif name and fields[0] == "USE" and fields[1].startswith(("POWER", "GROUND")):
                pin = None
            elif name and pin and fields[0] == "RECT":
                macros[name]["pin_x"].append((float(fields[1]) + float(fields[3])) / 2)
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "blockages": [], "rows": []}
    section = None
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))
    text = re.sub(r"^(END \w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        head = statement.split(None, 2)[:2]
        if not head:
            continue
        if head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = head[0]
            statement = statement.split("\n", 1)[1].strip() if "\n" in statement else ""
            if not statement:
                continue
        if statement.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and statement.startswith("-"):
            fields = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            entry = {"master": fields[2], "status": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)),
                             y=int(place.group(3)), orient=place.group(4))
            design["components"][unescape(fields[1])] = entry
        elif section == "PINS" and statement.startswith("-"):
            name = unescape(statement.split()[1])
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "net": unescape(net.group(1)) if net else None,
                "special": "+ SPECIAL" in statement or "+ USE POWER" in statement
                           or "+ USE GROUND" in statement,
            }
        elif section == "NETS" and statement.startswith("-"):
            name = unescape(statement.split()[1])
            connections = [(unescape(inst), pin) for inst, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
            design["nets"][name] = {"connections": connections, "layers": layers}
        elif section == "SPECIALNETS" and statement.startswith("-"):
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+ SHAPE \w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)",
                    statement):
                coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                length = 0
                if len(coordinates) >= 2:
                    (x1, y1), (x2, y2) = coordinates[0], coordinates[1]
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                design["special"].append((layer, int(width), length))
        elif section == "BLOCKAGES" and statement.startswith("- PLACEMENT"):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            density = re.search(r"\+ PARTIAL ([\d.]+)", statement)
            design["blockages"].append({
                "box": tuple(int(value) for value in box.groups()),
                "soft": "+ SOFT" in statement,
                "density": float(density.group(1)) if density else None,
            })
    return design


class Checker:
    def __init__(self):
        self.passes = 0
        self.misses = 0

    def check(self, name, passed, detail):
        print("%-5s %-24s %s" % ("ok" if passed else "MISS", name, detail))
        if passed:
            self.passes += 1
        else:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--drop-power", required=True, nargs="+")
    arguments = parser.parse_args()

    for path in (arguments.placed_def, arguments.floorplan_def, arguments.settings, arguments.chains,
                 arguments.limits, *arguments.drop_power):
        if not os.path.isfile(path):
            print("MISS  input                    %s is missing" % path)
            return 1

    settings = read_settings(arguments.settings)
    lef_paths = (os.environ.get("SC_LEF", "") + " " + os.environ.get("MACRO_LEF", "")).split()
    if not lef_paths:
        print("MISS  input                    SC_LEF and MACRO_LEF are not set")
        return 1
    masters = read_lef_macros(lef_paths)
    placed = read_def(arguments.placed_def)
    floorplan = read_def(arguments.floorplan_def)
    units = placed["units"]
    checker = Checker()

    # Utilization
    def utilization(design):
        rows = design["rows"]
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[1] for r in rows))
        row_height = masters[settings["tap_master"]]["size"][1] * units
        core_area = (core[2] - core[0]) * (core[3] + row_height - core[1]) / units ** 2
        # Fillers of a finished layout (an ECO's) fill the rows and are
        # no placed logic.
        used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                   for c in design["components"].values() if not c["master"].startswith("FILLER"))
        return 100.0 * used / core_area

    # The outline is that of release 1.2, so the starting utilization
    # follows the netlist and is reported.
    start = utilization(floorplan)
    print("%-5s %-24s %s" % ("info", "start utilization", "%.1f %%" % start))
    checker.check("placed utilization", utilization(placed) < start + 12.0,
                  "%.1f %%" % utilization(placed))

    die_width, die_height = placed["die"][2], placed["die"][3]
    wanted = (round(float(settings["die_width"]) * units), round(float(settings["die_height"]) * units))
    checker.check("outline", (die_width, die_height) == wanted,
                  "%.3f x %.3f um" % (die_width / units, die_height / units))

    # Macros
    macro_names = [settings[key] for key in ("window_master", "current_master", "stats_master")]
    macros = {name: c for name, c in placed["components"].items() if c["master"] in macro_names}

    def box(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"],
                component["x"] + round(width * units), component["y"] + round(height * units))

    checker.check("macro count", len(macros) == 16, "%d macros" % len(macros))
    loose = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    checker.check("macros fixed", not loose, ", ".join(loose) or "all fixed")

    facing = []
    for name, component in macros.items():
        master = masters[component["master"]]
        pins_left = sum(master["pin_x"]) / len(master["pin_x"]) < master["size"][0] / 2
        if component["orient"] in ("FN", "S"):
            pins_left = not pins_left
        left, bottom, right, top = box(component)
        partners = [box(other) for other_name, other in macros.items()
                    if other_name != name and other["master"] == component["master"]
                    and box(other)[1] < top and box(other)[3] > bottom]
        if not partners:
            facing.append(name + " has no partner")
            continue
        partner = min(partners, key=lambda b: abs((b[0] + b[2]) / 2 - (left + right) / 2))
        partner_left = (partner[0] + partner[2]) / 2 < (left + right) / 2
        if partner_left != pins_left:
            facing.append("%s (%s)" % (name, component["orient"]))
    checker.check("macro orientation", not facing,
                  "pins face away: " + ", ".join(facing) if facing else "every macro faces its channel")

    # Keep-outs
    halo = round(float(settings["macro_halo"]) * units) - 1
    intruders = []
    for name, component in placed["components"].items():
        if name in macros or component.get("x") is None:
            continue
        width, height = masters[component["master"]]["size"]
        cell = (component["x"], component["y"],
                component["x"] + round(width * units), component["y"] + round(height * units))
        for macro_name, macro in macros.items():
            left, bottom, right, top = box(macro)
            if (cell[0] < right + halo and cell[2] > left - halo
                    and cell[1] < top + halo and cell[3] > bottom - halo):
                intruders.append(name)
                break
    checker.check("macro halos", not intruders,
                  "%d cells inside, first %s" % (len(intruders), intruders[:3]) if intruders
                  else "no cell within %s um of a macro" % settings["macro_halo"])
    # The channels hold the banks' registers and selects, so nothing may
    # block placement there.
    blocked = placed["blockages"]
    checker.check("open channels", not blocked,
                  "%d placement blockages" % len(blocked) if blocked
                  else "no placement blockage over the macro channels")

    # Pin sides
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        side = [s for s, patterns in settings["pin_sides"].items()
                if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if pin["at"] is None or not side:
            wrong.append(name)
            continue
        x, y = pin["at"]
        distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        if min(distances, key=distances.get) != side[0]:
            wrong.append(name)
    checker.check("pin sides", not wrong,
                  "%d pins off their side, first %s" % (len(wrong), wrong[:3]) if wrong
                  else "%d pins on their sides" % len(placed["pins"]))
    clock = placed["pins"].get("clk", {}).get("at")
    checker.check("clock pin", clock is not None and abs(clock[0] - die_width / 2) < units,
                  "clk at x = %.2f um of %.2f" % (clock[0] / units if clock else -1, die_width / units / 2))

    # Layers
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    top_signal = layer_number(settings["signal_top"])
    high = [n for n, net in placed["nets"].items() if any(layer_number(l) > top_signal for l in net["layers"])]
    high += [n for n, pin in placed["pins"].items() if not pin["special"] and pin["layer"]
             and layer_number(pin["layer"]) > top_signal]
    checker.check("signal layers", top_signal <= 7 and not high,
                  "signals up to %s, %d above it" % (settings["signal_top"], len(high)))
    supply = set(words(settings["supply_layers"]))
    straps = [(layer, length) for layer, width, length in placed["special"]
              if layer not in supply and length > 2 * units]
    checker.check("supply layers", supply == {"M1", "M2", "M8", "M9"} and not straps,
                  "rails and straps on %s, %d elsewhere" % (" ".join(sorted(supply)), len(straps)))

    # Scan chains
    chains = {}
    for line in open(arguments.chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance = line.split(None, 2)
        chains.setdefault(int(chain), []).append(instance.strip())
    count = int(settings["scan_chains"])
    lengths = [len(chains.get(k, [])) for k in range(count)]
    checker.check("chain count", sorted(chains) == list(range(count)), "%d chains" % len(chains))
    checker.check("chain balance", lengths and max(lengths) - min(lengths) <= 1,
                  "%d to %d flops" % (min(lengths or [0]), max(lengths or [0])))


    net_of = {}
    driver_of = {}
    for name, net in placed["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") and inst != "PIN":
                driver_of[name] = inst

    # Repair may buffer a scan net, with buffers or inverter pairs, so
    # every net is traced back to the one that a flop or a port drives.
    # An odd count of inverters on the way is a break. Repair also picks
    # the kit's CKINVDC cells as strong inverters, so they count as INV.
    def traced(net):
        inverted = False
        for _ in range(64):
            driver = driver_of.get(net)
            master = placed["components"].get(driver, {}).get("master", "")
            if master.startswith(("INV", "CKINVDC")):
                inverted = not inverted
            elif not master.startswith(("BUF", "HB")):
                return net, inverted
            net = net_of.get((driver, "A"))
        return None, False

    def source(net):
        root, inverted = traced(net)
        return None if inverted else root

    enable_net = placed["pins"].get("scan_en", {}).get("net")

    # A plain flop (an ECO's spare) joins a chain through an AO22 in
    # front of its D pin. One leg is scan_en and the chain's data, the
    # other scan_en inverted and the function. The net of the chain's
    # data is returned, or None for any other structure.
    def scan_leg(flop):
        mux = driver_of.get(net_of.get((flop, "D")))
        if not placed["components"].get(mux, {}).get("master", "").startswith("AO22"):
            return None
        legs = [("A1", "A2"), ("B1", "B2")]
        for scan, function in (legs, legs[::-1]):
            data = None
            for enable, other in (scan, scan[::-1]):
                if enable_net is not None and traced(net_of.get((mux, enable))) == (enable_net, False):
                    data = net_of.get((mux, other))
            inverse = any(traced(net_of.get((mux, pin))) == (enable_net, True) for pin in function)
            if data is not None and inverse:
                return data
        return None

    plain_master = settings["scan_master_from"] + "x"
    plain = {i for chain in chains.values() for i in chain
             if placed["components"].get(i, {}).get("master", "").startswith(plain_master)}
    scan_flops = {n for n, c in placed["components"].items()
                  if c["master"].startswith(settings["scan_master_to"] + "x")}
    listed = [i for chain in chains.values() for i in chain]
    muxed = {i for i in plain if scan_leg(i) is not None}
    checker.check("chain cover",
                  set(listed) == scan_flops | muxed and len(listed) == len(scan_flops) + len(muxed),
                  "%d of %d scan flops, each once, and %d of %d plain flops behind a scan multiplexer"
                  % (len(set(listed) & scan_flops), len(scan_flops), len(muxed), len(plain)))
    excluded = [i for i in listed if any(i.startswith(prefix + "/") or i.startswith(prefix + ".")
                                         for prefix in words(settings["scan_excluded"]))]
    checker.check("synchronizers", not excluded, "%d synchronizer flops on chains" % len(excluded))

    broken = []
    for k in range(count):
        order = chains.get(k, [])
        if not order:
            continue
        first_in = scan_leg(order[0]) if order[0] in plain else net_of.get((order[0], "SI"))
        if placed["pins"].get("scan_in[%d]" % k, {}).get("net") != source(first_in):
            broken.append("scan_in[%d]" % k)
        for previous, current in zip(order, order[1:]):
            scan_in = scan_leg(current) if current in plain else net_of.get((current, "SI"))
            if net_of.get((previous, "QN")) != source(scan_in):
                broken.append(current)
        if source(placed["pins"].get("scan_out[%d]" % k, {}).get("net")) != net_of.get((order[-1], "QN")):
            broken.append("scan_out[%d]" % k)
    checker.check("chain wiring", not broken,
                  "%d breaks, first %s" % (len(broken), broken[:3]) if broken else "every link in the netlist")

    unreached = sum(1 for flop in scan_flops if source(net_of.get((flop, "SE"))) != enable_net)
    unreached += len(plain - muxed)
    checker.check("scan enable", enable_net is not None and unreached == 0,
                  "%d SE pins or plain flop multiplexers not reached from scan_en through buffers" % unreached)

    # SRAM power of each drop analysis against the grade's limits
    macro_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]
    for report in arguments.drop_power:
        counted = {}
        for line in open(report).read().splitlines()[1:]:
            fields = line.split()
            if len(fields) != 3:
                print("MISS  input                    unread line in %s: %s" % (report, line))
                return 1
            counted[fields[0]] = (int(fields[1]), float(fields[2]))
        wrong = ["%s %s mW" % (master, counted[master][1] if master in counted else "none")
                 for master, milliwatts in sorted(macro_mw.items())
                 if master not in counted or counted[master][0] == 0
                 or abs(counted[master][1] - milliwatts) > 1e-6]
        checker.check("drop power", not wrong,
                      "%s against the limits: %s" % (report, ", ".join(wrong) if wrong else
                      ", ".join("%s %d at %.6f mW" % (master, counted[master][0], counted[master][1])
                                for master in sorted(macro_mw))))

    print("%d passed, %d failed" % (checker.passes, checker.misses))
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
