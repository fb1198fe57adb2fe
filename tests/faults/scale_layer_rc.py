#!/usr/bin/env python3
# ============================================================================
# scale_layer_rc.py : deliberate test bug, one wire capacitance 10% high
# ============================================================================

import sys
from pathlib import Path

LEVEL = "atu_port"
LAYER = "M4"
SCALE = 1.10

table = Path("flow/tech/layer_rc.tsv")
lines = table.read_text().splitlines(keepends=True)

scaled = None
for number, line in enumerate(lines):
    words = line.split("#")[0].split()
    if words[:2] == [LEVEL, LAYER] and len(words) == 4:
        words[3] = f"{float(words[3]) * SCALE:.4f}"
        lines[number] = f"{words[0]:<11} {words[1]:<9} {words[2]:<13} {words[3]}\n"
        scaled = words[3]
if scaled is None:
    sys.exit(f"scale_layer_rc: {table} has no row for {LAYER} of {LEVEL}")
table.write_text("".join(lines))
print(f"scale_layer_rc: {LAYER} capacitance of {LEVEL} set to {scaled} fF/um")
