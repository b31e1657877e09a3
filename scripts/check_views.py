#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}
MODES = ("func", "shift")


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


def lef_pins(text, die):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not re.search(r"^MACRO ofe\s*$", text, re.M) or not size:
        fail("the LEF has no MACRO ofe with a SIZE")
    if (float(size.group(1)), float(size.group(2))) != die:
        fail(f"the LEF's size {size.group(1)} x {size.group(2)} is not the die's {die[0]} x {die[1]}")
    return set(re.findall(r"^\s*PIN\s+(\S+)\s*$", text, re.M))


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--die", required=True, nargs=2, type=float)
    args = parser.parse_args()
    views = args.views

    # check that every view is there
    for name in ("ofe.gds", "ofe.v", "ofe.spef", "func.sdc", "shift.sdc"):
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(f"{views / name} is missing or empty")
    print("views: GDS, netlist, SPEF and both SDC files present")

    # compare the LEF pins with the netlist ports
    ports = netlist_ports(read_text(views / "ofe.v"))
    pins = lef_pins(read_text(views / "ofe.lef"), tuple(args.die))
    lef_text = read_text(views / "ofe.lef")
    for supply in ("VDD", "VSS"):
        body = re.search(rf"^\s*PIN {supply}\s*$(.*?)^\s*END {supply}\s*$", lef_text, re.S | re.M)
        if not body or not re.search(r"^\s*LAYER M9 ;", body.group(1), re.M):
            fail(f"the LEF has no {supply} pin on M9")
    pins -= {"VDD", "VSS"}
    pin_buses = {re.sub(r"\[\d+\]$", "", pin) for pin in pins}
    if pin_buses != ports:
        fail(f"LEF pins and netlist ports differ: {sorted(pin_buses ^ ports)[:8]}")
    print(f"views: LEF of {len(pins)} pins matches the netlist's {len(ports)} ports")

    # hold each timing model to its corner, and the fast one below the slow one
    for mode in MODES:
        models = {}
        for corner, expected in CORNERS.items():
            name = f"ofe_{mode}_{corner}.lib"
            nominal, delays = liberty_clock_to_output(read_text(views / name), name)
            if nominal != expected:
                fail(f"{name} is at {nominal[0]} V and {nominal[1]} C, not {expected[0]} V and {expected[1]} C")
            models[corner] = delays
        if set(models["ss"]) != set(models["ff"]):
            fail(f"{mode}: the corners' models have different output arcs")
        slower = [pin for pin in models["ss"] if models["ff"][pin] >= models["ss"][pin]]
        if slower:
            pin = slower[0]
            fail(f"{mode}: {len(slower)} outputs are no faster at FF than at SS "
                 f"({pin}: {models['ff'][pin]} ps against {models['ss'][pin]} ps)")
        worst = max(models["ff"][pin] / models["ss"][pin] for pin in models["ss"])
        print(f"views: {mode} models, {len(models['ss'])} output arcs, FF at most {worst:.2f} of SS")

    # check the chain description
    text = read_text(views / "ofe_scan_chains.txt")
    lengths = [int(length) for length in re.findall(r"^chain \d+ \S+ \S+ (\d+) flip-flops", text, re.M)]
    positions = len(re.findall(r"^\d+ \S+ (core_clk|ring_clk) [01]$", text, re.M))
    if len(lengths) != 16 or max(lengths) - min(lengths) > 1 or sum(lengths) != positions:
        fail(f"scan chains {lengths} do not match the {positions} positions listed")
    print(f"views: 16 scan chains of {min(lengths)} to {max(lengths)} flip-flops")
    print("views: PASS")


if __name__ == "__main__":
    main()
