# ============================================================================
# atu_port_r13.toml : sign-off of the partition, release 1.3
# ============================================================================

include  = "signoff/atu_port.limits.toml"
design   = "designs/atu_port_r13.json"
patience = 2

# The final layout; -D layout=build/r13/build/atu_port/4_place runs a check on an earlier one.
[vars]
layout = "build/r13/build/atu_port/7_final"

[files]
synth = "build/r13/build/atu_port/1_synth.v"
def   = "$layout.def"
gds   = "build/r13/build/atu_port/7_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/r13/atu_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/r13/atu_port.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Host side, north edge: the top adds only the wire across its 3 um margin
# and a port buffer to its own 450 ps. The inputs may come 45 ps before the
# mean clock arrival, since the top clocks the partition's registers 25 to
# 45 ps after the registers that its own port budgets count from.
[[timing.port]]
name      = ["req*", "cpl*", "bisnp*", "birsp*"]
input_ns  = [-0.045, 0.50]
output_ns = [0.0, 0.50]

# Crossbar, south edge: the top adds about 200 um of wire, its repeaters and
# a port buffer to its own 550 ps.
[[timing.port]]
name      = ["xbar*"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]

# Filter channels: registered on both sides, so each side keeps half of the
# 1.0 ns cycle.
[[timing.port]]
name      = ["sf_*"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Register ring: the top's 4.0 ns and up to 0.5 ns of wire between the
# southwest corner and the partition's pins.
[[timing.port]]
name      = ["ring_in*", "ring_out*"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan chains: chain 7 is on ring_clk and takes the ring's budget in func.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every input is driven by an x4 buffer of the base threshold voltage, and
# every output drives 5 fF, as at the top.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset.stage1", "u_ring_reset.stage1"]
modes  = ["func"]
reason = "each reset pin is sampled by the two-flop reset synchronizer of its domain, whose second flop resets the registers at a clock edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_ring_node.u_request_sync.*", "u_ring_node.u_ack_sync.*", "u_ring_node.u_core_reset_sync.*"]
modes  = ["func"]
reason = "the synchronized reset of each domain clears the ring node's two-flop crossing synchronizers"

# Synthesis merges each synchronizer's scan bypass into the gates that apply
# the reset to the registers, where the case value of scan_mode no longer
# shows that the pin's own path is blocked.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "scan_mode is 0 in func, which blocks the reset pins' path around the reset synchronizers to the registers' reset logic"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift mode scan_mode passes the reset pins straight through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_link.request", "u_ring_node.u_access.ack", "u_core_reset.stage2"]
reason = "ring request, its acknowledge and the core domain's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_link.access_write", "u_ring_node.u_link.access_addr", "u_ring_node.u_link.access_wdata",
          "u_ring_node.u_access.core_rdata", "u_ring_node.u_access.core_status"]
reason = "access and answer fields held stable by the ring handshake and taken only after the synchronized request or acknowledge"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["birsp_msg[15]", "birsp_msg[16]", "birsp_msg[17]", "birsp_msg[18]", "birsp_msg[19]", "birsp_msg[20]", "birsp_msg[21]", "birsp_msg[22]", "birsp_msg[23]", "birsp_msg[24]", "birsp_msg[25]", "birsp_msg[26]", "birsp_msg[27]", "birsp_msg[28]", "birsp_msg[29]", "birsp_msg[30]", "birsp_msg[31]", "req_hdr[72]", "req_hdr[73]", "req_hdr[74]", "req_hdr[75]", "req_hdr[76]", "req_hdr[77]", "req_hdr[78]", "req_hdr[79]", "req_hdr[80]", "req_hdr[81]", "req_hdr[82]", "req_hdr[83]", "req_hdr[84]"]
reason = "bits that the interface specification (sections 4.1 and 4.6) defines as ignored"

# ---------------------------------------------------------------------------
# Drop-in
# ---------------------------------------------------------------------------

# Release 1.3 is laid out afresh and takes release 1.1's place at the top,
# so the partition's outline, ports, pins and pin order are those of
# release 1.0, whose floorplan make rebuilds beside it.
[frozen]
start  = "build/atu_port/2_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 drops into the place of releases 1.0 and 1.1; only the partition's outline and pins are held"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# A private header that follows a parked WRITEBACK is no longer exempt from
# the latency check, so a delay of such a header must fail the bench.
[[fault]]
patch = "tests/faults/private_delay.patch"
build = "make TREE=r13 tree"
fails = "bench"
