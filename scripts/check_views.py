#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import re
import sys
from pathlib import Path

from def_file import read_design

CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}
MODES = ("func", "shift")
PERIODS = {"func": {"core_clk": 673.4, "ring_clk": 10000.0}, "shift": {"core_clk": 5000.0, "ring_clk": 5000.0}}
CLOCKS = ("core_clk", "ring_clk")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
SIDE_LAYERS = {"south": "M5", "west": "M4"}
# Both modes hold scan_en by case analysis, and pixel-in bits 127:120 are unused, so the models
# carry no arc on these ports.
UNTIMED = {"scan_en"} | {f"pix_in_data[{bit}]" for bit in range(120, 128)}


def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def netlist_ports(text):
    match = re.search(r"^module ofe\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail("the netlist has no module ofe")
    return {name.strip().lstrip("\\").strip() for name in match.group(1).split(",") if name.strip()}


def netlist_masters(text):
    """Count the instances of each master in the netlist."""
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M):
        if master != "module":
            counts[master] = counts.get(master, 0) + 1
    return counts


def lef_macro(text, die):
    """Signal and supply pins of the abstract, with their shapes and directions, and its obstructions."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not re.search(r"^MACRO ofe\s*$", text, re.M) or not size:
        fail("the LEF has no MACRO ofe with a SIZE")
    if (float(size.group(1)), float(size.group(2))) != die:
        fail(f"the LEF's size {size.group(1)} x {size.group(2)} is not the die's {die[0]} x {die[1]}")
    pins = {}
    directions = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        pins[name] = shapes(body)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        directions[name] = direction.group(1) if direction else "none"
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    return pins, directions, shapes(obstruction.group(1)) if obstruction else []


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *(float(value) for value in words[1:5])))
    return found


def side(shape, die):
    _, x0, y0, x1, y1 = shape
    if y0 <= 0.0:
        return "south"
    if x0 <= 0.0:
        return "west"
    if y1 >= die[1]:
        return "north"
    if x1 >= die[0]:
        return "east"
    return "inside"


def read_pin_order(path):
    """Bits of each edge as the pin script reads them: [(bit, direction)] west to east or north to south."""
    order = {}
    edge = None
    for line in read_text(path).splitlines():
        heading = re.fullmatch(r"(South|West) edge", line)
        if heading:
            edge = heading.group(1).lower()
            continue
        row = re.fullmatch(r"([a-z_]+)\s+(\d+)\s+(in|out)\s*", line)
        if edge and row:
            port, width, direction = row.group(1), int(row.group(2)), row.group(3)
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            order.setdefault(edge, []).extend((bit, direction) for bit in bits)
    if set(order) != {"south", "west"}:
        fail(f"{path} gives the edges {sorted(order)}, not south and west")
    return order


def check_pin_order(pins, order, die):
    """Hold the DEF's signal pins to the pin order, bit by bit, and return the first and last pin of each edge."""
    placed = {"south": [], "west": []}
    for pin in pins.values():
        edge = side(pin.shapes[0], die)
        if edge not in placed:
            fail(f"pin {pin.name} lies on the {edge} side")
        placed[edge].append(pin)
    placed["south"].sort(key=lambda pin: pin.shapes[0][1])
    placed["west"].sort(key=lambda pin: -pin.shapes[0][2])
    ends = {}
    for edge, found in placed.items():
        names = [pin.name for pin in found]
        bits = [bit for bit, _ in order[edge]]
        for position in range(max(len(names), len(bits))):
            have = names[position] if position < len(names) else "nothing"
            want = bits[position] if position < len(bits) else "nothing"
            if have != want:
                fail(f"{edge} pin {position + 1} is {have} in the DEF and {want} in the pin order")
        for pin, (bit, direction) in zip(found, order[edge]):
            if pin.direction != {"in": "INPUT", "out": "OUTPUT"}[direction]:
                fail(f"pin {bit} is {pin.direction} in the DEF and {direction} in the pin order")
        ends[edge] = (found[0], found[-1])
    return {edge: len(found) for edge, found in placed.items()}, ends


def liberty_pins(text, name):
    """Direction, arcs and checks of each pin: {pin: (direction, {(related pin, timing type)})}."""
    pins = {}
    pin = None
    related = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            pins[pin] = ["", set(), False]
            continue
        if pin is None:
            continue
        found = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if found and not pins[pin][0]:
            pins[pin][0] = found.group(1)
        found = re.match(r'\s*related_pin\s*:\s*"(.+)"', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            pins[pin][1].add((related, found.group(1)))
        if re.match(r"\s*clock\s*:\s*true", line):
            pins[pin][2] = True
    if not pins:
        fail(f"{name} has no pins")
    return pins


def liberty_clock_to_output(text, name):
    """Smallest clock-to-output delay of each output pin, in ps."""
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        fail(f"{name} has no nominal voltage or temperature")
    delays = {}
    pin = None
    in_arc = False
    for line in text.splitlines():
        found = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            in_arc = False
        elif "timing_type : rising_edge" in line:
            in_arc = True
        elif "timing_type" in line:
            in_arc = False
        elif in_arc and "values(" in line:
            first = float(re.search(r'values\("\s*(-?[\d.]+)', line).group(1))
            delays[pin] = min(first, delays.get(pin, first))
            in_arc = False
    if not delays:
        fail(f"{name} has no clock-to-output arc")
    return (float(voltage.group(1)), float(temperature.group(1))), delays


def port_clocks(pins):
    """The clock each data port is timed to, from its setup check or its output arc."""
    clocks = {}
    for pin, (direction, arcs, is_clock) in pins.items():
        if is_clock:
            continue
        kinds = {"input": ("setup_rising",), "output": ("rising_edge",)}.get(direction, ())
        related = {clock for clock, kind in arcs if kind in kinds}
        clocks[pin] = related
    return clocks


def read_chains(text):
    """Chains as {index: (ports, length, segments, lockups, positions)}."""
    chains = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"in": words[2], "out": words[3], "length": int(words[4]),
                               "segments": [], "lockups": [], "positions": []}
        elif words[0] == "segment":
            chains[current]["segments"].append((words[1], int(words[2]), int(words[4].rstrip(","))))
        elif words[0] == "lockup":
            chains[current]["lockups"].append((words[1].replace("\\", ""), words[2], int(words[4])))
        elif re.fullmatch(r"\d+", words[0]) and len(words) == 4:
            chains[current]["positions"].append((int(words[0]), words[1].replace("\\", ""), words[2]))
        else:
            fail(f"unreadable line in the chain description: {line}")
    return chains


def check_gds(path, die, fill_count):
    """Top cell, outline and fill of the GDS."""
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing, so the GDS cannot be read")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if cell.name == "ofe"]
    if not tops:
        fail(f"the GDS has no top cell ofe ({[cell.name for cell in layout.top_cells()][:4]})")
    top = tops[0]
    box = top.dbbox()
    if box.left < -0.01 or box.bottom < -0.01 or box.right > die[0] + 0.01 or box.top > die[1] + 0.01:
        fail(f"the GDS reaches {box}, outside the die of {die[0]} x {die[1]}")
    fills = 0
    for instance in top.each_inst():
        if FILL.match(layout.cell(instance.cell_index).name) and not \
                layout.cell(instance.cell_index).name.startswith("TAPCELL"):
            fills += instance.size()
    if fills != fill_count:
        fail(f"the GDS has {fills} fill and decap cells, the DEF {fill_count}")
    return box, fills


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--die", required=True, nargs=2, type=float)
    parser.add_argument("--def", required=True, type=Path, dest="def_path")
    parser.add_argument("--pin-order", required=True, type=Path)
    args = parser.parse_args()
    views = args.views
    die = tuple(args.die)

    # check that every view is there
    names = ["ofe.gds", "ofe.v", "ofe.lef", "func.sdc", "shift.sdc", "ofe_scan_chains.txt"]
    names += [f"ofe_{corner}.spef" for corner in CORNERS]
    names += [f"ofe_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    for name in names:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(f"{views / name} is missing or empty")
    leftovers = sorted(path.name for path in views.glob("*_model.sdc"))
    if leftovers:
        fail(f"model constraints left among the views: {leftovers}")
    print(f"views: all {len(names)} views present")

    # read the final layout
    if not args.def_path.is_file():
        fail(f"no DEF at {args.def_path}")
    design = read_design(args.def_path)
    if design.die != (0.0, 0.0, *die):
        fail(f"the DEF's die {design.die} is not 0 0 {die[0]} {die[1]}")
    def_signals = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    print(f"views: DEF of {len(design.components)} components and {len(design.pins)} pins")

    # hold the placed pins to the pin order
    counts, ends = check_pin_order(def_signals, read_pin_order(args.pin_order), die)
    first, last = ends["south"]
    print(f"views: the DEF's pins follow the pin order bit for bit: {counts['south']} south pins west to east, "
          f"{first.name} at x {first.shapes[0][1]:.3f} to {last.name} at x {last.shapes[0][1]:.3f}")
    first, last = ends["west"]
    print(f"views: {counts['west']} west pins north to south, {first.name} at y {first.shapes[0][2]:.3f} "
          f"to {last.name} at y {last.shapes[0][2]:.3f}")

    # compare the netlist with the DEF, less fill and taps
    netlist_text = read_text(views / "ofe.v")
    ports = netlist_ports(netlist_text)
    masters = netlist_masters(netlist_text)
    filled = sorted(master for master in masters if FILL.match(master))
    if filled:
        fail(f"the netlist still holds fill or tap cells: {filled[:4]}")
    kept = [master for master in design.components.values() if not FILL.match(master)]
    if sum(masters.values()) != len(kept):
        fail(f"the netlist has {sum(masters.values())} instances, the DEF {len(kept)} without fill and taps")
    print(f"views: netlist of {len(kept)} instances, no fill or taps, {len(ports)} ports")

    # compare the LEF pins with the DEF pins, shape by shape
    lef_text = read_text(views / "ofe.lef")
    lef_pins, lef_directions, obstructions = lef_macro(lef_text, die)
    for supply in ("VDD", "VSS"):
        layers = {shape[0] for shape in lef_pins.get(supply, [])}
        if layers != {"M9"}:
            fail(f"the LEF's {supply} pin is on {sorted(layers) or 'no layer'}, not on M9 alone")
    signals = {name: found for name, found in lef_pins.items() if name not in ("VDD", "VSS")}
    if set(signals) != set(def_signals):
        fail(f"LEF and DEF pins differ: {sorted(set(signals) ^ set(def_signals))[:8]}")
    sides = {}
    for name, lef_shapes in signals.items():
        def_shapes = def_signals[name].shapes
        if len(lef_shapes) != len(def_shapes) or any(
                first[0] != second[0] or any(abs(a - b) > 0.0005 for a, b in zip(first[1:], second[1:]))
                for first, second in zip(sorted(lef_shapes), sorted(def_shapes))):
            fail(f"pin {name}: LEF {lef_shapes} against DEF {def_shapes}")
        if lef_directions[name] != def_signals[name].direction:
            fail(f"pin {name} is {lef_directions[name]} in the LEF and {def_signals[name].direction} in the DEF")
        edge = side(lef_shapes[0], die)
        if SIDE_LAYERS.get(edge) != lef_shapes[0][0]:
            fail(f"pin {name} is on the {edge} side on {lef_shapes[0][0]}")
        sides[edge] = sides.get(edge, 0) + 1
    buses = {re.sub(r"\[\d+\]$", "", pin) for pin in signals}
    if buses != ports:
        fail(f"LEF pins and netlist ports differ: {sorted(buses ^ ports)[:8]}")
    full = {shape[0] for shape in obstructions if shape[1:] == (0.0, 0.0, *die)}
    missing = [layer for layer in OBSTRUCTED if layer not in full]
    if missing:
        fail(f"the LEF does not obstruct the whole die on {missing}")
    print(f"views: LEF pins match the DEF shape for shape ({sides.get('south', 0)} south on M5, "
          f"{sides.get('west', 0)} west on M4), supplies on M9, M1 to M7 obstructed")

    # hold each timing model to its corner, its pins to the LEF, and the fast one below the slow one
    model_clocks = {}
    for mode in MODES:
        models = {}
        for corner, expected in CORNERS.items():
            name = f"ofe_{mode}_{corner}.lib"
            text = read_text(views / name)
            nominal, delays = liberty_clock_to_output(text, name)
            if nominal != expected:
                fail(f"{name} is at {nominal[0]} V and {nominal[1]} C, not {expected[0]} V and {expected[1]} C")
            pins = liberty_pins(text, name)
            if set(pins) != set(signals):
                fail(f"{name} and the LEF have different pins: {sorted(set(pins) ^ set(signals))[:8]}")
            clocks = sorted(pin for pin, (_, _, is_clock) in pins.items() if is_clock)
            if clocks != sorted(CLOCKS):
                fail(f"{name} has the clocks {clocks}")
            timed = port_clocks(pins)
            arcs_on_untimed = sorted(pin for pin in UNTIMED if pin in pins and pins[pin][1])
            if arcs_on_untimed:
                fail(f"{name} has arcs on {arcs_on_untimed}, which should have none")
            untimed = sorted(pin for pin, related in timed.items() if not related and pin not in UNTIMED)
            if untimed:
                fail(f"{name}: {len(untimed)} ports have no setup check or output arc, such as {untimed[:4]}")
            no_hold = sorted(pin for pin, (direction, arcs, _) in pins.items() if direction == "input"
                             and pin in timed and pin not in UNTIMED
                             and not any(kind == "hold_rising" for _, kind in arcs)
                             and not pin.endswith("_rst_n"))
            if no_hold:
                fail(f"{name}: inputs without a hold check: {no_hold[:4]}")
            models[corner] = delays
            model_clocks[(mode, corner)] = timed
        if set(models["ss"]) != set(models["ff"]):
            fail(f"{mode}: the corners' models have different output arcs")
        slower = [pin for pin in models["ss"] if models["ff"][pin] >= models["ss"][pin]]
        if slower:
            pin = slower[0]
            fail(f"{mode}: {len(slower)} outputs are no faster at FF than at SS "
                 f"({pin}: {models['ff'][pin]} ps against {models['ss'][pin]} ps)")
        worst = max(models["ff"][pin] / models["ss"][pin] for pin in models["ss"])
        print(f"views: {mode} models, {len(models['ss'])} output arcs, FF at most {worst:.2f} of SS")

    # check the clocks of each mode's constraints
    for mode in MODES:
        text = read_text(views / f"{mode}.sdc")
        for clock, period in PERIODS[mode].items():
            found = re.search(rf"^create_clock -name {clock} -period ([\d.]+) \[get_ports \{{{clock}\}}\]", text, re.M)
            if not found or abs(float(found.group(1)) - period) > 0.001:
                fail(f"{mode}.sdc does not define {clock} at {period} ps")
        if "-reference_pin" not in text:
            fail(f"{mode}.sdc has no port budget resolved to a clock pin")
    print("views: both constraint files define their clocks and resolved port budgets")

    # check the parasitics of both corners
    counts = {}
    for corner in CORNERS:
        path = views / f"ofe_{corner}.spef"
        with open(path, errors="replace") as spef:
            head = spef.read(4096)
            if not re.search(r'^\*DESIGN "ofe"', head, re.M):
                fail(f"{path.name} is not the parasitics of ofe")
            spef.seek(0)
            counts[corner] = sum(1 for line in spef if line.startswith("*D_NET"))
        if counts[corner] < 0.9 * len(kept):
            fail(f"{path.name} has {counts[corner]} nets, too few for {len(kept)} instances")
    print(f"views: parasitics at SS and FF, {counts['ss']} and {counts['ff']} nets")

    # check the chain description against the DEF and the models
    chains = read_chains(read_text(views / "ofe_scan_chains.txt"))
    if sorted(chains) != list(range(16)):
        fail(f"the chain description has chains {sorted(chains)}")
    scan_flops = {name for name, master in design.components.items() if master.startswith("SDFH")}
    seen = set()
    lengths = []
    for index, chain in chains.items():
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain['in']} to {chain['out']}")
        if chain["in"] not in def_signals or chain["out"] not in def_signals:
            fail(f"chain {index}: the DEF lacks {chain['in']} or {chain['out']}")
        positions = chain["positions"]
        if [position for position, _, _ in positions] != list(range(1, chain["length"] + 1)):
            fail(f"chain {index} lists {len(positions)} positions for a length of {chain['length']}")
        for _, name, _ in positions:
            if name not in scan_flops:
                fail(f"chain {index}: {name} is not a scan flip-flop of the DEF")
            if name in seen:
                fail(f"chain {index}: {name} is in two positions")
            seen.add(name)
        expected = []
        for position, _, clock in positions:
            if not expected or expected[-1][0] != clock:
                expected.append([clock, position, position])
            expected[-1][2] = position
        if [tuple(segment) for segment in expected] != chain["segments"]:
            fail(f"chain {index}: segments {chain['segments']} do not follow the positions {expected}")
        for latch, clock, after in chain["lockups"]:
            if not design.components.get(latch, "").startswith("DLL"):
                fail(f"chain {index}: lockup {latch} is not a latch of the DEF")
            if after != expected[0][2] or clock != expected[0][0]:
                fail(f"chain {index}: lockup {latch} on {clock} after {after} is not at the end of the first segment")
        if len(chain["segments"]) != len(chain["lockups"]) + 1:
            fail(f"chain {index}: {len(chain['segments'])} segments with {len(chain['lockups'])} lockup latches")
        for mode in MODES:
            for corner in CORNERS:
                timed = model_clocks[(mode, corner)]
                if timed[chain["in"]] != {expected[0][0]} or timed[chain["out"]] != {expected[-1][0]}:
                    fail(f"chain {index}: ofe_{mode}_{corner}.lib times {chain['in']} to {timed[chain['in']]} "
                         f"and {chain['out']} to {timed[chain['out']]}, the chain begins on {expected[0][0]} "
                         f"and ends on {expected[-1][0]}")
        lengths.append(chain["length"])
    if seen != scan_flops:
        fail(f"{len(scan_flops - seen)} scan flip-flops of the DEF are on no chain")
    if max(lengths) - min(lengths) > 1:
        fail(f"scan chains of {min(lengths)} to {max(lengths)} flip-flops are not balanced")
    print(f"views: 16 scan chains hold all {len(seen)} scan flip-flops of the DEF, {min(lengths)} to "
          f"{max(lengths)} each, segments and lockup latches agree with the models")

    # check the GDS against the DEF
    fill_count = sum(1 for master in design.components.values() if FILL.match(master) and not master.startswith("TAPCELL"))
    box, fills = check_gds(views / "ofe.gds", die, fill_count)
    print(f"views: GDS top cell ofe inside the die, {fills} fill and decap cells as in the DEF")
    print("views: PASS")


if __name__ == "__main__":
    main()
