#!/bin/bash
# Scan shift runs in Poppy

# Usage: tools/scan_shift.sh [--netlist FILE] [--chains FILE] [netlist] [swapped]
set -uo pipefail
cd "$(dirname "$0")/.."

folder=build/sim/scan
threads=2
chains_source=build/ofe/reports/scan_chains.txt
netlist_source=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist_source=$2; shift 2 ;;
    --chains) chains_source=$2; shift 2 ;;
    *) break ;;
  esac
done
runs=${*:-netlist}
mkdir -p "$folder"

if [ ! -f "$chains_source" ]; then
  echo "scan: chain description $chains_source not found"
  echo "scan: 0 passed, 1 failed"
  exit 1
fi

# Take the latest stage's netlist, unless it is older than the chain description that it must match
if [ -z "$netlist_source" ]; then
  for stage in route cts place; do
    candidate=build/ofe/$stage.v
    [ -f "$candidate" ] || continue
    if [ "$candidate" -ot "$chains_source" ]; then
      echo "scan: $candidate is older than $chains_source, skipped"
      continue
    fi
    netlist_source=$candidate
    break
  done
fi
if [ -z "$netlist_source" ] || [ ! -f "$netlist_source" ]; then
  echo "scan: no netlist found (${netlist_source:-none})"
  echo "scan: 0 passed, 1 failed"
  exit 1
fi

# Work on copies, because the layout flow may rewrite its files during a run
echo "scan: netlist $netlist_source, chains $chains_source"
cp "$netlist_source" "$folder/netlist.v"
cp "$chains_source" "$folder/scan_chains.txt"
if [ "$(tail -n 1 "$folder/netlist.v" | tr -d ' ')" != endmodule ]; then
  echo "scan: $netlist_source does not end with endmodule, so it may still be written"
  echo "scan: 0 passed, 1 failed"
  exit 1
fi
tests/fourstate/kit_models.sh "$folder/kit" || exit 1

simulate() {
  local name=$1 netlist=$2
  local log=$folder/$name.log
  { cat "$folder/kit/cells.f"; ls tb/models/fakeram7_*.sv; echo "$netlist"; echo tests/scan/tb_scan.sv; } > "$folder/$name.f"
  echo "scan: $name, poppy sim of $netlist, log $log"
  local start=$SECONDS
  timeout 1500 poppy sim -f "$folder/$name.f" --top tb_scan --seed 1 -nospecify --error-exit 0 \
    --threads "$threads" --build-threads "$threads" +chains="$folder/scan_chains.txt" > "$log" 2>&1
  local code=$?
  echo "scan: $name ran for $((SECONDS - start)) s, exit $code"
  [ "$code" -eq 124 ] && echo "scan: $name timed out"
  grep '^scan: ' "$log" | grep -v 'cycles shifted'

  # The SRAM models report unknown controls while the chains still hold unknown values. Shifting
  # does not depend on them, so they are counted; every other error fails the run.
  local sram others
  sram=$(grep -c '^ERROR: tb/models/fakeram7_[0-9x]*\.sv:[0-9]*: .*unknown control' "$log")
  others=$(grep '^\(ERROR\|FATAL\|Error\|Fatal\)' "$log" | grep -vc 'tb/models/fakeram7_[0-9x]*\.sv:[0-9]*: .*unknown control')
  echo "scan: $name: $sram reports of unknown SRAM controls during the shift, $others other errors"
  grep '^\(ERROR\|FATAL\|Error\|Fatal\)' "$log" | grep -v 'unknown control' | head -n 5
  [ "$code" -eq 0 ] && [ "$others" -eq 0 ] && grep -qx 'scan: PASS' "$log"
}

passed=0
failed=0
for run in $runs; do
  case $run in
    netlist)
      simulate netlist "$folder/netlist.v"
      ;;
    swapped)
      python3 tests/scan/swap_links.py "$folder/netlist.v" "$folder/scan_chains.txt" "$folder/swapped.v" &&
      ! simulate swapped "$folder/swapped.v" && echo "scan: swapped failed the check, as it must"
      ;;
    *)
      echo "scan: unknown run $run"
      false
      ;;
  esac
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
    echo "scan: $run PASS"
  else
    failed=$((failed + 1))
    echo "scan: $run FAIL"
  fi
done
echo "scan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
