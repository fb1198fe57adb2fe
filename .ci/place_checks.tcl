# ============================================================================
# place_checks.tcl : constraints, macros and supplies of a placed level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(TECH)/tech.tcl

set faults 0
proc fault {text} {
  puts "place_checks: fault: $text"
  incr ::faults
}

# Inputs that have a delay bound and no input delay, by intent.
set asynchronous_inputs {rst_n ring_rst_n}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_db $build/4_place.odb
foreach lib $libs_slow {
  read_liberty $lib
}
if {$level eq "atu_slice"} {
  read_liberty build/atu_port/atu_port_ss.lib
}
source $rc_tcl

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# Each query of the SDC is asked once for every pattern it names, so that a
# pattern that matches nothing is a fault even beside others that match.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} "checked_query $query \$args"
}

proc checked_query {query words} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $words [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-of_objects" ni $options} {
    foreach pattern $patterns {
      if {[llength [plain_$query -quiet {*}[lsearch -all -inline -not $options -quiet] $pattern]] == 0} {
        fault "$query $pattern matches nothing"
      }
    }
  }
  return [plain_$query {*}$words]
}

read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints and gaps in the constraints
# ---------------------------------------------------------------------------

estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose}
set listing ""
set named {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> listing]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $listing] && $name in $asynchronous_inputs} {
    continue
  }

  # A reset synchronizer's first flop samples its pin with no clock relation,
  # bounded only by the pin's maximum delay, so an endpoint fed by nothing
  # but asynchronous inputs is no gap.
  if {[string match "*unconstrained endpoints*" $listing]} {
    set starts {}
    foreach start [get_fanin -to [get_pins $name] -flat -startpoints_only] {
      lappend starts [get_full_name $start]
    }
    set others [lmap start $starts {expr {$start in $asynchronous_inputs ? [continue] : $start}}]
    if {[llength $starts] > 0 && [llength $others] == 0} {
      continue
    }
  }
  dict lappend named $listing $name
}
dict for {listing names} $named {
  fault "[string trimright $listing .]: [join [lrange $names 0 9] " "][expr {[llength $names] > 10 ? " .." : ""}]"
}

# ---------------------------------------------------------------------------
# Placement and macros
# ---------------------------------------------------------------------------

set placement_report $build/4_place.checks.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  fault "check_placement: $message"
}
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  fault "check_placement reports faults in $placement_report"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
        [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fault "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind [$mterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_supplies] <= 20} {
        fault "[$inst getName]/[$mterm getName] is on no [string tolower $kind] net"
      }
    }
  }
}
if {$open_supplies > 20} {
  fault "[expr {$open_supplies - 20}] more supply pins are on no supply net"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "place_checks: [llength $macros] macros, [llength [$block getInsts]] instances"
if {$faults} {
  puts "place_checks: FAIL, $faults faults"
  exit 1
}
puts "place_checks: PASS"
