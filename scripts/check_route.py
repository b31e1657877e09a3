#!/usr/bin/env python3
"""Routed layout check: router DRC, unrouted nets and negative slack against the pending list."""

import argparse
import re
import sys


def read_figures(path, names):
    figures = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
                if not match:
                    raise SystemExit(f"check_route: {path}:{number}: unparsed line: {line.strip()}")
                figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise SystemExit(f"check_route: cannot read {path}: {error}")
    missing = [name for name in names if name not in figures]
    if missing:
        raise SystemExit(f"check_route: {path} has no {', '.join(missing)}")
    return figures


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    keys.add(line.split()[0])
    except OSError as error:
        raise SystemExit(f"check_route: cannot read {path}: {error}")
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="stage report with setup_wns_ps and hold_wns_ps")
    parser.add_argument("--route", required=True, help="report with unrouted_nets and drc_violations")
    parser.add_argument("--pending", required=True, help="the project's pending list")
    args = parser.parse_args()

    timing = read_figures(args.timing, ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"])
    route = read_figures(args.route, ["unrouted_nets", "drc_violations"])
    pending = read_pending(args.pending)

    checks = [
        ("route_setup", "setup WNS at SS", timing["setup_wns_ps"], "ps", timing["setup_wns_ps"] >= 0),
        ("route_hold", "hold WNS at FF", timing["hold_wns_ps"], "ps", timing["hold_wns_ps"] >= 0),
        ("route_unrouted", "unrouted nets", route["unrouted_nets"], "", route["unrouted_nets"] == 0),
        ("route_drc", "router DRC violations", route["drc_violations"], "", route["drc_violations"] == 0),
    ]
    failed = 0
    for key, label, value, unit, passed in checks:
        if passed:
            verdict = "PASS"
        elif key in pending:
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"check_route: {label:24s} {value:10g} {unit:2s} {verdict}")
    if failed:
        print(f"check_route: {failed} failed")
        return 1
    print("check_route: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
