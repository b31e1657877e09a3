#!/usr/bin/env python3
# Test case at another REACH

import argparse
import dataclasses
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a case of tests/cases with another REACH.")
    parser.add_argument("name", help="case to take")
    parser.add_argument("reach", type=int, help="REACH register value")
    parser.add_argument("output", type=Path, help="folder that receives the case folder")
    arguments = parser.parse_args()

    # Find the case and change only its reach
    cases = {case.name: case for case in gen_cases.case_list()}
    if arguments.name not in cases:
        parser.error("unknown case %s" % arguments.name)
    case = cases[arguments.name]
    registers = dataclasses.replace(case.registers, reach=arguments.reach)
    case = dataclasses.replace(case, name="%s@%d" % (case.name, arguments.reach), registers=registers)

    # Write it with the generator of tests/cases
    print("reach_case: case %s at REACH %d" % (arguments.name, arguments.reach))
    gen_cases.generate(case, arguments.output.resolve())


if __name__ == "__main__":
    main()
