# atu_port_1100.limits.toml: port partition targets of the 1.1 GHz grade

kind = "block"
kit  = "asap7"

# twice the planned 25,000 cells
cells = 50000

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
# Power and routing
# ---------------------------------------------------------------------------

# 0.5% of the 3% per rail; the top level takes the other 2.5%
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# the outline of the frozen RTL at 54% utilization: 123.714 x 132.300 um
[[goal]]
figure = "die_area_um2"
max    = 16400

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# 1.21 times the 35.96 mW of the 1.0 GHz grade: the frequency ratio, and 10%
# for faster cells
[[goal]]
figure = "power_mw"
max    = 43.5
