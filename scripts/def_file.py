"""DEF outline, pins and components"""

import re
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in um, placed


@dataclass
class Design:
    die: tuple = ()
    pins: dict = field(default_factory=dict)
    components: dict = field(default_factory=dict)  # name without escapes -> master


def _statements(lines):
    """Yield the statements of a section, each joined up to its semicolon."""
    text = []
    for line in lines:
        if line.startswith("END "):
            yield line.strip()
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def _pin(statement, scale):
    name = re.match(r"-\s+(\S+)", statement).group(1)
    pin = Pin(name.replace("\\", ""))
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    pin.direction = direction.group(1) if direction else ""
    pin.use = use.group(1) if use else "SIGNAL"

    # Each PORT has its layers and one PLACED point; only orientation N is written for these pins.
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not placed:
            continue
        x, y = int(placed.group(1)), int(placed.group(2))
        if placed.group(3) != "N":
            raise ValueError(f"pin {pin.name} has orientation {placed.group(3)}")
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            pin.shapes.append((layer, (x + int(x0)) / scale, (y + int(y0)) / scale,
                               (x + int(x1)) / scale, (y + int(y1)) / scale))
    return pin


def read_design(path, components=True):
    """Read the head of a DEF up to its pins, which come before the nets."""
    design = Design()
    scale = 1000
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design.die = (numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("COMPONENTS") and components:
                for statement in _statements(lines):
                    if statement.startswith("END COMPONENTS"):
                        break
                    parts = statement.split()
                    design.components[parts[1].replace("\\", "")] = parts[2]
            elif line.startswith("PINS"):
                for statement in _statements(lines):
                    if statement.startswith("END PINS"):
                        break
                    pin = _pin(statement, scale)
                    design.pins[pin.name] = pin
                return design
    raise ValueError(f"{path} has no PINS section")
