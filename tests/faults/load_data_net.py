#!/usr/bin/env python3
# ============================================================================
# load_data_net.py : deliberate test bug, extra load on one data input
# ============================================================================

import re
import sys
from pathlib import Path

FLOP = "u_merge.u_queue.store_count[0]$_SDFF_PP0_"
PIN = "D"
LOAD_PF = 0.06

spef = Path("build/atu_port/7_final.spef")
lines = spef.read_text().splitlines(keepends=True)

# Names in the map are escaped as the SPEF writer escapes them.
escaped = re.sub(r"([\[\].$])", r"\\\1", FLOP)
index = None
for line in lines:
    words = line.split()
    if len(words) == 2 and words[1] == escaped:
        index = words[0]
        break
    if line.startswith("*D_NET"):
        break
if index is None:
    sys.exit(f"load_data_net: {FLOP} is not in the name map of {spef}")
node = f"{index}:{PIN}"

# The net whose connections hold the pin, and the ground capacitance at it
header = None
loaded = None
section = None
for number, line in enumerate(lines):
    words = line.split()
    if line.startswith("*D_NET"):
        start, section = number, None
    elif line.startswith(("*CONN", "*CAP", "*RES")):
        section = line.strip()
    elif line.startswith("*END"):
        if loaded is not None:
            break
    elif section == "*CONN" and words[:2] == ["*I", node]:
        header = start
    elif section == "*CAP" and header is not None and len(words) == 3 and words[1] == node:
        loaded = number
if loaded is None:
    sys.exit(f"load_data_net: no ground capacitance at {node} ({FLOP}/{PIN}) in {spef}")

words = lines[loaded].split()
lines[loaded] = f"{words[0]} {words[1]} {float(words[2]) + LOAD_PF:g}\n"
words = lines[header].split()
lines[header] = f"{words[0]} {words[1]} {float(words[2]) + LOAD_PF:g}\n"
spef.write_text("".join(lines))
print(f"load_data_net: {LOAD_PF * 1000:g} fF added at {FLOP}/{PIN}")
