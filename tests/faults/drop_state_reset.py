#!/usr/bin/env python3
# ============================================================================
# drop_state_reset.py : deliberate test bug, ring state bit without reset
# ============================================================================

import re
import sys
from pathlib import Path

STATE = "u_ring_node.u_link.state[{}]$_SDFFE_PP0P_"
BITS = 3
DAMAGED = 2

netlist = Path("build/atu_port/7_final.v")
text = netlist.read_text()

# Instances with their pins, and the instance that drives each net
instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name.lstrip("\\")] = (master, pins, match.start(3), match.end(3))
drivers = {pins["Y"]: name for name, (_, pins, _, _) in instances.items() if "Y" in pins}


def data_gate(bit):
    flop = STATE.format(bit)
    if flop not in instances:
        sys.exit(f"drop_state_reset: {flop} is not in {netlist}")
    return drivers[instances[flop][1]["D"]]


# The synchronous reset is the one input that the data gates of every state
# bit share.
shared = None
for bit in range(BITS):
    _, pins, _, _ = instances[data_gate(bit)]
    inputs = {net for pin, net in pins.items() if pin != "Y"}
    shared = inputs if shared is None else shared & inputs
if not shared or len(shared) != 1:
    sys.exit(f"drop_state_reset: the state bits share {sorted(shared or [])}, not one reset net")
reset = shared.pop()

gate = data_gate(DAMAGED)
master, pins, start, end = instances[gate]
if not master.startswith("AND2"):
    sys.exit(f"drop_state_reset: {gate} is a {master}, not the expected AND2")
body = re.sub(rf"\(\s*{re.escape(reset)}\s*\)", "(1'b1)", text[start:end])
netlist.write_text(text[:start] + body + text[end:])
print(f"drop_state_reset: {reset} tied inactive at {gate}, the data gate of {STATE.format(DAMAGED)}")
