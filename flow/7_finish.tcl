# ============================================================================
# 7_finish.tcl : fill, supply connections, final checks and netlist
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/clock_tree.tcl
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
read_db $build/6_route.odb

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $rc_tcl

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break the
# spacing to the wires.
filler_placement $fill_masters
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_placement
check_antennas -report_file $build/7_final.antenna.rpt
drt::check_drc -output_file $build/7_final.drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Every free site of every row must be filled.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set unfilled [expr {($row_area - $cell_area) / ([$block getDbUnitsPerMicron] ** 2)}]
puts [format "finish: %.3f um2 of the rows left unfilled" $unfilled]
if {$unfilled > 0.01} {
  error "finish: rows are not filled"
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/7_final.timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $build/7_final.timing.rpt
foreach scene {ss ff} {
  puts "finish: setup and hold at $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns
report_clock_skew -digits 1
report_design_area

# The partitions' host inputs take their least input delay from these offsets.
if {[info exists partition_master]} {
  clock_block_offsets $clock_trunk_port $partition_master $block_insertion
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $physical_only $build/7_final.v
