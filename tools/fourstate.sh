#!/bin/bash
# Four-state reset runs in Poppy

# Usage: tools/fourstate.sh [--netlist FILE] [rtl] [netlist] [mutant]
set -uo pipefail
cd "$(dirname "$0")/.."

folder=build/sim/fourstate
threads=2
netlist_source=build/ofe/place.v
if [ "${1:-}" = --netlist ]; then
  netlist_source=$2
  shift 2
fi
runs=${*:-rtl netlist}
mkdir -p "$folder"

# List the RTL from the project's file list, with the bench's SRAM and clock gate models
rtl_list() {
  local root=$1
  sed -e 's|//.*||' -e 's|#.*||' rtl/files.f | awk -v root="$root" 'NF { sub("^rtl/", root "/"); print }'
  ls tb/models/fakeram7_*.sv
  echo tb/cell_models.sv
  echo tests/fourstate/tb_fourstate.sv
}

# Run one simulation and judge its log
simulate() {
  local name=$1 files=$2
  shift 2
  local log=$folder/$name.log
  echo "fourstate: $name, poppy sim from an all-X start, log $log"
  local start=$SECONDS
  timeout 1200 poppy sim -f "$files" --top tb_fourstate --seed 1 --error-exit 0 \
    --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
  local code=$?
  echo "fourstate: $name ran for $((SECONDS - start)) s, exit $code"
  if [ "$code" -ne 0 ]; then
    [ "$code" -eq 124 ] && echo "fourstate: $name timed out"
    grep -m 5 -i 'error\|fatal' "$log"
    return 1
  fi

  # Errors before the release come from the all-X start and are listed; any later one fails.
  local release
  release=$(sed -n 's/^fourstate: resets released at \([0-9]*\) ps.*/\1/p' "$log")
  if [ -z "$release" ]; then
    echo "fourstate: $name has no release line"
    return 1
  fi
  awk -v release="$release" -v name="$name" '
    /^(ERROR|FATAL|Error|Fatal)/ { message = $0; pending = 1; next }
    pending {
      pending = 0
      if (match($0, /Time: [0-9]+/)) time = substr($0, RSTART + 6, RLENGTH - 6) + 0
      else { print "fourstate: " name ": message without a time: " message; late++; next }
      split(message, words, " ")
      where = words[2]
      sub(/:$/, "", where)
      if (time < release) {
        if (!(where in early)) first[where] = time
        early[where]++
        last[where] = time
      }
      else { print "fourstate: " name ": after the release at " time " ps: " message; late++ }
    }
    END {
      for (where in early) printf "fourstate: %s: before the release, %d x %s (%d to %d ps)\n", name, early[where], where, first[where], last[where]
      if (pending) { print "fourstate: " name ": message without a time: " message; late++ }
      exit late > 0
    }' "$log" | sort
  local late=${PIPESTATUS[0]}

  grep '^fourstate: ' "$log" | grep -v 'running idle\|ns, [0-9]* core_clk' | sed -n '/output /,$p'
  if [ "$late" -ne 0 ] || ! grep -qx 'fourstate: PASS' "$log"; then
    return 1
  fi
}

# Copy the placed netlist and run it with the kit's models, scan_en and scan_in held at 0
netlist_run() {
  if [ ! -f "$netlist_source" ]; then
    echo "fourstate: $netlist_source not found"
    return 1
  fi
  cp "$netlist_source" "$folder/netlist.v"
  if [ "$(tail -n 1 "$folder/netlist.v" | tr -d ' ')" != endmodule ]; then
    echo "fourstate: $netlist_source does not end with endmodule, so it may still be written"
    return 1
  fi
  tests/fourstate/kit_models.sh "$folder/kit" || return 1
  { cat "$folder/kit/cells.f"; ls tb/models/fakeram7_*.sv; echo "$folder/netlist.v"
    echo tests/fourstate/tb_fourstate.sv; } > "$folder/netlist.f"
  simulate netlist "$folder/netlist.f" -nospecify +scan_out_data
}

passed=0
failed=0
for run in $runs; do
  case $run in
    rtl)
      rtl_list rtl > "$folder/rtl.f"
      simulate rtl "$folder/rtl.f"
      ;;
    mutant)
      # Remove the reset of flow_out_valid in a copy of the RTL
      rm -rf "$folder/mutant"
      cp -r rtl "$folder/mutant"
      sed -i '/if (rst || strip_start) begin/{n;/flow_out_valid <= 1.b0;/d}' "$folder/mutant/ofe_flow_writer.sv"
      if cmp -s rtl/ofe_flow_writer.sv "$folder/mutant/ofe_flow_writer.sv"; then
        echo "fourstate: mutant: the reset of flow_out_valid was not found"
        false
      else
        rtl_list "$folder/mutant" > "$folder/mutant.f"
        ! simulate mutant "$folder/mutant.f" && echo "fourstate: mutant failed the check, as it must"
      fi
      ;;
    netlist)
      netlist_run
      ;;
    *)
      echo "fourstate: unknown run $run"
      false
      ;;
  esac
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
    echo "fourstate: $run PASS"
  else
    failed=$((failed + 1))
    echo "fourstate: $run FAIL"
  fi
done
echo "fourstate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
