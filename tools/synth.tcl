# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set level   $::env(LEVEL)
set build   $::env(BUILD)
set sdc     $::env(SDC)
set threads $::env(THREADS)
set sources $argv

source $::env(TECH)/tech.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS cells of every flavour; the first file gives ps and fF, macros come last.
set libs $libs_slow

# The top takes the partition as a hardened block, by its slow view once the
# partition's flow has written one.
set block_view [file join [file dirname $build] atu_port atu_port_ss.lib]
if {$level eq "atu_slice" && [file exists $block_view]} {
  lappend libs $block_view
}

foreach lib $libs {
  read_liberty $lib
}
set_dont_use $dont_use

read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
source $rc_tcl

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that the sign-off
# comparison with the RTL and the scan swap find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

# A count by module keeps every module, with logic optimized across their
# borders; it serves the size table only and is never laid out.
set by_module [expr {[info exists ::env(BY_MODULE)] && $::env(BY_MODULE)}]
if {$by_module} {
  set_keep_hierarchy -all -across
}

if {$level eq "atu_slice"} {
  read_rtl -top atu_slice -blackbox atu_port {*}$sources
} else {
  read_rtl -top atu_port {*}$sources
}
link_design

# Clock gates stay as instantiated, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# The synthesis margin comes on top of the clock uncertainty.
set_clock_uncertainty -setup [expr {30 + $margin_synth}] [all_clocks]

# Nets into many register data pins are buffered here, as layout would, so
# that the synthesis and floorplan timing sees them (ring write data reaches
# 119 pins). The flow keeps these buffers.
set_layout_estimate -figures {pin_trees 16 hand_over 0}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $build/1_synth_stages
synthesize -stages $build/1_synth_stages

write_netlist $build/1_synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                            > $build/1_synth_results.rpt
report_cell_usage -flat                   > $build/1_synth_cells.rpt
if {$by_module} {
  report_cell_usage                       > $build/1_synth_modules.rpt
}
report_estimate -path_count 4             > $build/1_synth_estimate.rpt
report_checks -path_count 20 -format full > $build/1_synth_paths.rpt
report_check_types -violators             > $build/1_synth_electrical.rpt
report_self_check                         > $build/1_synth_self_check.rpt

# Logic cells are the instances less buffers and tie cells, as sign-off's
# logic_cells counts them. Inverters, flops, clock gates and macros count.
set counts [dict create cells 0 logic 0 buffers 0 ties 0 macros 0 R 0 L 0 SL 0]
set areas  [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set kind [expr {[get_property $cell is_macro] ? "macros" : "cells"}]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    dict set areas $kind [expr {[dict get $areas $kind] + $cell_area}]
  }
  dict incr counts cells
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set summary [open $build/1_synth_summary.rpt w]
puts $summary [format "%-20s %s" level $level]
foreach key {cells logic buffers ties macros} {
  puts $summary [format "%-20s %d" $key [dict get $counts $key]]
}
set kit_cells [expr {max(1, [dict get $counts R] + [dict get $counts L] + [dict get $counts SL])}]
foreach flavour {R L SL} {
  puts $summary [format "%-20s %.1f%%" share_$flavour [expr {100.0 * [dict get $counts $flavour] / $kit_cells}]]
}
puts $summary [format "%-20s %.1f" cell_area_um2 [dict get $areas cells]]
puts $summary [format "%-20s %.1f" macro_area_um2 [dict get $areas macros]]

# Slack by ideal clocks and fan-out wires before repair; FLOW-040 in the log
# gives the estimate of the layout.
puts $summary [format "%-20s %.1f" slack_unrepaired_ps [worst_slack -max]]
close $summary
