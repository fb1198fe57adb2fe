# ============================================================================
# clock_tree.tcl : flat clock insertion delay, skew and clock slew
# ============================================================================

set check  clock_tree
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
source checks/flat_design.tcl

# Limits in ps
set insertion_limit 595.0
set skew_limit      100.0

# Insertion delay and skew are judged at SS with the late derate of the SDC,
# in the functional mode only, since both modes share one tree.
set measure_tree [expr {$mode eq "func" && $corner eq "ss"}]

if {!$measure_tree && [llength $clock_slew_limits] == 0} {
  puts "clock_tree: $sdc sets no clock-path transition limit, so no clock slew is judged in $mode at $corner"
  exit 0
}

read_parasitics
check_annotation

set failures {}

# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------

# Sinks are the clock pins of every register and SRAM at both levels. Each
# is grouped by the partition copy that holds it and by its kind.
set sram_masters [lmap lef $macro_lefs { file rootname [file tail $lef] }]
proc sink_group {pin name} {
  set owner $::level
  regexp {^(u_port\d+)/} $name -> owner
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} {
    return "$owner SRAMs"
  }
  return "$owner registers"
}

if {$measure_tree} {
  # The arrival queries below need a full timing update first.
  sta::worst_slack -max
  set all_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set all_sinks [get_full_name $pin] {}
  }

  foreach clock_name {clk ring_clk} {
    set clock [get_clocks $clock_name]
    set rise_edge [lindex [$clock waveform] 0]
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
      lappend failures "$clock_name reaches no register"
      continue
    }

    set groups [dict create]
    set late_max -1e9
    set late_min 1e9
    set unclocked 0
    foreach pin $sinks {
      set name [get_full_name $pin]
      if {[dict get $all_sinks $name] ne ""} {
        lappend failures "$name is clocked by both [dict get $all_sinks $name] and $clock_name"
      }
      dict set all_sinks $name $clock_name
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} {
        incr unclocked
        continue
      }
      set insertion [expr {([$path arrival] - $rise_edge) * 1e12}]
      if {$insertion > $late_max} {
        set late_max $insertion
        set latest $name
      }
      if {$insertion < $late_min} {
        set late_min $insertion
        set earliest $name
      }
      set group [sink_group $pin $name]
      if {![dict exists $groups $group]} {
        dict set groups $group [list 0 1e9 -1e9]
      }
      lassign [dict get $groups $group] count low high
      dict set groups $group [list [incr count] [expr {min($low, $insertion)}] [expr {max($high, $insertion)}]]
    }
    if {$unclocked > 0} {
      lappend failures "$unclocked sinks of $clock_name have no arrival"
      continue
    }

    puts [format "clock_tree: %s at %s in %s, %d sinks" $clock_name $corner $mode [llength $sinks]]
    puts [format "  %-20s %7s %9s %9s" group sinks "min (ps)" "max (ps)"]
    foreach group [lsort [dict keys $groups]] {
      lassign [dict get $groups $group] count low high
      puts [format "  %-20s %7d %9.1f %9.1f" $group $count $low $high]
    }
    set skew [expr {$late_max - $late_min}]
    puts [format "  latest   %.1f ps at %s" $late_max $latest]
    puts [format "  earliest %.1f ps at %s" $late_min $earliest]
    puts [format "clock_tree: %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
      $clock_name $late_max $insertion_limit $skew $skew_limit]
    if {$late_max > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps over %.0f ps" $clock_name $late_max $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps over %.0f ps" $clock_name $skew $skew_limit]
    }
  }

  set orphans 0
  dict for {name clock_name} $all_sinks {
    if {$clock_name eq ""} {
      incr orphans
      set orphan $name
    }
  }
  if {$orphans > 0} {
    lappend failures "$orphans register or SRAM clock pins are on neither clock, such as $orphan"
  }
}

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

if {[llength $clock_slew_limits] == 0} {
  puts "clock_tree: $sdc sets no clock-path transition limit, so no clock slew is judged in $mode at $corner"
} else {
  # Each limit applies to the clocks that it names, or to every clock when
  # it names other objects.
  set limits [dict create]
  foreach words $clock_slew_limits {
    set value ""
    set clocks {}
    foreach word $words {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
        continue
      }
      foreach object $word {
        if {[sta::object_type $object] eq "Clock"} {
          lappend clocks [get_name $object]
        } else {
          set clocks [lmap clock [all_clocks] { get_name $clock }]
        }
      }
    }
    if {$value eq "" || [llength $clocks] == 0} {
      fail "unparsed limit: set_max_transition $words"
    }
    foreach clock_name $clocks {
      if {![dict exists $limits $clock_name] || $value < [dict get $limits $clock_name]} {
        dict set limits $clock_name $value
      }
    }
  }

  # Every leaf pin of the clock network, buffers, gates and sinks alike
  set tree_pins 0
  set over 0
  set worst_margin 1e9
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
      continue
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {[dict exists $limits $clock_name] && ($limit eq "" || [dict get $limits $clock_name] < $limit)} {
        set limit [dict get $limits $clock_name]
      }
    }
    if {$limit eq ""} {
      continue
    }
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$limit - $slew < $worst_margin} {
      set worst_margin [expr {$limit - $slew}]
      set worst [list [get_full_name $pin] $slew $limit]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  if {$tree_pins == 0} {
    lappend failures "no clock-tree pin falls under the clock-path transition limits $limits"
  } else {
    lassign $worst worst_pin worst_slew worst_limit
    puts [format "clock_tree: slew at %d clock-tree pins in %s at %s, worst %.1f ps at %s (limit %.1f)" \
      $tree_pins $mode $corner $worst_slew $worst_pin $worst_limit]
    if {$over > 0} {
      lappend failures "$over clock-tree pins over their transition limit in $mode at $corner"
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock_tree: FAIL $failure"
  }
  exit 1
}
puts "clock_tree: PASS $level $mode $corner"
