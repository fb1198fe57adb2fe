# atu_slice_1100.limits.toml: top-level targets of the 1.1 GHz grade

kind = "block"
kit  = "asap7"

# twice the top's own logic at 1.0 GHz (43,651 cells), which replaces the
# first estimate of 16,000
cells = 88000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# host side, north edge
[[timing.port]]
name      = ["req*", "cpl*", "bisnp*", "birsp*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# crossbar, south edge
[[timing.port]]
name      = ["xbar*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register ring, southwest corner
[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Power and routing
# ---------------------------------------------------------------------------

# 2.5% of the 3% per rail; each partition takes the other 0.5%
[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# four translations per cycle, two of them shared, on the sustained workload
[[goal]]
figure = "bench_translations_per_cycle"
min    = 3.96

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# the outline of the frozen RTL at 52% utilization: 559.116 x 279.450 um,
# a 2:1 rectangle with the four partitions at their full outline
[[goal]]
figure = "die_area_um2"
max    = 156300

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# 1.21 times the 290.0 mW of the 1.0 GHz grade: the frequency ratio, and 10%
# for faster cells
[[goal]]
figure = "power_mw"
max    = 351
