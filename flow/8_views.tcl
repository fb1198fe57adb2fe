# ============================================================================
# 8_views.tcl : partition abstract and timing view of one corner
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD)
set corner $::env(CORNER)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set libs [dict get [dict create ss $libs_slow tt $libs_typ ff $libs_fast] $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $rc_tcl

# ---------------------------------------------------------------------------
# Parasitics, constraints and clocks
# ---------------------------------------------------------------------------

# Each corner is written in a session of its own, so that the view carries
# only this corner's delays. The timer takes the extraction through a SPEF
# file.
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/8_views_$corner.spef
  read_spef $build/8_views_$corner.spef
} else {
  estimate_parasitics -placement
}

# Behind a clock tree the port delays count from the mean clock arrival.
set clock_tree_built [expr {[file rootname [file tail $::env(VIEW_DB)]] ne "4_place"}]
read_sdc $::env(VIEW_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# The top matches its own registers to the partition's at this mean clock
# insertion, which is 0 before the tree.
set channel [open $build/${level}_$corner.insertion w]
puts $channel [format "%.1f" [mean_clock_arrival clk]]
close $channel

# The abstract blocks every layer that the partition uses, so the top
# crosses it on M7 alone and reaches it only at its pins.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
