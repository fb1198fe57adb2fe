#!/usr/bin/env python3
# ============================================================================
# break_mutant_proof.py : deliberate test bug, a visible change in mutant 91
# ============================================================================

import sys
from pathlib import Path

source = Path("tests/equivalent/survivor_91/atu_sf_arbiter_mutant.sv")
line = "assign head_load = (pop[p] | ~head_valid_q) & ((skid_valid_q | push) | (p == 2));"
text = source.read_text()
if text.count(line) != 1:
    sys.exit(f"break_mutant_proof: {source} does not hold the mutated line once")

# Without the skid term a buffered request is never moved to the head.
source.write_text(text.replace(line, "assign head_load = (pop[p] | ~head_valid_q) & push;"))
print(f"break_mutant_proof: {source} drops the skid term")
