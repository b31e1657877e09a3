#!/usr/bin/env python3
"""Check the latency figures of core smoke runs against the specification's limits."""

import argparse
import re
import sys

OLD_LIMIT = 22
WARP_LIMITS = {4: 28, 2: 36}


def figures(path):
    values = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"tb_core_smoke: FIGURE (\w+) (-?\d+)\s*$", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="run logs of tests/unit/core/run_core.sh")
    parser.add_argument("--old-limit", type=int, default=OLD_LIMIT,
                        help="cycles from the old-flow read to the write of the update")
    parser.add_argument("--warp-limit", type=int,
                        help="cycles from the warp read of the newest word to the write (28 with four lanes, 36 with two)")
    options = parser.parse_args()

    passed = failed = 0
    for path in options.logs:
        print(f"latency: {path}")
        try:
            values = figures(path)
        except OSError as error:
            print(f"latency: cannot read {path}: {error.strerror}")
            failed += 1
            continue

        problems = []
        missing = [name for name in ("lanes", "old_to_write_max", "warp_to_write_max") if name not in values]
        if missing:
            problems.append("missing figure " + ", ".join(missing))
        else:
            lanes = values["lanes"]
            warp_limit = options.warp_limit if options.warp_limit is not None else WARP_LIMITS.get(lanes)
            if warp_limit is None:
                problems.append(f"no warp limit for {lanes} lanes")
            for name, limit in (("old_to_write_max", options.old_limit), ("warp_to_write_max", warp_limit)):
                value = values[name]
                if value < 0:
                    problems.append(f"{name} was not measured")
                elif limit is not None:
                    verdict = "within" if value <= limit else "over"
                    print(f"latency:   {lanes} lanes, {name} {value}, {verdict} the limit of {limit}")
                    if value > limit:
                        problems.append(f"{name} {value} exceeds {limit}")

        for problem in problems:
            print(f"latency:   FAIL, {problem}")
        if problems:
            failed += 1
        else:
            passed += 1

    print(f"latency: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
