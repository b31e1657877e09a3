#!/bin/bash
# GDS merge of the final layout
set -euo pipefail

build=$(realpath "${OFE_BUILD:-build/ofe}")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
def=$build/final.def
out=$build/final.gds
[ -f "$def" ] || { echo "gds: no $def"; exit 1; }

# write the layer technology with the kit's LEF views
echo "gds: layer technology"
lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$platform/lef/fakeram7_64x256.lef"
      "$platform/lef/fakeram7_256x32.lef")
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$build/gds.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# Merge the cells' layouts into the routed DEF. The SRAM macros have abstract views only, so they
# stay empty in the GDS.
echo "gds: merging $def"
rm -f "$out"
GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=ofe -rd in_def="$def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" -rd out_file="$out" -rd tech_file="$build/gds.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$build/logs/gds.log" 2>&1 || { tail -20 "$build/logs/gds.log"; exit 1; }
if grep -q "ERROR" "$build/logs/gds.log" || [ ! -s "$out" ]; then
    grep "ERROR" "$build/logs/gds.log" | head -20
    echo "gds: merge failed"
    exit 1
fi
echo "gds: wrote $out ($(du -h "$out" | cut -f1))"
