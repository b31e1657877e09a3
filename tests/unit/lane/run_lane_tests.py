#!/usr/bin/env python3
# Lane unit tests

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
THREADS = 2
RANDOM_STARTS = (1, 2)

SOURCES = [
    ROOT / "rtl" / "ofe_lane.sv",
    ROOT / "rtl" / "ofe_warp_rf.sv",
    HERE / "clock_gate_model.sv",
    HERE / "tb_lane.sv",
]


def run(command, log):
    print("  $ " + " ".join(str(part) for part in command), flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=log.parent)
    return result.returncode


def build(lanes, work):
    folder = work / f"verilated_{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "tb_lane",
               f"-GLANES={lanes}", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL", "--Mdir", str(folder / "obj"), "-o", "tb_lane"]
    command += [str(source) for source in SOURCES]
    print(f"lane tests: building the {lanes}-lane bench", flush=True)
    if run(command, folder / "build.log") != 0:
        print(f"lane tests: build failed, see {folder / 'build.log'}")
        return None
    return folder / "obj" / "tb_lane"


def main():
    parser = argparse.ArgumentParser(description="Build and run the lane benches against the reference model.")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit_lane")
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 2])
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    for lanes in arguments.lanes:
        cases = work / f"cases_{lanes}"
        print(f"lane tests: writing the {lanes}-lane cases from the reference model", flush=True)
        generator = subprocess.run([sys.executable, str(HERE / "lane_cases.py"), "--lanes", str(lanes),
                                    "--out", str(cases)])
        binary = build(lanes, work) if generator.returncode == 0 else None
        case_files = sorted(cases.glob("*.txt")) if binary else []
        if not case_files:
            print(f"lane tests: FAIL {lanes} lanes: no case could run")
            failed += 1
            continue
        for case in case_files:
            for start in RANDOM_STARTS:
                name = f"{lanes} lanes, {case.stem}, random start {start}"
                log = work / f"run_{lanes}_{case.stem}_{start}.log"
                status = run([str(binary), f"+case={case}", "+verilator+rand+reset+2",
                              f"+verilator+seed+{start}"], log)
                text = log.read_text()
                summary = [line for line in text.splitlines() if line.startswith("tb_lane:")]
                for line in summary[-3:]:
                    print("    " + line)
                if status == 0 and "tb_lane: pass" in text:
                    print(f"lane tests: PASS {name}")
                    passed += 1
                else:
                    print(f"lane tests: FAIL {name}, see {log}")
                    failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    os.environ.setdefault("TMPDIR", "/tmp")
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    sys.exit(main())
