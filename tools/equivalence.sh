#!/bin/bash
# Equivalence of the synthesized netlist to the RTL
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath "${OFE_BUILD:-$repo/build/ofe}")
work=$build/equivalence
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${THREADS:-6}

echo "equivalence: preparing $work"
rm -rf "$work"
mkdir -p "$work/inputs"
cp "$build/synth.v" "$work/inputs/net.v"
cp -r "$build/synth_stages" "$work/inputs/stages"

# slow-corner cells and the SRAM views, as in synthesis
lib_files=()
for flavor in LVT SLVT; do
    for group in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                 OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib SIMPLE_${flavor}_SS_nldm_211120.lib.gz; do
        lib_files+=("$libs/asap7sc7p5t_$group")
    done
done
lib_files+=("$libs/fakeram7_64x256.lib" "$libs/fakeram7_256x32.lib")

sources=()
while read -r line; do
    line=${line%%//*}
    line=${line%%#*}
    [ -n "${line// }" ] && sources+=("$repo/$line")
done < "$repo/rtl/files.f"

echo "equivalence: writing the reference from ${#sources[@]} RTL files"
lib_args=()
for lib in "${lib_files[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top ofe "${lib_args[@]}" --findings "$work/inputs/findings.txt" \
    -o "$work/inputs/ref.v" "${sources[@]}"

quoted=$(printf "'%s', " "${lib_files[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'ofe'
verilog_design2_top: 'ofe'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 6
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 3000
JOB

echo "equivalence: proving the netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: netlist equal to the RTL" ;;
    1) echo "equivalence: FAILED, the netlist differs from the RTL" ;;
    *) echo "equivalence: FAILED, no answer (exit $status)" ;;
esac
exit $status
