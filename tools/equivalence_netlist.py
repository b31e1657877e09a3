#!/usr/bin/env python3
# Netlist copy without chosen outputs

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # find the top module's port list
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equivalence: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in ports]
    if missing:
        sys.exit(f"equivalence: {args.top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # declare each removed output as a wire
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"equivalence: {port} is not declared as an output")
        print(f"equivalence: output {port} taken off the netlist copy")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
