#!/bin/bash
# ----------------------------------------------------------------------
# orfs_synth.sh    ORFS synthesis of one hardened level
# ----------------------------------------------------------------------
# Usage: orfs_synth.sh CONFIG WORK_HOME DONT_USE OUT_DIR [VAR=VALUE ...]
set -euo pipefail

config=$1
work=$2
dont_use=$3
out=$4
shift 4

export TMPDIR=/tmp
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

# The stamp decided that synthesis is due, so ORFS must not skip any step
# by file dates.
rm -rf "$work"
mkdir -p "$work" "$out/reports"

# ORFS runs one step at a time. A -j inherited from the calling make
# would start its Yosys recipe once for each of its two targets
# (1_2_yosys.v and 1_2_yosys.sdc), two runs writing the same files side
# by side, so the caller's make flags are dropped.
unset MAKEFLAGS MFLAGS MAKELEVEL

start=$(date +%s)
make -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work" \
    DONT_USE_CELLS="$dont_use" NUM_CORES="${NUM_CORES:-8}" "$@" synth
echo "orfs_synth.sh: synthesis took $(( $(date +%s) - start )) s"

results=$(echo "$work"/results/*/*/base)
reports=$(echo "$work"/reports/*/*/base)
cp "$results/1_synth.odb" "$out/1_synth.odb"
cp "$reports/synth_stat.txt" "$out/reports/synth_stat.txt"

# The netlist goes last, because make judges the stage by it.
cp "$results/1_2_yosys.v" "$out/1_synth.v"
