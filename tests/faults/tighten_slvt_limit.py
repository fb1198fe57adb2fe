#!/usr/bin/env python3
# ============================================================================
# tighten_slvt_limit.py : deliberate test bug, SLVT limit below the layout's
# ============================================================================

import re
import sys
from pathlib import Path

LIMIT = 0.02

source = Path("build/tech/tech.tcl")
text = source.read_text()
line = re.compile(r"^set slvt_max_share \S+$", re.M)
if len(line.findall(text)) != 1:
    sys.exit(f"tighten_slvt_limit: {source} does not set slvt_max_share once")
source.write_text(line.sub(f"set slvt_max_share {LIMIT}", text))
print(f"tighten_slvt_limit: {source} allows {100 * LIMIT:g}% SLVT")
