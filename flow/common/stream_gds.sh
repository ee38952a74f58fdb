#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stream_gds.sh    Stream a final DEF and its cell layouts to GDS
# ----------------------------------------------------------------------
#
# stream_gds.sh DESIGN DEF OUT.gds "LEF ..." "GDS ..."
#
# Cells whose name matches GDS_ALLOW_EMPTY may stay without a layout:
# the SRAM models of the platform ship a LEF and no GDS.

set -euo pipefail

design=$1
def=$2
out=$3
lefs=$4
layouts=$5

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=$(dirname "$out")/klayout
mkdir -p "$work"

# The technology file lists absolute LEF paths, since KLayout counts a
# relative one from the DEF's folder and loses the vias without an error.
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files "$work/klayout_tech.lef" $lefs \
    --reference-dir "$(dirname "$def")"

klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="$layouts" \
    -rd seal_file="" \
    -rd out_file="$out" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
