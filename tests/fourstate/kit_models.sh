#!/bin/sh
# Kit cell models for gate-level runs

# Usage: tests/fourstate/kit_models.sh FOLDER  (writes the models and FOLDER/cells.f)
set -eu

out=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if [ ! -d "$kit" ]; then
  echo "kit models: $kit not found" >&2
  exit 1
fi
mkdir -p "$out"
: > "$out/cells.f"

# Rename the RVT models to the L and SL flavours. Every flip-flop and latch output gets a 10 ps
# delay, because the models have zero delay once their specify blocks are off, and a flip-flop
# behind a clock gate or clock buffer could otherwise take the new value of a flip-flop whose clock
# arrives earlier in the same time step.
for flavor in L SL; do
  for model in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    copy=$out/$(basename "$model" .v)_$flavor.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' \
        "$model" > "$copy"
    echo "$copy" >> "$out/cells.f"
  done
done

delayed=$(grep -c 'buf #(0.01)' "$out"/asap7sc7p5t_SEQ_*_L.v)
if [ "$delayed" -ne 23 ]; then
  echo "kit models: expected 23 sequential outputs in the SEQ models, found $delayed" >&2
  exit 1
fi
echo "kit models: $(wc -l < "$out/cells.f") files in $out"
