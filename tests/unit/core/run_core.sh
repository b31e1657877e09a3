#!/usr/bin/env bash
# Core smoke runs in Verilator
#
# Usage: [LANES=2] tests/unit/core/run_core.sh [CASE[+HOLD_PERCENT][:STALL_PERCENT] ...]
# A case named reach=N runs case small with REACH N and checks only the slot assertions. A case named
# NAME@N is case NAME written again by the reference model with REACH N, and is checked in full.
# LANES selects the build's lane count (4 by default).
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/core/smoke}
jobs=${JOBS:-4}
lanes=${LANES:-4}
cases=${*:-small workload}
mkdir -p "$build"

# Build the design with the behavioural clock gate in place of the kit cell
sources=()
while read -r file; do
  [[ -z $file || $file == rtl/ofe_clock_gate.sv ]] && continue
  sources+=("$root/$file")
done < "$root/rtl/files.f"
sources+=("$root/tests/unit/core/clock_gate_model.sv" "$root/tb/models/fakeram7_256x32.sv"
          "$root/tb/models/fakeram7_64x256.sv" "$root/tests/unit/core/tb_core_smoke.sv")

echo "run_core: building with $lanes lanes in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
  -j "$jobs" -CFLAGS -O1 --top-module tb_core_smoke -GLANES="$lanes" -Mdir "$build/obj" -o tb_core_smoke \
  "${sources[@]}" > "$build/build.log" 2>&1 || { echo "run_core: build failed, see $build/build.log"; exit 1; }

passed=0
failed=0
for run in $cases; do
  stall=0
  hold=0
  [[ $run == *:* ]] && { stall=${run#*:}; run=${run%%:*}; }
  [[ $run == *+* ]] && { hold=${run#*+}; run=${run%%+*}; }
  arguments=("+stall=$stall" "+hold=$hold")
  folder=$root/tests/cases/$run
  if [[ $run == reach=* ]]; then
    folder=$root/tests/cases/small
    arguments+=("+reach=${run#reach=}")
  else
    if [[ $run == *@* ]]; then
      echo "run_core: case ${run%@*} at REACH ${run#*@}"
      python3 "$root/tests/unit/core/reach_case.py" "${run%@*}" "${run#*@}" "$build/cases" > "$build/$run-case.log" \
        || { echo "run_core: case $run failed, see $build/$run-case.log"; exit 1; }
      folder=$build/cases/$run
    fi
    tables="$build/tables/$run"
    echo "run_core: model values of case $run"
    python3 "$root/tests/unit/core/dump_core.py" "$folder" "$tables" > "$build/$run-model.log"
    arguments+=("+tables=$tables" "+iterations=$tables/iter.hex")
  fi
  echo "run_core: $run, stall $stall%, pass hold $hold%"
  log="$build/$run-$stall.log"
  [[ $hold != 0 ]] && log="$build/$run+$hold-$stall.log"
  if (cd "$root" && timeout 1200 "$build/obj/tb_core_smoke" "+case=$folder" "${arguments[@]}") > "$log" 2>&1 \
     && tail -n 8 "$log" | grep -q "tb_core_smoke: PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "run_core: $run failed, see $log"
  fi
  grep "tb_core_smoke: \(FIGURE\|PASS\|FAIL\|[0-9]* errors\)\|Assertion failed" "$log" | head -n 12
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
