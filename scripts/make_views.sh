#!/bin/bash
# Hand-off views of the final layout
set -euo pipefail

build=$(realpath "${OFE_BUILD:-build/ofe}")
views=$build/views
: "${PNR:?the router command, as the Makefile gives it}"
for file in final.odb final.spef final.gds; do
    [ -s "$build/$file" ] || { echo "views: no $build/$file"; exit 1; }
done
rm -rf "$views"
mkdir -p "$views"

# Write each mode and corner in a session of its own, two sessions at a time.
threads=$(( ${THREADS:-6} > 1 ? ${THREADS:-6} / 2 : 1 ))
run_view() {
    echo "views: $1 at $2"
    VIEW_MODE=$1 VIEW_CORNER=$2 THREADS=$threads $PNR flow/views.tcl > "$build/logs/views_$1_$2.log" 2>&1 ||
        { tail -5 "$build/logs/views_$1_$2.log"; echo "views: $1 at $2 failed"; return 1; }
    grep '^views:' "$build/logs/views_$1_$2.log"
}

# Wait for both sessions of a mode before failing, so that none is left running.
run_mode() {
    local status=0
    run_view "$1" slow & local slow=$!
    run_view "$1" fast & local fast=$!
    wait $slow || status=1
    wait $fast || status=1
    return $status
}
run_mode func
run_mode shift

# copy the layout and its parasitics
cp "$build/final.gds" "$views/ofe.gds"
# The kit's extraction rules hold one RC corner, so the SS and FF models were both timed on the
# same extraction, and each corner gets a copy of it.
for corner in ss ff; do
    cp "$build/final.spef" "$views/ofe_$corner.spef"
done
rm -f "$views"/*_model.sdc
echo "views: written to $views"
