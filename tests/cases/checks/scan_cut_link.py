#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_cut_link.py    Netlist copy with one scan link cut
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Tie the scan input of one flip-flop low in a netlist copy.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("instance", help="instance name as the netlist writes it, without the leading backslash")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
start = text.find(f"\\{arguments.instance} ")
if start < 0:
    sys.exit(f"{arguments.instance} is not in {arguments.netlist}")
end = text.index(";", start)
cell, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{arguments.instance} has {count} scan inputs")
Path(arguments.copy).write_text(text[:start] + cell + text[end:])
print(f"{arguments.instance}: SI tied low in {arguments.copy}")
