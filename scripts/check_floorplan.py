#!/usr/bin/env python3
"""Floorplan and scan check of the placed ofe block."""

import argparse
import glob
import os
import re
import sys


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S.*)$", text, re.M):
        settings[name] = value.strip()
    block = re.search(r"^set macro_patterns \{\n(.*?)\n\}", text, re.M | re.S)
    patterns = {}
    for kind, master, pattern in re.findall(r"^\s*(\w+)\s+\{(\S+)\s+\{(.*)\}\}\s*$", block.group(1), re.M):
        patterns[kind] = (master, pattern)
    settings["macro_patterns"] = patterns
    return settings


def number(settings, name):
    return float(settings[name])


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        raise ValueError("DEF has no %s section" % name)
    return found.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[plain(name)] = (master, place.group(1), int(place.group(2)) / units,
                                       int(place.group(3)) / units, place.group(4))
        else:
            components[plain(name)] = (master, "UNPLACED", None, None, None)
    pins = {}
    for entry in section(text, "PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        pins.setdefault(plain(name), []).append(
            (layer.group(1) if layer else None,
             int(place.group(2)) / units if place else None,
             int(place.group(3)) / units if place else None,
             use.group(1) if use else "SIGNAL"))
    nets = {}
    for entry in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        nets[plain(name)] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    special_layers = set(re.findall(r"\b(M\d)\b", section(text, "SPECIALNETS")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", section(text, "NETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "signal_layers": signal_layers}


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


class Check:
    def __init__(self, pending=()):
        self.failures = 0
        self.passes = 0
        self.listed = 0
        self.pending = pending

    def expect(self, condition, text, key=None):
        if condition:
            self.passes += 1
            print("pass  " + text)
        elif key in self.pending:
            self.listed += 1
            print("FAIL  %s (listed in the pending list as %s)" % (text, key))
        else:
            self.failures += 1
            print("FAIL  " + text)


def box(component, sizes):
    master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pin-order", default="doc/pin_order.rst")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pending", required=True, help="the project's pending list")
    args = parser.parse_args()

    check = Check(read_pending(args.pending))
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef_dir)
    print("reading %s" % args.def_file)
    design = read_def(args.def_file)
    components = design["components"]
    die = design["die"]
    rows = design["rows"]
    row_height = 0.27
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height)
    halo = number(settings, "macro_halo")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - 2.0) < 0.01, "outline %.2f x %.2f um is 2:1" % (width, height))

    # macros
    macros = {name: entry for name, entry in components.items() if entry[0].startswith("fakeram7_")}
    check.expect(len(macros) == 16, "%d SRAM macros in the layout" % len(macros))
    kinds = {}
    for name, entry in macros.items():
        matches = [kind for kind, (master, pattern) in settings["macro_patterns"].items()
                   if master == entry[0] and re.search(pattern, name)]
        kinds[name] = matches[0] if len(matches) >= 1 else None
        if entry[0] == "fakeram7_64x256":
            check.expect(len(matches) == 1, "%s matches exactly one macro pattern" % name)
    boxes = {name: box(entry, sizes) for name, entry in macros.items() if entry[2] is not None}
    for name, (x0, y0, x1, y1) in boxes.items():
        inside = x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
        check.expect(inside and macros[name][1] in ("FIXED", "FIRM"), "%s is fixed inside the core" % name)
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check.expect(not overlaps, "macros overlap nowhere%s" % (": %s" % overlaps[:2] if overlaps else ""))

    # orientation: pins face the pair's channel, flow SRAM pins face west
    for kind in ("tensor", "template", "band"):
        group = sorted((boxes[name][0], name) for name in boxes if kinds[name] == kind)
        for index, (x, name) in enumerate(group):
            orient = macros[name][4]
            wanted = "FN" if index % 2 == 0 else "N"
            check.expect(orient == wanted, "%s %s is %s (MY on the west of a pair, R0 on the east)"
                         % (kind, name, {"FN": "MY", "N": "R0"}.get(orient, orient)))
    for name in (name for name in boxes if kinds[name] == "flow"):
        check.expect(macros[name][4] == "N" and abs(boxes[name][2] - core[2]) < 0.06,
                     "flow SRAM %s is R0 on the east edge, pins facing west" % name)
    for name in (name for name in boxes if kinds[name] in ("tensor", "template")):
        check.expect(abs(boxes[name][3] - core[3]) < 0.3, "%s %s is on the north edge" % (kinds[name], name))

    # keep-outs around the macros
    cells = {name: entry for name, entry in components.items()
             if name not in macros and entry[2] is not None and entry[0] in sizes}
    intruders = []
    for name, entry in cells.items():
        x0, y0, x1, y1 = box(entry, sizes)
        for mx0, my0, mx1, my1 in boxes.values():
            if x0 < mx1 + halo - 1e-3 and mx0 - halo + 1e-3 < x1 and y0 < my1 + halo - 1e-3 and my0 - halo + 1e-3 < y1:
                intruders.append(name)
                break
    check.expect(not intruders, "no cell within the %.1f um halo of a macro%s"
                 % (halo, " (%d inside, such as %s)" % (len(intruders), intruders[0]) if intruders else ""))
    unplaced = [name for name, entry in components.items() if entry[1] == "UNPLACED"]
    check.expect(not unplaced, "every instance is placed%s" % (" (%d not)" % len(unplaced) if unplaced else ""))

    # utilization of the area that macros and halos leave
    def utilization(design_components):
        cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for name, entry in design_components.items()
                        if not entry[0].startswith("fakeram7_") and entry[0] in sizes
                        and not entry[0].startswith("TAPCELL"))
        blocked = sum((sizes[entry[0]][0] + 2 * halo) * (sizes[entry[0]][1] + 2 * halo)
                      for entry in design_components.values() if entry[0].startswith("fakeram7_"))
        free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
        return 100.0 * cell_area / free
    if args.floorplan_def:
        start = utilization(read_def(args.floorplan_def)["components"])
        check.expect(abs(start - 62.0) <= 2.0, "starting utilization %.1f %% of the free area is 62 %% within 2" % start,
                     "start_utilization")
    placed = utilization(components)
    check.expect(placed <= 80.0, "placed utilization %.1f %% of the free area stays under 80 %%" % placed)

    # threshold-voltage mix
    logic = [entry[0] for entry in cells.values() if not entry[0].startswith("TAPCELL")]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(logic))
    check.expect(share <= 28.0, "SLVT share %.1f %% of %d cells is at most 28 %%" % (share, len(logic)))

    # pins
    order = {}
    edge = None
    for line in open(args.pin_order):
        heading = re.match(r"^(South|West) edge$", line)
        if heading:
            edge = heading.group(1).lower()
        row = re.match(r"^([a-z_]+)\s+(\d+)\s+(in|out)\s*$", line)
        if edge and row:
            port, bits = row.group(1), int(row.group(2))
            order.setdefault(edge, []).extend([port] if bits == 1 else ["%s[%d]" % (port, bit) for bit in range(bits)])
    pins = design["pins"]
    for edge_name, layer, axis, key in (("south", settings["pin_layer_south"], 1, 0), ("west", settings["pin_layer_west"], 0, 1)):
        bits = order.get(edge_name, [])
        missing = [bit for bit in bits if bit not in pins]
        check.expect(bits and not missing, "%d %s pins in the layout%s" % (len(bits), edge_name, " (missing %s)" % missing[:3] if missing else ""))
        if missing or not bits:
            continue
        wrong = [bit for bit in bits if pins[bit][0][0] != layer or abs(pins[bit][0][1 + axis] - die[axis]) > 1.0]
        check.expect(not wrong, "%s pins on %s at the %s edge%s" % (edge_name, layer, edge_name, " (not %s)" % wrong[:3] if wrong else ""))
        positions = [pins[bit][0][1 + key] for bit in bits]
        ascending = all(b > a for a, b in zip(positions, positions[1:]))
        descending = all(b < a for a, b in zip(positions, positions[1:]))
        check.expect(ascending if edge_name == "south" else descending,
                     "%s pins follow the pin order %s" % (edge_name, "west to east" if edge_name == "south" else "north to south"))
    extra = [name for name, shapes in pins.items() if name not in order.get("south", []) + order.get("west", [])
             and shapes[0][3] not in ("POWER", "GROUND")]
    check.expect(not extra, "no pin outside the pin order%s" % (" (%s)" % extra[:3] if extra else ""))
    supply = [shape[0] for name, shapes in pins.items() for shape in shapes if shape[3] in ("POWER", "GROUND")]
    check.expect(supply and set(supply) == {"M9"}, "supply pins on M9 only (%s)" % sorted(set(supply)))

    # routing layers
    check.expect(settings["max_route_layer"] == "M7" and settings["min_route_layer"] == "M2",
                 "signals routed on %s to %s" % (settings["min_route_layer"], settings["max_route_layer"]))
    high = sorted(layer for layer in design["signal_layers"] if layer in ("M8", "M9"))
    check.expect(not high, "no signal wire on M8 or M9%s" % (" (%s)" % high if high else ""))
    signal_pin_layers = sorted({shape[0] for name, shapes in pins.items() for shape in shapes if shape[3] not in ("POWER", "GROUND")})
    check.expect(all(layer not in ("M8", "M9") for layer in signal_pin_layers), "signal pins on %s" % signal_pin_layers)
    check.expect({"M8", "M9"} <= design["special_layers"], "the power grid reaches M8 and M9")

    # scan chains, traced through the netlist from scan_in to scan_out
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            drivers[(inst, pin)] = net
    loads = {}
    for net, terms in design["nets"].items():
        loads[net] = terms
    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
    net_of_pin = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of_pin[(inst, pin)] = net

    def clock_root(inst, pin="CLK"):
        net = net_of_pin.get((inst, pin))
        for depth in range(32):
            if net is None:
                return None
            terms = loads.get(net, [])
            for term_inst, term_pin in terms:
                if term_inst == "PIN":
                    return term_pin
            sources = [(term_inst, term_pin) for term_inst, term_pin in terms if term_pin in ("Y", "GCLK")]
            if len(sources) != 1:
                return None
            source = sources[0][0]
            net = net_of_pin.get((source, "CLK")) or net_of_pin.get((source, "A"))
        return None

    def through_buffers(net):
        """Loads of a net, with the buffers and inverters that repair put on it looked through."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and not inst.startswith("scan_out_buffer"):
                    output = net_of_pin.get((inst, "Y"))
                    if output:
                        pending.append(output)
                else:
                    found.append((inst, pin))
        return found

    scan_flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    ring_flops = set()
    chain_of = {}
    lengths = []
    sync_first = settings.get("sync_first_stage", "").strip("{}")
    chain_count = int(settings["scan_chains"])
    for chain in range(chain_count):
        net = port_net.get("scan_in[%d]" % chain)
        sequence = []
        seen = set()
        while net is not None:
            following = [(inst, pin) for inst, pin in through_buffers(net) if pin in ("SI", "D") and inst != "PIN"
                         and (pin == "SI" or components.get(inst, ("",))[0].startswith("DLL"))]
            if len(following) != 1:
                break
            inst, pin = following[0]
            if inst in seen:
                break
            seen.add(inst)
            sequence.append(inst)
            out_pin = "Q" if components[inst][0].startswith("DLL") else "QN"
            net = drivers.get((inst, out_pin))
        flops = [inst for inst in sequence if inst in scan_flops]
        ends_at_port = False
        if net is not None:
            for inst, pin in through_buffers(net):
                if inst.startswith("scan_out_buffer") or (inst == "PIN" and pin == "scan_out[%d]" % chain):
                    ends_at_port = True
        lengths.append(len(flops))
        for inst in flops:
            chain_of.setdefault(inst, []).append(chain)
        check.expect(flops and ends_at_port, "chain %d runs from scan_in[%d] through %d flip-flops to scan_out[%d]"
                     % (chain, chain, len(flops), chain))
        if flops and sync_first:
            check.expect(not re.search(sync_first, flops[-1]), "chain %d does not end on a synchronizer's first stage" % chain)
        if chain == 0:
            latches = [index for index, inst in enumerate(sequence) if components[inst][0].startswith("DLL")]
            check.expect(len(latches) == 1, "chain 0 holds one lockup latch")
            if latches:
                head = sequence[:latches[0]]
                ring_flops = set(head)
                check.expect(head and all(clock_root(inst) == "ring_clk" for inst in head),
                             "chain 0 begins with %d ring_clk flip-flops ahead of the latch" % len(head))
                rest = [inst for inst in flops if inst not in ring_flops]
                check.expect(all(clock_root(inst) == "core_clk" for inst in rest),
                             "chain 0 goes on with core_clk flip-flops behind the latch")
    check.expect(lengths and max(lengths) - min(lengths) <= 2, "chains balanced, %s to %s flip-flops" % (min(lengths or [0]), max(lengths or [0])))
    unchained = [inst for inst in scan_flops if inst not in chain_of]
    doubled = [inst for inst, chains in chain_of.items() if len(chains) > 1]
    check.expect(not unchained and not doubled, "every scan flip-flop is in exactly one chain (%d left out, %d twice)"
                 % (len(unchained), len(doubled)))

    print("%d passed, %d failed, %d failed as listed" % (check.passes, check.failures, check.listed))
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("FAIL  check could not run: %s" % error)
        print("0 passed, 1 failed")
        sys.exit(1)
