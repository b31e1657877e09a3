#!/usr/bin/env python3
"""Memory and swap that a whole sign-off run needs, against what the machine has."""

import argparse
import sys


def meminfo():
    values = {}
    with open("/proc/meminfo") as info:
        for line in info:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0]) * 1024
    for name in ("MemTotal", "MemAvailable", "SwapFree"):
        if name not in values:
            raise ValueError(f"/proc/meminfo has no {name}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--need-gb", type=float, required=True, help="memory and swap together, in GB")
    parser.add_argument("--jobs", type=int, required=True, help="sign-off jobs the figure was measured at")
    parser.add_argument("--measured", required=True, help="the run that measured the figure")
    options = parser.parse_args()

    try:
        values = meminfo()
    except (OSError, ValueError) as error:
        print(f"memory: cannot read the machine's memory: {error}")
        return 1

    gigabyte = 1e9
    available = values["MemAvailable"] / gigabyte
    swap = values["SwapFree"] / gigabyte
    print(f"memory: a whole sign-off run at {options.jobs} jobs needs about {options.need_gb:.0f} GB of memory and "
          f"swap together ({options.measured})")
    print(f"memory: this machine has {values['MemTotal'] / gigabyte:.1f} GB of memory, {available:.1f} GB available, "
          f"and {swap:.1f} GB of free swap")
    if available + swap < options.need_gb:
        print(f"memory: FAIL, {options.need_gb - available - swap:.0f} GB short; add swap, since fewer jobs do not fit without it either")
        return 1
    print("memory: enough")
    return 0


if __name__ == "__main__":
    sys.exit(main())
