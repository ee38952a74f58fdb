#!/bin/bash
# ----------------------------------------------------------------------
# fault_bench.sh    The top's bench on the RTL with one named fault
# ----------------------------------------------------------------------
# Each tests/cases/faults/NAME.sed edits one RTL file, named on its
# '# file:' line, and its '# runs:' line gives the bench runs that must
# catch it (one run's plusargs a line, '|' between runs). The bench is
# built with Verilator on the RTL as it is and on each edited copy, with
# the project's own macro models (tb/models). On the RTL as it is every
# named run must end in BENCH PASS; on each copy one of them must not
# (a BENCH FAIL, an error, a crash or a time-out). A case whose edit
# changes nothing fails.
#
#   FAULT_OUT     work folder (default build/faults)
#   FAULT_CASES   case files (default tests/cases/faults/*.sed)
#   FAULT_RUNS    runs to use instead of each case's '# runs:' line
#   FAULT_JOBS    make jobs of a Verilator build (default 4)
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

OUT=${FAULT_OUT:-build/faults}
CASES=${FAULT_CASES:-$(ls tests/cases/faults/*.sed 2> /dev/null)}
JOBS=${FAULT_JOBS:-4}
RUN_TIMEOUT_S=${FAULT_RUN_TIMEOUT_S:-120}

fail() {
    echo "faults: FAIL: $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -n "$CASES" ] || fail "no case in tests/cases/faults"
mkdir -p "$OUT" || fail "cannot create $OUT"

# RTL files, bench and first clock's period, as the design file gives them
read_design() {
    python3 - "$1" <<'EOF'
import glob, json, sys
design = json.load(open("designs/gorai_dms.json"))
if sys.argv[1] == "files":
    for pattern in design["files"] + design["bench"]["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit("no file matches " + pattern)
        print("\n".join(matches))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}
files=$(read_design files) || fail "cannot read the file list of designs/gorai_dms.json"
period=$(read_design period) || fail "cannot read the clock of designs/gorai_dms.json"

# build SOURCE_FOLDER WORK_FOLDER: the bench on the RTL in SOURCE_FOLDER
build() {
    local src=$1 work=$2 list=() f
    rm -rf "$work/obj"
    mkdir -p "$work"
    for f in $files; do
        case $f in
            rtl/*) list+=("$src/${f#rtl/}") ;;
            *)     list+=("$f") ;;
        esac
    done
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique -j "$JOBS" --output-groups "$JOBS" --output-split-cfuncs 1000 \
        -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
        --Mdir "$work/obj" --top-module tb_gorai_dms -o bench \
        tb/models/*.sv "${list[@]}" > "$work/build.log" 2>&1
}

# run WORK_FOLDER PLUSARGS: 0 when the run ends in BENCH PASS alone
run() {
    local work=$1 plusargs=$2 log
    log="$work/run.$(echo "$plusargs" | tr -c 'a-zA-Z0-9=\n' '_').log"
    # shellcheck disable=SC2086
    timeout "$RUN_TIMEOUT_S" "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" \
        > "$log" 2>&1
    local status=$?
    [ $status -eq 0 ] || { echo "exit $status"; return 1; }
    grep -q "BENCH FAIL" "$log" && { grep -m1 "BENCH FAIL" "$log"; return 1; }
    # the bench's last line, before Verilator's closing report
    [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || { echo "no closing BENCH PASS"; return 1; }
    return 0
}

runs_of() {
    if [ -n "${FAULT_RUNS:-}" ]; then
        echo "$FAULT_RUNS"
    else
        sed -n 's/^# runs: //p' "$1"
    fi | tr '|' '\n' | sed 's/^ *//; s/ *$//' | grep -v '^$'
}

# The RTL as it is: every run named by a case passes
all_runs=$(for c in $CASES; do runs_of "$c"; done | sort -u)
[ -n "$all_runs" ] || fail "no case names a run"
build rtl "$OUT/clean" || fail "the bench does not build on rtl/, see $OUT/clean/build.log"
while IFS= read -r plusargs; do
    why=$(run "$OUT/clean" "$plusargs") || fail "run '$plusargs' fails on rtl/ as it is: $why"
    echo "faults: rtl/ as it is: $plusargs passes"
done <<< "$all_runs"

# Each case: its edit changes its file, and some named run fails
failed=0
for c in $CASES; do
    name=$(basename "$c" .sed)
    file=$(sed -n 's/^# file: //p' "$c")
    work="$OUT/$name"
    rm -rf "$work"
    mkdir -p "$work"
    if [ -z "$file" ] || [ ! -f "$file" ] || [ "${file#rtl/}" = "$file" ]; then
        echo "faults: $name: FAIL: its '# file:' line names no RTL file"; failed=1; continue
    fi
    cp -r rtl "$work/rtl"
    sed -f "$c" "$file" > "$work/$file" || { echo "faults: $name: FAIL: sed failed"; failed=1; continue; }
    if cmp -s "$file" "$work/$file"; then
        echo "faults: $name: FAIL: the case changes nothing"; failed=1; continue
    fi
    diff "$file" "$work/$file" | sed -n 's/^[<>] */    /p'
    if ! build "$work/rtl" "$work"; then
        echo "faults: $name: FAIL: the bench does not build, see $work/build.log"; failed=1; continue
    fi
    caught=""
    while IFS= read -r plusargs; do
        if why=$(run "$work" "$plusargs"); then
            echo "faults: $name: $plusargs passes"
        else
            echo "faults: $name: $plusargs fails: $why"
            caught=yes
        fi
    done < <(runs_of "$c")
    if [ -n "$caught" ]; then
        echo "faults: $name: caught"
    else
        echo "faults: $name: FAIL: no named run catches it"; failed=1
    fi
done

[ $failed -eq 0 ] || fail "a fault is not caught"
echo "faults: PASS"
