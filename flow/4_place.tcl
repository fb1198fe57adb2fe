# ============================================================================
# 4_place.tcl : placement, scan stitching, repair and reports
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat $libs_slow $block_libs_slow] {
  read_liberty $lib
}
read_db $build/3_pdn.odb
read_sdc constraints/$level.func.sdc
source $rc_tcl
set_dont_use $dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------

# The chains and the enable tree follow this placement, and the
# timing-driven run below places the stitched netlist again.
global_placement -density $place_density
scan_stitch $build/4_place.chains
scan_enable_tree

# The functional constraints hold scan_en constant, so timing sees no slew on
# the enable tree, and the repairs would shrink it below what shifting
# needs. The tree is kept as built, but for one repair of its own below.
scan_enable_keep 1

global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Buffering and repair
# ---------------------------------------------------------------------------

# Every port keeps a buffer of its own, at the top in the band of rows
# between the die's north edge and the partition row as well. The repairs
# after the clock tree otherwise move loads ahead of it, as they did with
# the reset synchronizers behind ring_rst_n.
buffer_ports -inputs -outputs
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets -of_objects $port]
}
estimate_parasitics -placement
repair_design
detailed_placement

# The enable tree's upper nets span the die at the top, so its slew is
# repaired once with the case analysis lifted, which the constraints then
# set again.
scan_enable_keep 0
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
read_sdc constraints/$level.func.sdc
detailed_placement
puts "place: [scan_enable_keep 1] buffers in the enable tree"

estimate_parasitics -placement
repair_timing -setup -setup_margin $margin_place
detailed_placement
global_connect
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/4_place.timing.rpt
report_worst_slack -max
report_tns
report_design_area
report_design_area > $build/4_place.area.rpt

dict for {master power} $macro_power_mw {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000.0}]
    }
  }
}
# The drop is estimated with the default activity; sign-off measures it with
# the activity of the workload.
foreach net {VDD VSS} {
  with_output_to_variable report {analyze_power_grid -net $net -source_type $ir_source_type}
  puts $report
  regexp {Percentage drop\s*:\s*([0-9.]+)} $report -> drop
  puts [format "place: %s drop %.2f%% against a limit of %.1f%%" $net $drop $ir_limit_pct]
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build/4_place.odb
write_def $build/4_place.def
