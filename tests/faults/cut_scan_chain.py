#!/usr/bin/env python3
# ============================================================================
# cut_scan_chain.py : deliberate test bug, one scan input tied low
# ============================================================================

import re
import sys
from pathlib import Path

CHAIN = 3
POSITION = 600

chains = Path("build/atu_port/4_place.chains")
netlist = Path("build/atu_port/7_final.v")

flop = None
for line in chains.read_text().splitlines():
    words = line.split()
    if len(words) == 3 and words[:2] == [str(CHAIN), str(POSITION)]:
        flop = words[2]
if flop is None:
    sys.exit(f"cut_scan_chain: chain {CHAIN} has no flop at position {POSITION}")

# The instance runs from its name to the closing parenthesis of its pins.
text = netlist.read_text()
start = text.find(f" \\{flop} ")
if start < 0:
    sys.exit(f"cut_scan_chain: {flop} is not in {netlist}")
end = text.find(");", start)
instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"cut_scan_chain: {flop} has {count} scan inputs")
netlist.write_text(text[:start] + instance + text[end:])
print(f"cut_scan_chain: scan input of {flop} (chain {CHAIN}, position {POSITION}) tied low")
