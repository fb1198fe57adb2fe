# ============================================================================
# boundary_arrivals.tcl : partition pin timing in the flat top
# ============================================================================

set check  boundary_arrivals
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)

# The timer has no query for clock uncertainty, so the SDC's values are
# recorded as it sets them.
set uncertainty {}
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  foreach value $args {
    if {[string is double -strict $value]} {
      break
    }
  }
  if {"-setup" in $args || "-hold" ni $args} {
    dict set ::uncertainty setup $value
  }
  if {"-hold" in $args || "-setup" ni $args} {
    dict set ::uncertainty hold $value
  }
  uplevel 1 [list sdc_set_clock_uncertainty {*}$args]
}

source checks/flat_design.tcl

if {$level ne "atu_slice"} {
  fail "the partition boundary exists only in atu_slice"
}
read_parasitics
check_annotation
sta::find_requireds

# ---------------------------------------------------------------------------
# Port groups of the partition
# ---------------------------------------------------------------------------

set groups {
  host_in    input  {req_valid req_hdr[*] cpl_ready bisnp_ready birsp_valid birsp_msg[*]}
  host_out   output {req_ready cpl_valid cpl_hdr[*] bisnp_valid bisnp_msg[*] birsp_ready}
  xbar_ready input  {xbar_ready}
  xbar_out   output {xbar_valid xbar_hdr[*]}
  sf_in      input  {sf_req_ready sf_gnt_valid[*] sf_gnt_tag[*] sf_gnt_retry[*] sf_snp_valid sf_snp_msg[*]}
  sf_out     output {sf_req_valid sf_req_msg[*] sf_snp_ready sf_rsp_valid sf_rsp_msg[*]}
}

set copies [lsort [lmap copy [get_cells -filter "ref_name == atu_port" *] {get_full_name $copy}]]

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

set clock  [lindex [get_clocks clk] 0]
set period [sta::time_sta_ui [$clock period]]
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} {
    fail "the SDC sets no $side uncertainty"
  }
}

# Registers are measured as at_mean_arrival measures them, then split
# between the copies and the top.
lassign [::clock_arrival::measure clk] clock_name sinks means
if {![dict size $sinks]} {
  fail "clk reaches no register at $corner"
}
set latencies {}
dict for {pin corners} $sinks {
  set owner top
  regexp {^([^/]+)/} [get_full_name $pin] -> owner
  if {$owner ni $copies} {
    set owner top
  }
  dict lappend latencies $owner [list $pin [sta::time_sta_ui [dict get $corners $corner]]]
}

set mean {}
foreach owner [concat $copies top] {
  if {![dict exists $latencies $owner]} {
    fail "no clk register found in $owner"
  }
  set times [lmap entry [dict get $latencies $owner] {lindex $entry 1}]
  dict set mean $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ---------------------------------------------------------------------------
# Reference of the top's port budgets
# ---------------------------------------------------------------------------

# Linked flat, the SDC takes its mean over the partitions' registers too,
# and its reference pin lands in a copy. The top's own sign-off counts only
# its own registers, so port-side arrivals and requireds are moved from the
# SDC's reference to the top register nearest the top's mean.
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  fail "the SDC's reference pin for clk is not known"
}
set sdc_reference $::clock_arrival::chosen([lindex $chosen 0])

set ranked [lmap entry [dict get $latencies top] {
  lassign $entry pin time
  list [expr {abs($time - [dict get $mean top])}] [get_full_name $pin] $pin
}]
set top_reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]

foreach pin [list $sdc_reference $top_reference] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set reference [get_full_name $pin] [list $early $late]
}
lassign [dict get $reference [get_full_name $sdc_reference]] sdc_early sdc_late
lassign [dict get $reference [get_full_name $top_reference]] top_early top_late
set shift_min [expr {$top_early - $sdc_early}]
set shift_max [expr {$top_late - $sdc_late}]

puts [format "$check: %s reference of the SDC %s at %.1f/%.1f, of the top %s at %.1f/%.1f, shift %+.1f/%+.1f" \
  $corner [get_full_name $sdc_reference] $sdc_early $sdc_late \
  [get_full_name $top_reference] $top_early $top_late $shift_min $shift_max]

# ---------------------------------------------------------------------------
# Pin queries
# ---------------------------------------------------------------------------

# Leaf pins on the partition's side of a boundary pin
proc inner_pins {pin direction} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

# Arrivals or requireds of clk paths at a leaf pin, in ps
proc pin_times {pin side what} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) clk } [$path tag]]} {
          continue
        }
        set time [sta::time_sta_ui [$path $what]]
        if {abs($time) < 1e6} {
          lappend times $time
        }
      }
      $paths finish
    }
  }
  return $times
}

# True when every path of the group starts or ends at a top port, false
# when none does
proc through_ports {leaves direction} {
  if {$direction eq "input"} {
    set ends [get_fanin -to $leaves -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $leaves -endpoints_only -flat]
  }
  set ports 0
  set others 0
  foreach end $ends {
    if {[llength [get_ports -quiet [get_full_name $end]]]} {
      incr ports
    } elseif {[get_full_name $end] ni [lmap leaf $leaves {get_full_name $leaf}]} {
      incr others
    }
  }
  if {$ports && $others} {
    return mixed
  }
  return [expr {$ports > 0}]
}

# ---------------------------------------------------------------------------
# Boundary figures
# ---------------------------------------------------------------------------

# Inputs give the latest and earliest arrival at the pin, outputs the output
# delay that the pin's required time implies. Both count from the copy's
# mean register clock arrival, like the partition's own budgets.
set worst {}
foreach copy $copies {
  set copy_mean [dict get $mean $copy]

  # Top's branch up to the copy's clock pin
  set branch {}
  foreach leaf [inner_pins [get_pins $copy/clk] input] {
    lappend branch [get_property $leaf arrival_min_rise] [get_property $leaf arrival_max_rise]
  }
  if {![llength $branch]} {
    fail "$copy has no clock buffer on clk"
  }
  puts [format "$check: %s %s clock      mean %.1f top %.1f branch %.1f/%.1f" $corner $copy $copy_mean \
    [dict get $mean top] [tcl::mathfunc::min {*}$branch] [tcl::mathfunc::max {*}$branch]]

  foreach {group direction names} $groups {
    set pins {}
    foreach name $names {
      set found [get_pins -quiet $copy/$name]
      if {![llength $found]} {
        fail "$copy has no pin $name in $group"
      }
      lappend pins {*}$found
    }

    set leaves {}
    foreach pin $pins {
      foreach leaf [inner_pins $pin $direction] {
        lappend leaves $leaf
      }
    }
    if {![llength $leaves]} {
      fail "$copy $group has no leaf pins inside the partition"
    }
    set ports [through_ports $leaves $direction]
    if {$ports eq "mixed"} {
      fail "$copy $group reaches both top ports and top registers"
    }

    set late  {}
    set early {}
    set timed 0
    foreach pin $pins {
      set highs {}
      set lows  {}
      foreach leaf [inner_pins $pin $direction] {
        if {$direction eq "input"} {
          lappend highs {*}[pin_times $leaf max arrival]
          lappend lows  {*}[pin_times $leaf min arrival]
        } else {
          foreach time [pin_times $leaf max required] {
            lappend highs [expr {$period - [dict get $uncertainty setup] - ($time - $copy_mean)}]
          }
          foreach time [pin_times $leaf min required] {
            lappend lows [expr {[dict get $uncertainty hold] - ($time - $copy_mean)}]
          }
        }
      }
      if {![llength $highs] || ![llength $lows]} {
        continue
      }
      incr timed
      set high [tcl::mathfunc::max {*}$highs]
      set low  [tcl::mathfunc::min {*}$lows]

      # A required time shifts the implied output delay the opposite way.
      if {$direction eq "input"} {
        set high [expr {$high - $copy_mean + $ports * $shift_max}]
        set low  [expr {$low  - $copy_mean + $ports * $shift_min}]
      } else {
        set high [expr {$high - $ports * $shift_max}]
        set low  [expr {$low  - $ports * $shift_min}]
      }

      set label [string range [get_full_name $pin] [string length $copy/] end]
      if {![llength $late] || $high > [lindex $late 0]} {
        set late [list $high $label]
      }
      if {![llength $early] || $low < [lindex $early 0]} {
        set early [list $low $label]
      }
    }
    if {!$timed} {
      fail "$copy $group has no timed pins"
    }

    if {$direction eq "input"} {
      set words {latest earliest}
    } else {
      set words {max min}
    }
    puts [format "$check: %s %s %-10s pins %3d timed %3d clock %.1f top %.1f %s %.1f %s %s %.1f %s" \
      $corner $copy $group [llength $pins] $timed $copy_mean [dict get $mean top] \
      [lindex $words 0] {*}$late [lindex $words 1] {*}$early]

    if {![dict exists $worst $group] || [lindex $late 0] > [lindex [dict get $worst $group late] 0]} {
      dict set worst $group late [concat $late $copy]
    }
    if {![dict exists $worst $group early] || [lindex $early 0] < [lindex [dict get $worst $group early] 0]} {
      dict set worst $group early [concat $early $copy]
    }
  }
}

# ---------------------------------------------------------------------------
# Worst over the copies
# ---------------------------------------------------------------------------

set arrivals [lmap copy $copies {format %.1f [dict get $mean $copy]}]
puts [format "$check: %s summary clock top %.1f copies %s" $corner [dict get $mean top] [join $arrivals /]]
foreach {group direction names} $groups {
  lassign [dict get $worst $group late]  high high_pin high_copy
  lassign [dict get $worst $group early] low  low_pin  low_copy
  if {$direction eq "input"} {
    set words {latest earliest}
  } else {
    set words {max min}
  }
  puts [format "$check: %s summary %-10s %s %.1f %s/%s %s %.1f %s/%s" \
    $corner $group [lindex $words 0] $high $high_copy $high_pin [lindex $words 1] $low $low_copy $low_pin]
}
