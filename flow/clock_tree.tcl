# ============================================================================
# clock_tree.tcl : clock trunk, branches and their balance
# ============================================================================

# ---------------------------------------------------------------------------
# Ways and chains
# ---------------------------------------------------------------------------

# Points along the L-shaped way from one point to another, at most spacing um
# apart, with the end but not the start. The first leg runs along x for the
# order xy and along y for yx.
proc clock_way {from to spacing order} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set first  [expr {$order eq "xy" ? abs($dx) : abs($dy)}]
  set length [expr {abs($dx) + abs($dy)}]
  set count  [expr {max(1, int(ceil($length / $spacing - 1e-9)))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set run    [expr {$length * $k / $count}]
    set along  [expr {min($run, $first)}]
    set across [expr {$run - $along}]
    if {$order eq "xy"} {
      set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
      set y [expr {$y0 + ($dy < 0 ? -$across : $across)}]
    } else {
      set x [expr {$x0 + ($dx < 0 ? -$across : $across)}]
      set y [expr {$y0 + ($dy < 0 ? -$along : $along)}]
    }
    lappend points [list $x $y]
  }
  return $points
}

# One buffer at each point, in order, each driving the load pins, so that the
# first buffer stands at the start of the chain and the last at the loads.
# Returns the buffers as database instances, first to last.
proc clock_chain {loads points cell prefix} {
  set block [ord::get_db_block]
  set chain {}
  foreach point $points {
    set index [llength $chain]
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
    lappend chain [$block findInst [get_name $inst]]
  }
  return $chain
}

proc clock_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "clock: [$inst getName] has no input"
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] has no output"
}

proc clock_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "clock: [$inst getName] has no output"
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Rising clock arrival at a pin, early and late, in ps
proc clock_arrival_range {clock pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Rising clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {clock pin scene} {
  lassign [clock_arrival_range $clock $pin $scene] early late
  return [expr {($early + $late) / 2.0}]
}

proc clock_insertion {files scene} {
  set channel [open [dict get $files $scene]]
  set insertion [string trim [read $channel]]
  close $channel
  return $insertion
}

# How far the registers of each partition are clocked after the early
# arrival at the top's reference register of the port budgets, at each
# corner: the clock pin's arrival plus the partition's own mean insertion,
# less that early arrival. A partition input that comes straight from a top
# port can arrive that much before the partition's mean clock arrival.
proc clock_block_offsets {clock master files} {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set worst -1e30
  foreach scene [dict keys $files] {
    set early [lindex [clock_arrival_range $clock $reference $scene] 0]
    set line [format "clock: %s offsets at %s from %s at %.1f ps:" $clock $scene [get_full_name $reference] $early]
    foreach inst [get_cells -filter "ref_name == $master" *] {
      set pin [get_pins [get_full_name $inst]/$clock]
      set offset [expr {[clock_arrival $clock $pin $scene] + [clock_insertion $files $scene] - $early}]
      append line [format " %s %.1f" [get_full_name $inst] $offset]
      set worst [expr {max($worst, $offset)}]
    }
    puts $line
  }
  puts [format "clock: largest offset %.1f ps" $worst]
}
