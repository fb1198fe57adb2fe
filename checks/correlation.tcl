# ============================================================================
# correlation.tcl : setup slack of one stage's database
# ============================================================================

# Each stage is timed in the functional mode at SS with the wires that the
# flow's own stage sees, so that its slack can be set beside the sign-off.

set level  $::env(LEVEL)
set build  $::env(BUILD)
set stage  $::env(STAGE)
set result $::env(RESULT)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

proc fail {text} {
  puts "correlation: FAIL $text"
  exit 1
}

set sources [dict create \
  synth     $build/1_synth.v \
  floorplan $build/2_floorplan.odb \
  place     $build/4_place.odb \
  cts       $build/5_cts.odb \
  route     $build/6_route.odb]
if {![dict exists $sources $stage]} {
  fail "no stage $stage"
}
set source [dict get $sources $stage]
if {![file exists $source]} {
  fail "$source is missing, so the $stage stage of $level has no slack"
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat $libs_slow $block_libs_slow] {
  read_liberty $lib
}
if {$stage eq "synth"} {
  read_verilog $source
  link_design $level
} else {
  read_db $source
}

# Clocks are ideal until the tree is built.
set tree_built [expr {$stage in {cts route}}]
set ::clock_tree_built $tree_built
read_sdc constraints/$level.func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $rc_tcl

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------

# Endpoints are the data pins of registers and SRAMs and the outputs.
# Unconstrained ones have no finite slack and are left out.
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# Synthesis and floorplan have no placement, so they are timed without wires.
if {$stage in {place cts}} {
  estimate_parasitics -placement
}

# The routed netlist is timed on fresh global routes and then on the
# extraction of its detailed routes.
if {$stage eq "route"} {
  set_routing_layers -signal $route_min_layer-$route_max_layer
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  set global_slacks [endpoint_slacks]

  set spef $build/6_route.spef
  if {![file exists $spef]} {
    fail "$spef is missing"
  }
  read_spef $spef
  set extracted_slacks [endpoint_slacks]

  set file [open $::env(ENDPOINTS) w]
  dict for {pin slack} $extracted_slacks {
    if {[dict exists $global_slacks $pin]} {
      puts $file [format "%s %.3f %.3f" $pin [dict get $global_slacks $pin] $slack]
    }
  }
  close $file
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set wns [sta::worst_slack -max]
if {![string is double -strict $wns]} {
  fail "no setup slack at the $stage stage"
}
set file [open $result w]
puts $file [format "%s %.2f" $stage $wns]
close $file
puts [format "correlation: %s stage of %s, setup WNS %.1f ps" $stage $level $wns]
