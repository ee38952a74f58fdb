#!/usr/bin/env python3
# ----------------------------------------------------------------------
# targets_ir.py    Static drop of tile and top added per rail
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# 3% at 1.25 times the workload's power
LIMIT_PCT = 2.4


def fail(message):
    print(f"TARGETS FAIL: {message}")
    sys.exit(1)


# {rail: percent} from the ir check of one level's sign-off report
def rail_drops(path, level):
    path = Path(path)
    if path.is_dir():
        path = path / "report.json"
    if not path.is_file():
        fail(f"{path} is missing: no sign-off run of {level}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check (run it whole or with --only ir)")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{path}: {name} has no figure ({item.get('text', '')})")
        drops[name[len("drop/"):]] = float(match[1])
    if not drops:
        fail(f"{path}: the ir check holds no rail")
    return drops, report.get("verdict")


parser = argparse.ArgumentParser(description="Add the tile's and the top's static drop on each rail.")
parser.add_argument("--tile", required=True, help="the tile's report.json or its sign-off folder")
parser.add_argument("--top", required=True, help="the top's report.json or its sign-off folder")
arguments = parser.parse_args()

tile, tile_verdict = rail_drops(arguments.tile, "dms_tile")
top, top_verdict = rail_drops(arguments.top, "gorai_dms")
if set(tile) != set(top):
    fail(f"the levels' rails differ: tile {sorted(tile)}, top {sorted(top)}")

misses = 0
print(f"static drop at workload power (tile run {tile_verdict}, top run {top_verdict})")
print(f"{'rail':<8} {'tile %':>7} {'top %':>7} {'sum %':>7}  limit")
for rail in sorted(tile):
    total = tile[rail] + top[rail]
    met = round(total, 2) <= LIMIT_PCT
    misses += not met
    print(f"{rail:<8} {tile[rail]:>7.2f} {top[rail]:>7.2f} {total:>7.2f}  at most {LIMIT_PCT:.1f}  "
          f"{'PASS' if met else 'MISS'}")
if misses:
    print(f"TARGETS MISSED: {misses}")
    sys.exit(1)
print("TARGETS MET")
