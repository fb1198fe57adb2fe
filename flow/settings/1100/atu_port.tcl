# ============================================================================
# atu_port.tcl : partition settings of the 1.1 GHz grade
# ============================================================================

# Lengths in um, times in ps. The outline follows from the synthesized area
# and the target utilization, as derived in the floorplan description.

# ---------------------------------------------------------------------------
# Libraries of hardened blocks
# ---------------------------------------------------------------------------

set block_lefs      {}
set block_libs_slow {}
set block_libs_fast {}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline derived from the synthesis with 16 decoders and the 15-entry
# shared buffer is held, because the top is built on it. An empty fixed_die
# derives it again from the netlist. The growth is that of the first routed
# run, 11.4%, rounded up.
set utilization      0.54
set cell_growth      0.12
set aspect_ratio     1.07
set core_margin      1.08
set fixed_die        {123.714 132.300}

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

# The two SRAMs of a column stand four M4 tracks apart. Abutted, the lowest
# pin of the upper one (rd_out[0], 0.048 um above its edge) could only be
# reached across the obstruction of the lower one.
set sram_master      fakeram_256x64
set macro_halo       2.16
set sram_gap         0.192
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
# Timing holds scan_en constant in the functional mode and sees no slew on
# the enable tree, so the tree is sized here and kept as built. An x4
# buffer for the SE pins of each 6 um square stays within the slew limit.
set scan_enable      scan_en
set scan_enable_cell BUFx4_ASAP7_75t_R
set scan_enable_bin  6.0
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
set ir_limit_pct     0.5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The placer spreads the cells evenly over the free rows. At a target
# density of 0.62 it packed them around the pins and left the rows above and
# below the SRAM columns empty.
set place_density    uniform
set util_placed      {48 54}
set util_routed      {52 56}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set sram_masters           {fakeram_256x64}
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# At 40 ps the tree clocked the output queue, which takes xbar_ready, 32 ps
# before the mean arrival that the port budgets count from, the worst input
# paths of the grade. The grade bounds the skew at 20 ps.
set clock_max_skew         20
set clock_cluster_size     30
set clock_cluster_diameter 20

# Hold is repaired to 8 ps over the constraints on estimated wires, plus
# 5 ps because flat timing at the top reads hold inside the partition about
# 5 ps worse than the partition alone. On extracted wires only those 5 ps
# are kept.
set hold_margin            13
set hold_margin_routed     5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_min_layer  M2
set route_max_layer  M6

# Global routing capacity held back by layer. The first global route used 11
# to 25% of each layer without overflow, so none is held back. The second
# value is the largest miss in ps at which detailed routing still starts.
set route_adjustments {}
set route_slack_limit 20

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

# Fillers of every threshold voltage, since each has an implant of its own
set fill_masters {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set physical_only [concat TAPCELL_ASAP7_75t_R $fill_masters]

# Layouts merged into the GDS. The SRAMs have none.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set block_gds       {}
set gds_allow_empty {fakeram_.*}
