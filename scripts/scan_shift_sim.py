#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py    Gate-level scan shift through every chain
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 21
TILE_CHAINS = 2
LIMIT = 1500

# The plain first stage of every synchronizer (dms_sync, dms_reset_sync)
FIRST_STAGE = "*sync*/meta*"

LIBRARY_FILES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, env=None, timeout=1800):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=stream, stderr=subprocess.STDOUT,
                                  env=env, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]}: {error} (log {log})")
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {done.returncode} (log {log})")
    return time.monotonic() - start


def read_ends(path):
    ends = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: unreadable line '{line}'")
        chain, inst, master, pin, inversions = fields
        ends[int(chain)] = (inst, master, pin, int(inversions))
    return ends


# ======================================================================
# Arguments
# ======================================================================

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the gate-level top.")
parser.add_argument("--top-db", required=True, help="the top's database (.odb)")
parser.add_argument("--tile-db", required=True, help="the tile's database (.odb)")
parser.add_argument("--top-netlist", help="simulate this top netlist in place of the one written from --top-db")
parser.add_argument("--tile-netlist", help="simulate this tile netlist in place of the one written from --tile-db")
parser.add_argument("--out", default="build/checks/scan_shift", help="work folder")
parser.add_argument("--depth", type=int, default=3000, help="longest chain the bench can measure")
parser.add_argument("--threads", type=int, default=3)
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
openroad = os.environ.get("OPENROAD_EXE", "openroad")
for path in (arguments.top_db, arguments.tile_db, arguments.top_netlist, arguments.tile_netlist):
    if path and not Path(path).is_file():
        fail(f"{path} is missing")
for tool in (openroad, "yosys", "verilator"):
    if not shutil.which(tool):
        fail(f"{tool} is not installed")

# ======================================================================
# Netlists and chain ends
# ======================================================================

netlists = {}
ends = {}
for level, database, given in (("gorai_dms", arguments.top_db, arguments.top_netlist),
                               ("dms_tile", arguments.tile_db, arguments.tile_netlist)):
    netlist = out / f"{level}.v"
    environment = dict(os.environ, SCAN_DB=str(Path(database).resolve()), SCAN_NETLIST=str(netlist),
                       SCAN_ENDS=str(out / f"{level}.ends"))
    command = [openroad, "-no_splash", "-no_init", "-exit", "-threads", str(arguments.threads),
               str(root / "scripts/scan_shift_sim.tcl")]
    run(command, out / f"{level}.netlist.log", env=environment)
    netlists[level] = Path(given).resolve() if given else netlist
    ends[level] = read_ends(out / f"{level}.ends")

# ======================================================================
# Cell models
# ======================================================================

# The kit's own models use UDPs, which Verilator does not read, so the
# cells are modelled from their Liberty functions. Yosys leaves out the
# clock gate, whose model stands in tb/models.
cells = out / "cells.v"
if not cells.is_file():
    script = ""
    for vt in ("RVT", "LVT", "SLVT"):
        for name in LIBRARY_FILES:
            library = platform / "lib/NLDM" / name.format(vt=vt)
            if not library.is_file():
                fail(f"{library} is missing")
            script += f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}; "
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}.part"], out / "cells.log")
    os.replace(f"{cells}.part", cells)

# ======================================================================
# Build and shift
# ======================================================================

control = out / "shift.vlt"
control.write_text("`verilator_config\nno_inline -module \"dms_tile\"\nlint_off\n")
sources = [control, root / "tb/tb_scan_shift.sv", netlists["gorai_dms"], netlists["dms_tile"], cells,
           root / "tb/models/ICGx1_ASAP7_75t_R.sv", root / "tb/models/fakeram_256x64.sv",
           root / "tb/models/fakeram_256x128.sv"]
build = out / "obj"
shutil.rmtree(build, ignore_errors=True)
seconds_build = run(["verilator", "--binary", "--timing", "-O1", "-j", str(arguments.threads),
                     "--top-module", "tb_scan_shift", "-Wno-fatal",
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", str(build),
                     "-o", "tb_scan_shift", *map(str, sources)], out / "build.log")
seconds_shift = run([str(build / "tb_scan_shift"), f"+depth={arguments.depth}"], out / "shift.log")

# ======================================================================
# Results
# ======================================================================

results = {}
for line in (out / "shift.log").read_text().splitlines():
    match = re.match(r"CHAIN (\d+) length (\S+) polarity (\S+) errors (\S+) checked (\d+)", line)
    if match:
        results[int(match[1])] = match.groups()[1:]
if len(results) != CHAINS or not re.search(r"^SHIFT (DONE|FAIL)", (out / "shift.log").read_text(), re.M):
    fail(f"the bench reported {len(results)} of {CHAINS} chains (log {out / 'shift.log'})")

top_ends = ends["gorai_dms"]
tile_ends = ends["dms_tile"]
if sorted(top_ends) != list(range(CHAINS)) or sorted(tile_ends) != list(range(TILE_CHAINS)):
    fail(f"scan outputs found: top {sorted(top_ends)}, tile {sorted(tile_ends)}")

failures = []
rows = []
for chain in range(CHAINS):
    length, polarity, errors, checked = results[chain]
    inst, master, pin, inversions = top_ends[chain]
    if chain < 16:
        place = f"u_tile_{chain // TILE_CHAINS} chain {chain % TILE_CHAINS}"
        wanted = (f"u_tile_{chain // TILE_CHAINS}", f"scan_out[{chain % TILE_CHAINS}]")
        if (inst, pin) != wanted or master != "dms_tile":
            failures.append(f"chain {chain}: scan_out[{chain}] is driven by {inst} {pin}, not {' '.join(wanted)}")
        else:
            inst, master, pin, more = tile_ends[chain % TILE_CHAINS]
            inversions += more
    else:
        place = "top core_clk" if chain < 20 else "top cfg_clk"

    verdict = []
    if not re.match(r"SDFH", master):
        verdict.append(f"ends on {master}, not a scan flip-flop")
    if fnmatch.fnmatch(inst, FIRST_STAGE):
        verdict.append("ends on a synchronizer's first stage")
    if length == "none":
        verdict.append(f"no marker within {arguments.depth} cycles")
    else:
        if int(length) > LIMIT:
            verdict.append(f"over {LIMIT} flip-flops")
        if int(errors):
            verdict.append(f"{errors} of {checked} bits wrong")
        if int(polarity) != (int(length) + inversions) % 2:
            verdict.append("output polarity is not one inversion per flip-flop")
    failures += [f"chain {chain}: {text}" for text in verdict]
    output = "-" if length == "none" else "inverted" if polarity == "1" else "true"
    rows.append((chain, place, length, output, checked,
                 inst.replace("\\", ""), "pass" if not verdict else "FAIL"))

print(f"{'chain':>5}  {'where':<18} {'flops':>6}  {'output':<8} {'bits':>5}  {'last flip-flop':<48} result")
for chain, place, length, polarity, checked, inst, verdict in rows:
    print(f"{chain:>5}  {place:<18} {length:>6}  {polarity:<8} {checked:>5}  {inst:<48} {verdict}")
lengths = [int(row[2]) for row in rows if row[2] != "none"]
if lengths:
    print(f"longest chain {max(lengths)} flip-flops (limit {LIMIT}), {sum(lengths)} in all; "
          f"build {seconds_build:.0f} s, shift {seconds_shift:.0f} s")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    fail(f"{len(failures)} fault(s)")
print("SCAN SHIFT PASS")
