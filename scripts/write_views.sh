#!/usr/bin/env bash
# Hand-off views of the routed block
# Usage: write_views.sh "LAYOUT COMMAND" VIEW_DIR CORNER..
set -euo pipefail

layout=$1
views=$2
shift 2
mkdir -p "$views"
rm -f "$views/done"

# One session a corner: with several corners loaded, a fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
for corner in "$@"; do
    VIEW_DIR=$views VIEW_CORNER=$corner $layout scripts/write_views.tcl
done
VIEW_DIR=$views VIEW_CORNER= $layout scripts/write_views.tcl

# The abstract's obstructions cover the bounding box and bury the stream pins
# on the notch's edges. They are cut to the L outline, and TopMetal2, which
# belongs to the top, is left free.
python3 scripts/lef_outline.py "$BUILD_DIR/final.def" "$views/conc.lef" TopMetal2

cp "$BUILD_DIR/final.gds" "$views/conc.gds"
cp "$BUILD_DIR/final.v" "$views/conc.v"
ls -l "$views"
touch "$views/done"
