#!/bin/bash
# Equivalence of a flow netlist to the RTL
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
flow_build=$(realpath "${OFE_BUILD:-$repo/build/ofe}")
threads=${EQUIVALENCE_THREADS:-3}
budget=${EQUIVALENCE_BUDGET:-300}

fail() {
    echo "equivalence: FAILED, $*"
    exit 1
}

# pick the netlist: the argument, NETLIST, or the last one the layout flow wrote
netlist=${1:-${NETLIST:-}}
if [ -z "$netlist" ]; then
    # Skip a later stage's netlist that is older than an earlier one, because a rerun of placement
    # leaves the clock tree and route netlists of the previous design behind.
    for stage in place cts route final; do
        candidate=$flow_build/$stage.v
        [ -f "$candidate" ] || continue
        if [ -n "$netlist" ] && [ "$candidate" -ot "$netlist" ]; then
            echo "equivalence: $stage.v is older than $(basename "$netlist"), skipped"
            continue
        fi
        netlist=$candidate
    done
fi
[ -n "$netlist" ] || fail "no final.v, route.v, cts.v or place.v in $flow_build"
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
stages=$flow_build/synth_stages
[ -d "$stages" ] || fail "no synthesis stages in $stages"
for tool in gatesyn eqcheck python3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# eqcheck refuses symbolic links, so the folder and the libraries are taken by their real paths
name=$(basename "$netlist" .v)
work=$(realpath -m "${EQUIVALENCE_BUILD:-$repo/build/eq}")/$name
echo "equivalence: proving $netlist against the RTL in $work"
rm -rf "$work"
mkdir -p "$work/inputs"

# copy the netlist and the hints before another run rewrites them
cp "$netlist" "$work/source.v"
cp -r "$stages" "$work/inputs/stages"

# slow-corner cells and the SRAM views, as in synthesis
libs=$(realpath "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM")
lib_files=()
for flavor in LVT SLVT; do
    for group in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                 OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib SIMPLE_${flavor}_SS_nldm_211120.lib.gz; do
        lib_files+=("$libs/asap7sc7p5t_$group")
    done
done
lib_files+=("$libs/fakeram7_64x256.lib" "$libs/fakeram7_256x32.lib")
for lib in "${lib_files[@]}"; do
    [ -f "$lib" ] || fail "no library $lib"
done

sources=()
while read -r line; do
    line=${line%%//*}
    line=${line%%#*}
    [ -n "${line// }" ] && sources+=("$repo/$line")
done < "$repo/rtl/files.f"

# write the reference without the scan outputs, which the RTL ties to 0
echo "equivalence: writing the reference from ${#sources[@]} RTL files"
lib_args=()
for lib in "${lib_files[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top ofe --threads "$threads" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" "${sources[@]}" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; fail "the reference could not be written"; }

# Refuse a read that can pass the end of an array, which simulation gives as x and synthesis as any
# value. The other open values of the reference stay free, so the netlist must agree whatever they hold.
past_end=$(grep -E "can pass the end" "$work/inputs/findings.txt" | sed "s|$repo/||; s/^warning //" || true)
if [ -n "$past_end" ]; then
    echo "$past_end" | sed 's/^/equivalence:   /'
    fail "$(echo "$past_end" | wc -l) reads of the RTL can pass the end of an array"
fi
open_values=$(grep -cE '^(x|undriven|full_case|parallel_case) ' "$work/inputs/findings.txt" || true)
if [ "$open_values" -gt 0 ]; then
    echo "equivalence: the reference leaves $open_values values open, which the netlist must match whatever they hold:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/inputs/findings.txt" | sed 's/^/equivalence:   /'
fi
golden_x=free

# take the scan outputs off the netlist too
python3 "$repo/tools/equivalence_netlist.py" --top ofe --remove-port scan_out \
    "$work/source.v" "$work/inputs/net.v" || fail "the netlist copy could not be written"

quoted=$(printf "'%s', " "${lib_files[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'ofe'
verilog_design2_top: 'ofe'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 6
constants: {scan_en: 0}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
JOB

echo "equivalence: proving $name.v on $threads threads within $budget s"
cd "$work"
started=$SECONDS
status=0
eqcheck --config job.yaml || status=$?
elapsed=$((SECONDS - started))

# trust a pass only where the exit status and the report agree
verdict=$(python3 -c "import json; print(json.load(open('report.json'))['verdict'])" 2> /dev/null || echo "no report")
case $status in
    0)
        [ "$verdict" = EQUIVALENT ] || fail "exit 0 but the report says $verdict"
        echo "equivalence: $name.v equal to the RTL ($elapsed s), scan_en held at 0, golden_x: $golden_x"
        ;;
    1)
        echo "equivalence: FAILED, $name.v differs from the RTL ($elapsed s), see $work/eqcheck.log"
        exit 1
        ;;
    *)
        echo "equivalence: FAILED, no answer for $name.v (exit $status, $verdict, $elapsed s), see $work/eqcheck.log"
        exit "$status"
        ;;
esac
