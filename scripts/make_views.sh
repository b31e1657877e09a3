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
threads=$(( ${THREADS:-6} / 2 ))
run_view() {
    echo "views: $1 at $2"
    VIEW_MODE=$1 VIEW_CORNER=$2 THREADS=$threads $PNR flow/views.tcl > "$build/logs/views_$1_$2.log" 2>&1 ||
        { tail -5 "$build/logs/views_$1_$2.log"; echo "views: $1 at $2 failed"; return 1; }
    grep '^views:' "$build/logs/views_$1_$2.log"
}
run_view func slow & first=$!
run_view func fast & second=$!
wait $first && wait $second
run_view shift slow & first=$!
run_view shift fast & second=$!
wait $first && wait $second

# copy the layout and its parasitics
cp "$build/final.gds" "$views/ofe.gds"
cp "$build/final.spef" "$views/ofe.spef"
rm -f "$views"/*_model.sdc
echo "views: written to $views"
