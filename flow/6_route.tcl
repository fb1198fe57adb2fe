# ============================================================================
# 6_route.tcl : global routing, repair, detailed routing and checks
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
define_corners ss ff
foreach lib [concat $libs_slow $block_libs_slow] {
  read_liberty -corner ss $lib
}
foreach lib [concat $libs_fast $block_libs_fast] {
  read_liberty -corner ff $lib
}
read_db $build/5_cts.odb

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $rc_tcl
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

set_routing_layers -signal $route_min_layer-$route_max_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The log shows the congestion map by layer. An overflow stops the stage
# here, with the congested edges in the report.
global_route -verbose -congestion_report_file $build/6_route.congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin_route
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/6_route.congestion.rpt

estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "route: global route, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_tns
report_design_area

# Detailed routing starts only when the global route comes close to timing.
if {$setup_slack < -$route_slack_limit || $hold_slack < -$route_slack_limit} {
  write_db $build/6_route.global.odb
  error "route: global route misses timing by more than $route_slack_limit ps"
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

detailed_route -output_drc $build/6_route.drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer -verbose 1

# Extraction refuses a layout with shorts, so a route that does not close
# stops here, with its database kept for a look at the violations.
if {[detailed_route_num_drvs] > 0} {
  write_db  $build/6_route.failed.odb
  write_def $build/6_route.failed.def
  error "route: [detailed_route_num_drvs] router violations, listed in $build/6_route.drc.rpt"
}

# ---------------------------------------------------------------------------
# Repair on extracted parasitics
# ---------------------------------------------------------------------------

# The timer takes the extraction through a SPEF file. One set of extraction
# rules serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
puts [format "route: extracted, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Cells changed here are routed again in an incremental round. Hold keeps
# only the allowance for flat timing at the top, since the extraction is
# what sign-off reads.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin_routed
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/6_route.drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

puts "route: [detailed_route_num_drvs] router violations"
check_antennas -report_file $build/6_route.antenna.rpt
check_placement

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/6_route.timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $build/6_route.timing.rpt
puts [format "route: final, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
report_clock_skew -digits 1

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build/6_route.odb
write_def $build/6_route.def
