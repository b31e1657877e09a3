#!/usr/bin/env python3
"""Placement picture of a DEF: macros filled, standard cells coloured by unit, signal pins marked."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

# Units by the first part of an instance name, with the colour of each
UNITS = [
    ("lanes", ("lanes",), (230, 85, 13)),
    ("warp register file", ("u_warp_rf",), (49, 130, 189)),
    ("tensor unit", ("u_tensor", "tensor"), (49, 163, 84)),
    ("strip loader", ("u_loader", "band", "template"), (117, 107, 177)),
    ("sequencer", ("u_sequencer", "u_table", "u_fill", "u_flow", "flow"), (214, 39, 40)),
    ("seed unit", ("u_seed",), (188, 189, 34)),
    ("flow writer", ("u_flow_writer",), (23, 190, 207)),
    ("ring node", ("u_ring",), (227, 119, 194)),
]
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
MACRO_FILL = (60, 60, 60)
MACRO_EDGE = (0, 0, 0)
PIN = (0, 0, 0)
EMPTY_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise ValueError(f"no cell sizes in {lef_dir}")
    return sizes


def read_def(path):
    units_per_um = None
    die = None
    components = []
    pins = []
    supplies = set()
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components.append((words[1], words[2], int(match.group(2)), int(match.group(3)),
                                       match.group(4)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if re.search(r"\+ USE (POWER|GROUND)", line):
                    supplies.add(pin)
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pins.append((pin, int(match.group(2)), int(match.group(3))))
                    pin = None
    if units_per_um is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    if not components:
        raise ValueError(f"{path} has no placed components")
    pins = [pin for pin in pins if pin[0] not in supplies]
    return units_per_um, die, components, pins


def unit_colour(name):
    first = re.split(r"[./\[]", name.replace("\\", ""), maxsplit=1)[0]
    first = re.sub(r"_\d+__.*$", "", first)
    for _, prefixes, colour in UNITS:
        if first in prefixes:
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=2.5)
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lef_dir)
        units_per_um, die, components, pins = read_def(options.def_path)
    except (OSError, ValueError) as error:
        print(f"picture: {error}")
        return 1
    print(f"picture: {len(components)} components and {len(pins)} pins from {options.def_path}")

    scale = options.pixels_per_um / units_per_um
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1):
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int(round((x1 - die[0]) * scale)))
        bottom = int((y0 - die[1]) * scale)
        top = max(bottom + 1, int(round((y1 - die[1]) * scale)))
        return height - top, height - bottom, left, right

    # paint the core rows, then the cells, then the macros over them
    counts = {}
    missing = set()
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x1 = x + cell_width * units_per_um
        y1 = y + cell_height * units_per_um
        if master.startswith("fakeram"):
            macros.append((x, y, x1, y1))
            continue
        top, bottom, left, right = box(x, y, x1, y1)
        if EMPTY_CELL.match(name) or EMPTY_CELL.match(master):
            image[top:bottom, left:right] = CORE
            continue
        colour = unit_colour(name)
        counts[colour] = counts.get(colour, 0) + 1
        image[top:bottom, left:right] = colour
    if missing:
        print(f"picture: no size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return 1
    for x0, y0, x1, y1 in macros:
        top, bottom, left, right = box(x0, y0, x1, y1)
        image[top:bottom, left:right] = MACRO_EDGE
        image[top + 2:bottom - 2, left + 2:right - 2] = MACRO_FILL
    for _, x, y in pins:
        top, bottom, left, right = box(x, y, x, y)
        image[max(0, top - 2):min(height, bottom + 2), max(0, left - 2):min(width, right + 2)] = PIN

    for unit, _, colour in UNITS:
        print(f"picture: {unit}, {counts.get(colour, 0)} cells")
    print(f"picture: other cells (buffers, clock tree, hold repair), {counts.get(OTHER, 0)} cells")
    print(f"picture: {len(macros)} macros")
    write_png(options.out, image)
    print(f"picture: {width} x {height} pixels written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
