#!/usr/bin/env python3
# ============================================================================
# break_eco1_proof.py : deliberate test bug, a visible change in mutant 103
# ============================================================================

import sys
from pathlib import Path

source = Path("tests/equivalent/eco1_survivor_103/atu_port_regs_mutant.sv")
line = "reg_status <= bad_address ? RING_BAD_ADDRESS : (refused ? RING_REFUSED : RING_OK);"
text = source.read_text()
if text.count(line) != 1:
    sys.exit(f"break_eco1_proof: {source} does not hold the status line once")

# Without the lock's refusal a write to a locked decoder answers OK.
source.write_text(text.replace(line, "reg_status <= bad_address ? RING_BAD_ADDRESS : RING_OK;"))
print(f"break_eco1_proof: {source} answers every write OK")
