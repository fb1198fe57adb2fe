# ============================================================================
# atu_slice_r13.toml : sign-off of the top, release 1.3
# ============================================================================

include  = "signoff/atu_slice.limits.toml"
design   = "designs/atu_slice_r13.json"
patience = 2

# The final layout; -D layout=build/r13/build/atu_slice/4_place runs a check on an earlier one.
[vars]
layout = "build/r13/build/atu_slice/7_final"

[files]
synth = "build/r13/build/atu_slice/1_synth.v"
def   = "$layout.def"
gds   = "build/r13/build/atu_slice/7_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/r13/atu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/r13/atu_slice.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros and the hardened partition
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The partition's whole run, which the check of the levels reads, is kept
# in the folder that the Makefile gives it.
[[macro]]
name   = "atu_port"
lef    = "build/r13/build/atu_port/atu_port.lef"
gds    = "build/r13/build/atu_port/7_final.gds"
lib    = { slow = "build/r13/build/atu_port/atu_port_ss.lib", typical = "build/r13/build/atu_port/atu_port_tt.lib", fast = "build/r13/build/atu_port/atu_port_ff.lib" }
report = "build/signoff_port_r13_full/report.json"

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# The specification's budgets of func stand in the limits. The shift mode
# keeps them, since its paths are the same.
[[timing.port]]
name      = ["req*", "cpl*", "bisnp*", "birsp*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["xbar*"]
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains: chain 7 is on ring_clk and takes the ring's budget in func.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every input is driven by an x4 buffer of the base threshold voltage, and
# every output drives 5 fF.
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
to     = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1"]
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
from   = ["u_ring_node.u_link.request", "u_ring_node.u_access.ack", "u_core_reset_sync.stage2"]
reason = "ring request, its acknowledge and the core domain's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_link.access_write", "u_ring_node.u_link.access_addr", "u_ring_node.u_link.access_wdata",
          "u_ring_node.u_access.core_rdata", "u_ring_node.u_access.core_status"]
reason = "access and answer fields held stable by the ring handshake and taken only after the synchronized request or acknowledge"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload run loads its configuration with the ring at five times its
# speed unless told otherwise; power needs every clock at or below the
# constrained rate.
[power]
workload = "test=workload +ring_at_speed"

# ---------------------------------------------------------------------------
# Drop-in
# ---------------------------------------------------------------------------

# Release 1.3 is laid out afresh and takes release 1.1's place in the
# switch, so the slice's outline, ports, pins and pin order are those of
# release 1.0's top, whose floorplan make rebuilds beside it.
[frozen]
start  = "build/atu_slice/2_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 drops into the place of releases 1.0 and 1.1; only the slice's outline and pins are held"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Without release 1.3's synchronizers the reset of the registers falls
# between clock edges, which the reset edge test must catch. The Makefile
# pins its tools to CPUS, so the command hands it the cores that sign-off
# itself was given.
[[fault]]
name    = "reset_between_edges"
build   = "rm eco/r13/1_rtl.patch && make TREE=r13 tree"
command = 'make TREE=r13 reset-edge CPUS="$(taskset -pc $$ | sed "s/.*: //")"'
says    = "reset_edge: FAIL"
