#!/usr/bin/env python3
# Unit test runner

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

UNITS = {
    "wrappers": ["rtl/ofe_sync.sv", "rtl/ofe_clock_gate.sv", "rtl/ofe_sram_256x32.sv",
                 "rtl/ofe_sram_64x256.sv"],
    "recip": ["rtl/ofe_clock_gate.sv", "rtl/ofe_recip.sv"],
    "seed": ["rtl/ofe_clock_gate.sv", "rtl/ofe_recip.sv", "rtl/ofe_seed.sv"],
    "tensor": ["rtl/ofe_clock_gate.sv", "rtl/ofe_recip.sv", "rtl/ofe_tensor_gradient.sv",
               "rtl/ofe_tensor_stream.sv", "rtl/ofe_tensor_sum.sv", "rtl/ofe_tensor_inverse.sv",
               "rtl/ofe_tensor.sv"],
    "tensor_inverse": ["rtl/ofe_clock_gate.sv", "rtl/ofe_recip.sv", "rtl/ofe_tensor_inverse.sv"],
    "ring": ["rtl/ofe_sync.sv", "rtl/ofe_ring.sv"],
}

MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_64x256.sv"]
GATE = "rtl/ofe_clock_gate.sv"

# The platform models the clock gate cell only in its RVT flavour, so a renamed copy is made
# under the build folder for the LVT cell that the RTL instantiates.
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def run(command, log, cwd=None):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(str(part) for part in command) + "\n")
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def cell_model(build):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    source = Path(flow_home) / CELL_MODEL
    if not source.is_file():
        raise SystemExit(f"run_units: clock gate model {source} not found")
    target = build / "cells" / "asap7sc7p5t_SEQ_LVT_from_RVT.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    target.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
    (target.parent / "cells.vlt").write_text(
        f'`verilator_config\nlint_off -file "{target}"\nlint_off -rule SPECIFYIGN -file "{target}"\n')
    return target


def lint(unit, sources, build):
    log = build / unit / "lint.log"
    log.write_text("")
    files = [str(ROOT / source) for source in sources]
    tops = [Path(sources[-1]).stem]
    if unit == "wrappers":
        files += [str(ROOT / model) for model in MODELS]
        tops = [Path(source).stem for source in sources]
    if GATE in sources:
        files += cell_files(build)
    status = 0
    for top in tops:
        status |= run(["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps",
                       "--top-module", top, *files], log)
    return status


def cell_files(build):
    return [str(build / "cells" / "cells.vlt"), str(build / "cells" / "asap7sc7p5t_SEQ_LVT_from_RVT.v")]


def build_bench(unit, sources, build, jobs):
    directory = build / unit
    log = directory / "build.log"
    log.write_text("")
    bench = HERE / f"tb_ofe_{unit}.sv"
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-j", str(jobs), "--top-module", f"tb_ofe_{unit}",
               "-Mdir", str(directory / "obj"),
               "-o", f"tb_ofe_{unit}", "-CFLAGS", "-O1", "--x-initial", "unique", "--x-assign", "unique"]
    files = [str(ROOT / source) for source in sources]
    if unit == "wrappers":
        files += [str(ROOT / model) for model in MODELS]
    if GATE in sources:
        files += cell_files(build)
    command += files + [str(bench)]
    status = run(command, log)
    return status, directory / "obj" / f"tb_ofe_{unit}"


def main():
    parser = argparse.ArgumentParser(description="Build and run the unit testbenches")
    parser.add_argument("units", nargs="*", default=list(UNITS))
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for unit in arguments.units:
        if unit not in UNITS:
            raise SystemExit(f"run_units: unknown unit {unit}")
    for tool in ("verilator", sys.executable):
        if shutil.which(tool) is None:
            raise SystemExit(f"run_units: {tool} not found")

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    vectors = build / "vectors"
    print("run_units: writing model vectors", flush=True)
    if subprocess.run([sys.executable, str(HERE / "dump_vectors.py"), str(vectors),
                       "--seed", str(arguments.seed)]).returncode != 0:
        raise SystemExit("run_units: vector dump failed")
    cell_model(build)

    passed = []
    failed = []
    for unit in arguments.units:
        sources = UNITS[unit]
        (build / unit).mkdir(parents=True, exist_ok=True)

        print(f"run_units: {unit}: lint", flush=True)
        if lint(unit, sources, build) != 0:
            print(f"run_units: {unit}: FAIL (lint, see {build / unit / 'lint.log'})", flush=True)
            failed.append(unit)
            continue

        print(f"run_units: {unit}: build", flush=True)
        status, binary = build_bench(unit, sources, build, arguments.jobs)
        if status != 0 or not binary.is_file():
            print(f"run_units: {unit}: FAIL (build, see {build / unit / 'build.log'})", flush=True)
            failed.append(unit)
            continue

        print(f"run_units: {unit}: run", flush=True)
        log = build / unit / "run.log"
        command = [str(binary), f"+vectors={vectors / (unit + '.hex')}",
                   f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=1800)
            output = result.stdout
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode() + "\nrun_units: time-out\n"
            result = None
        log.write_text(output)
        for line in output.splitlines():
            if line.startswith("tb_ofe_"):
                print("  " + line, flush=True)
        verdicts = [line for line in output.splitlines() if re.match(r"tb_ofe_\w+: (PASS|FAIL)$", line)]
        if result is not None and result.returncode == 0 and verdicts == [f"tb_ofe_{unit}: PASS"]:
            passed.append(unit)
        else:
            print(f"run_units: {unit}: FAIL (see {log})", flush=True)
            failed.append(unit)

    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
