# ============================================================================
# atu_port.tcl : partition outline, macro, pin and grid settings
# ============================================================================

# Lengths in um, times in ps. The outline follows from the synthesized area
# and the target utilization, as derived in the floorplan description.

# ---------------------------------------------------------------------------
# Libraries of hardened blocks
# ---------------------------------------------------------------------------

set block_lefs      {}
set block_libs_slow {}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline of the first synthesis is held, because the top is built on
# it. An empty fixed_die derives it again from the netlist.
set utilization      0.54
set cell_growth      0.15
set aspect_ratio     1.07
set core_margin      1.08
set fixed_die        {117.828 126.090}

# Placement grid. A block placed on multiples of block_snap keeps its pins on
# the M4 and M5 tracks, and an SRAM on multiples of macro_snap also starts
# on a row.
set site             asap7sc7p5t
set site_width       0.054
set row_height       0.270
set block_snap       0.048
set macro_snap       2.160

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set sram_master      fakeram_256x64
set macro_halo       2.16
set sram_gap         0.0
set sram_south_share 0.40

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     20

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Flop masters and their scan twins, of the same output polarity (QN).
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set sync_pattern     {\.stage[12]\M}
set scan_clocks      {clk {0 1 2 3 4 5 6} ring_clk {7}}
set scan_entry_pins  {}
set scan_enable      scan_en
set scan_enable_cell BUFx4_ASAP7_75t_R
set scan_enable_bin  12.0
set scan_band_height 8.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Each rule: edge, layers, span along the edge (share of its length from the
# south or west end, or empty for the whole edge) and port patterns. The first
# rule that matches a port places it.
set pin_rules {
  {north {M5} {}          {req_* cpl_* bisnp_* birsp_*}}
  {south {M5} {0.44 0.56} {clk ring_clk rst_n ring_rst_n}}
  {south {M5} {}          {xbar_* sf_*}}
  {west  {M4} {0.0 0.30}  {ring_in_* scan_in* scan_en scan_mode}}
  {east  {M4} {0.0 0.30}  {ring_out_* scan_out*}}
}
set pin_corner_space 1.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_min_layer  M2
set route_max_layer  M6

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# M1 and M2 rails, then straps by layer. The straps of the top supply layer
# become the block's supply pins. Each macro master gets the connections of
# its own grid, M4 pins of the SRAMs up to the M5 straps over them.
set grid_pin_layer   M6
set rail_width       0.018
set grid_straps {
  M5 {width 0.120 spacing 0.072 pitch 2.700 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
}
set grid_connects    {{M1 M2} {M2 M5} {M5 M6}}
set grid_cut_pitch   {}
set macro_grids {
  fakeram_256x64 {{M4 M5}}
}
set macro_power_mw   {fakeram_256x64 3.0}
set ir_source_type   FULL
set ir_limit_pct     1.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density    0.62
set util_placed      {48 54}
set util_routed      {52 56}
