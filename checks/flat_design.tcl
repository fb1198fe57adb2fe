# ============================================================================
# flat_design.tcl : both levels linked flat for the timer
# ============================================================================

# Sourced by the flat checks with check, level, mode and corner set. The top
# is linked with the partition's routed netlist in place of its abstract, and
# every copy of the partition takes the partition's extracted parasitics.

source $::env(TECH)/tech.tcl

proc fail {text} {
  puts "$::check: FAIL $text"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# PORT_BUILD and TOP_BUILD point the check at other layouts.
set port_build build/atu_port
set top_build  build/atu_slice
if {[info exists ::env(PORT_BUILD)]} {
  set port_build $::env(PORT_BUILD)
}
if {[info exists ::env(TOP_BUILD)]} {
  set top_build $::env(TOP_BUILD)
}

set netlists [list $port_build/7_final.v]
set parasitics [list $port_build/7_final.spef]
if {$level eq "atu_slice"} {
  lappend netlists $top_build/7_final.v
  lappend parasitics $top_build/7_final.spef
}
foreach file [concat $netlists $parasitics] {
  if {![file exists $file]} {
    fail "$file is missing, so $level cannot be timed flat"
  }
}

set sdc constraints/$level.$mode.sdc
if {![file exists $sdc]} {
  fail "$sdc is missing"
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

define_corners $corner
set corner_libs [dict create ss $libs_slow ff $libs_fast]
if {![dict exists $corner_libs $corner]} {
  fail "corner $corner is neither ss nor ff"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $level]} {
  fail "$level does not link"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Clock-path transition limits are recorded as the SDC sets them, since
# the timer has no query for them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

proc read_parasitics {} {
  global level port_build top_build
  if {$level eq "atu_port"} {
    read_spef $port_build/7_final.spef
    return
  }
  read_spef $top_build/7_final.spef
  set copies [get_cells -filter "ref_name == atu_port" *]
  if {[llength $copies] != 4} {
    fail "the top holds [llength $copies] copies of atu_port, not 4"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $port_build/7_final.spef
  }
}

# Drivers of nets without loads have no wire, so they are left out of the
# count. Any other driver without parasitics means that a SPEF missed.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
    fail "unparsed annotation report"
  }
  puts "$::check: $total drivers without parasitics, [llength $missing] of them with loads"
  if {[llength $missing] > 0} {
    fail "[llength $missing] loaded nets have no parasitics, driven by [join [lrange $missing 0 4] {, }]"
  }
}
