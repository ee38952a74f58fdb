#!/bin/bash
# ----------------------------------------------------------------------
# xprop_sim.sh    Four-state Icarus run of gorai_dms after reset
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${XPROP_OUT:-build/xprop}
TIMEOUT_S=${XPROP_TIMEOUT_S:-600}

fail() {
    echo "xprop: FAIL: $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
mkdir -p "$OUT" || fail "cannot create $OUT"

# RTL files of the top, as its design file lists them
files=$(python3 - "$RTL_DIR" <<'EOF'
import glob, json, sys
design = json.load(open("designs/gorai_dms.json"))
for pattern in design["files"]:
    matches = sorted(glob.glob(sys.argv[1] + pattern[len("rtl"):]))
    if not matches:
        sys.exit("no file matches " + pattern)
    print("\n".join(matches))
EOF
) || fail "cannot read the file list of designs/gorai_dms.json"

# Compile
iverilog -g2012 -o "$OUT/xprop.vvp" -s tb_xprop tb/models/*.sv $files tb/tb_xprop.sv \
    > "$OUT/compile.log" 2>&1 || fail "iverilog failed, see $OUT/compile.log"

# Simulate
timeout "$TIMEOUT_S" vvp -n "$OUT/xprop.vvp" > "$OUT/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $TIMEOUT_S s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $OUT/sim.log"

grep "^xprop:" "$OUT/sim.log"
grep "XPROP FAIL" "$OUT/sim.log" && fail "unknown outputs, see $OUT/sim.log"
grep -q "^XPROP PASS$" "$OUT/sim.log" || fail "no XPROP PASS line in $OUT/sim.log"
echo "xprop: PASS"
