# ============================================================================
# atu_slice.tcl : top-level settings of release 1.3
# ============================================================================

# Lengths in um, times in ps. The die follows from the synthesized area, the
# partitions at their full outline and the target utilization, as derived
# in the floorplan description.

# ---------------------------------------------------------------------------
# Libraries of hardened blocks
# ---------------------------------------------------------------------------

set block_lefs      {build/atu_port/atu_port.lef}
set block_libs_slow {build/atu_port/atu_port_ss.lib}
set block_libs_fast {build/atu_port/atu_port_ff.lib}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Taps over the large core and the buffers of 1,760 ports weigh more here
# than in the partition, so the growth allowance is larger.
set utilization      0.52
set cell_growth      0.50
set aspect_ratio     0.50
set core_margin      1.08
# Release 1.3 holds release 1.0's die, so that it drops into the same spot.
set fixed_die        {559.116 279.450}

set site             asap7sc7p5t
set site_width       0.054
set row_height       0.270
set block_snap       0.048
set macro_snap       2.160

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Partitions in a row along the north edge, west to east by instance name.
# The north space holds rows for the buffers of the host ports above them.
set partition_master      atu_port
set partition_north_space 8.0
set partition_channel     10.0
set partition_side_space  5.0
set channel_max           12.0

# Filter SRAMs by lane, each lane's logic between its two SRAM columns.
set filter_master    fakeregfile_128x64
set lane_pattern     {g_lane\[(\d+)\]}
set lane_logic_width 40.0
set sram_pin_tracks  M5
set sram_lane_gap    0.048
set sram_via_keepout 0.200
set macro_halo       2.16

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     20

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The top's own registers follow the partitions on every chain, so each
# chain enters them from the last partition's scan output.
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set sync_pattern     {\.stage[12]\M}
set scan_clocks      {clk {0 1 2 3 4 5 6} ring_clk {7}}
set scan_entry_pins  {u_port3 scan_out}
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

# Rules as in the partition, where the span {partition p} is the stretch of
# edge over or under partition p. Host groups lie over their partition and
# crossbar groups under it. Clocks, resets and the ring enter at the
# southwest corner, where the clock spine of the switch arrives.
set pin_rules {}
foreach port {0 1 2 3} {
  lappend pin_rules [list north {M5} [list partition $port] \
    [list req${port}_* cpl${port}_* bisnp${port}_* birsp${port}_*]]
  lappend pin_rules [list south {M5} [list partition $port] [list xbar${port}_*]]
}
lappend pin_rules {west {M4} {0.0 0.15} {clk ring_clk rst_n ring_rst_n ring_in_* ring_out_*}}
lappend pin_rules {west {M4} {0.20 0.60} {scan_*}}
set pin_corner_space 1.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_min_layer  M2
set route_max_layer  M7

# Global routing capacity held back by layer, and the largest miss in ps at
# which detailed routing still starts.
set route_adjustments {}
set route_slack_limit 20

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# M7 straps cross the partitions and join their M6 pins, M8 and M9 form the
# mesh that the bumps feed.
set grid_pin_layer   M9
set rail_width       0.018
set grid_straps {
  M5 {width 0.216 spacing 0.072 pitch 5.400  offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.400  offset 0.513}
  M7 {width 0.544 spacing 0.192 pitch 10.800 offset 2.000}
  M8 {width 1.600 spacing 1.200 pitch 10.800 offset 2.000}
  M9 {width 1.600 spacing 1.200 pitch 10.800 offset 2.000}
}
set grid_connects    {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}
set grid_cut_pitch   {M6 {0.078 0.078} M8 {0.114 0.114}}
set macro_grids {
  atu_port           {{M6 M7}}
  fakeregfile_128x64 {{M4 M5}}
}

# The partition's figure is an estimate until its own power run replaces it.
set macro_power_mw   {fakeregfile_128x64 3.0 atu_port 36.0}
set ir_source_type   BUMPS
set ir_limit_pct     2.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density    0.50
set util_placed      {48 53}
set util_routed      {50 54}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set sram_masters           {fakeregfile_128x64}
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew         40
set clock_cluster_size     30
set clock_cluster_diameter 20

# Trunk of clk and its branches, one buffer at most every clock_spacing um.
# The branches are matched at the slow corner within clock_branch_match ps
# at the registers that they clock, the partitions' taken at their clock
# pins plus their own mean insertion.
set clock_trunk_port       clk
set clock_trunk_buffer     BUFx16f_ASAP7_75t_SL
set clock_branch_buffer    BUFx12f_ASAP7_75t_SL
set clock_pad_buffer       BUFx4_ASAP7_75t_SL
set clock_spacing          80.0
set clock_trunk_layers     M6-M7
set clock_branch_match     10
set clock_pad_rounds       20
set block_insertion        {ss build/atu_port/atu_port_ss.insertion ff build/atu_port/atu_port_ff.insertion}

# Hold is repaired to 8 ps over the constraints on estimated wires, and to
# 0 on extracted wires.
set hold_margin            8
set hold_margin_routed     0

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

# Layouts merged into the GDS, the partition's last. The SRAMs have none.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set block_gds       {build/atu_port/7_final.gds}
set gds_allow_empty {fakeram_.* fakeregfile_.*}
