#!/bin/sh
# Top-level bench in Poppy

# Usage: tools/bench_poppy.sh [--period NS] [--seeds "1 2"] [RUN ...]
set -u
cd "$(dirname "$0")/.."

period=0.6734
seeds=1
while [ $# -gt 0 ]; do
  case "$1" in
    --period) period=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) break ;;
  esac
done
runs=${*:-workload stalls edges clamp boundary offsets ring core_reset ring_reset resets reach core_states}

folder=build/bench/poppy
mkdir -p "$folder"

# List the design's files from design.json, then the bench's
{
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' 2>/dev/null || cat rtl/files.f
  ls tb/models/*.sv
  echo tb/cell_models.sv
  echo tb/ofe_tb.sv
} > "$folder/files.f"

# Run each test from a random start state of the design, one simulation thread each
passed=0
failed=0
for run in $runs; do
  for seed in $seeds; do
    log=$folder/$run.seed$seed.log
    echo "bench: poppy run $run, seed $seed"
    start=$(date +%s.%N)
    poppy sim -f "$folder/files.f" --top ofe_tb --seed "$seed" --two-state=random:"$seed" --two-state-module ofe \
      --threads 1 --build-threads 4 +test="$run" +period_ns="$period" > "$log" 2>&1
    code=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "bench: $run seed $seed PASS in $seconds s"
    else
      failed=$((failed + 1))
      grep -m 3 'ERROR\|error' "$log"
      echo "bench: $run seed $seed FAIL (exit $code) in $seconds s, see $log"
    fi
  done
done
echo "bench: $passed passed, $failed failed"
test "$failed" -eq 0
