#!/usr/bin/env python3
# ============================================================================
# slow_clock_leaf.py : deliberate test bug, one clock leaf net made slow
# ============================================================================

import re
import sys
from pathlib import Path

LEAF = re.compile(r"clknet_leaf_\d+_clk")
SCALE = 500.0

spef = Path("build/atu_port/7_final.spef")
lines = spef.read_text().splitlines(keepends=True)

# The first leaf of clk in the name map
index = None
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and LEAF.fullmatch(words[1]):
        index, leaf = words
        break
    if line.startswith("*D_NET"):
        break
if index is None:
    sys.exit(f"slow_clock_leaf: no leaf net of clk in the name map of {spef}")

# Every resistor of that net is scaled, so each of its sinks comes late.
inside = False
resistors = False
scaled = 0
for number, line in enumerate(lines):
    words = line.split()
    if line.startswith("*D_NET"):
        inside = words[1] == index
        resistors = False
    elif inside and line.startswith("*RES"):
        resistors = True
    elif inside and line.startswith("*END"):
        break
    elif inside and resistors and len(words) == 4:
        lines[number] = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * SCALE:g}\n"
        scaled += 1
if scaled == 0:
    sys.exit(f"slow_clock_leaf: {leaf} has no resistors in {spef}")
spef.write_text("".join(lines))
print(f"slow_clock_leaf: {scaled} resistors of {leaf} scaled by {SCALE:g}")
