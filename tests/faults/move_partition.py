#!/usr/bin/env python3
# ============================================================================
# move_partition.py : deliberate test bug, one partition moved east
# ============================================================================

import re
import sys
from pathlib import Path

PARTITION = "u_port3"
SHIFT_UM = 3.0

layout = Path("build/atu_slice/7_final.def")
text = layout.read_text()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
placement = re.compile(rf"^(\s*-\s+{PARTITION}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
if units is None or len(placement.findall(text)) != 1:
    sys.exit(f"move_partition: {layout} does not place {PARTITION} once")
shift = round(SHIFT_UM * int(units.group(1)))
text = placement.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}", text)
layout.write_text(text)
print(f"move_partition: {PARTITION} moved {SHIFT_UM:g} um east in {layout}")
