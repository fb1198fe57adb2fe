# ============================================================================
# 5_cts.tcl : clock trees, SRAM clock pins and timing repair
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
read_db $build/4_place.odb
read_sdc constraints/$level.func.sdc
source $rc_tcl
set_dont_use $dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off the
# clock net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $sram_masters} {
    continue
  }
  set clock_pins [lmap pin [get_lib_pins -filter "is_clock" [$master getName]/*] {get_name $pin}]
  foreach pin_name [lsort -unique $clock_pins] {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock nets"

# ---------------------------------------------------------------------------
# Trunk and branches
# ---------------------------------------------------------------------------

# Clock wires are estimated as M5. The platform's own estimate is nearly
# three times as resistive and gives a deeper, slower tree.
set_wire_rc -clock -layer M5

# Top: the trunk runs north from the clock pin and then east to the root,
# midway between the filter SRAMs and the partition row. From the root one
# branch runs to each partition's clock pin and one to the centre of the
# top's own registers, whose tree the tree builder makes.
if {[info exists partition_master]} {
  set clock_net [[$block findBTerm $clock_trunk_port] getNet]
  set partition_pins {}
  set top_sinks {}
  set sink_x 0.0
  set sink_y 0.0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
      dict set partition_pins [$inst getName] $iterm
    } else {
      lappend top_sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lassign [$inst getLocation] x y
      set sink_x [expr {$sink_x + $x}]
      set sink_y [expr {$sink_y + $y}]
    }
  }
  set sink_x [expr {$sink_x / [llength $top_sinks] / $dbu}]
  set sink_y [expr {$sink_y / [llength $top_sinks] / $dbu}]

  set partition_bottom 1e30
  set filter_top 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
      $partition_master {set partition_bottom [expr {min($partition_bottom, [$box yMin] / double($dbu))}]} \
      $filter_master    {set filter_top [expr {max($filter_top, [$box yMax] / double($dbu))}]}
  }
  set die [$block getDieArea]
  set root [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
                 [expr {($partition_bottom + $filter_top) / 2.0}]]

  lassign [[$block findBTerm $clock_trunk_port] getFirstPinLocation] found port_x port_y
  set start [list [expr {$core_margin + $row_height}] [expr {$port_y / double($dbu)}]]
  set points [concat [list $start] [clock_way $start $root $clock_spacing yx]]
  set partition_loads [lmap iterm [dict values $partition_pins] {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  set trunk [clock_chain [concat $partition_loads $top_sinks] $points \
    $clock_trunk_buffer clock_trunk]

  # Each branch ends a halo and a row short of the partition's edge.
  set branches {}
  foreach name [dict keys $partition_pins] pin $partition_loads {
    lassign [[dict get $partition_pins $name] getAvgXY] found pin_x pin_y
    set end [list [expr {$pin_x / double($dbu)}] [expr {$partition_bottom - $macro_halo - $row_height}]]
    dict set branches $name [clock_chain [list $pin] [clock_way $root $end $clock_spacing xy] \
      $clock_branch_buffer clock_branch_$name]
  }
  dict set branches filter [clock_chain $top_sinks [clock_way $root [list $sink_x $sink_y] $clock_spacing xy] \
    $clock_branch_buffer clock_branch_filter]

  foreach inst [concat $trunk {*}[dict values $branches]] {
    puts [format "cts: %-28s at %8.2f %8.2f" [$inst getName] \
      {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
  }
  # The tree builder balances the trees behind clock gates only below the
  # source of a clock, so clk stands at the end of the filter branch while
  # the tree is built, and at its port again once the constraints are read.
  set tap [lindex [dict get $branches filter] end]
  foreach inst [concat $trunk {*}[dict values $branches]] {
    if {$inst ne $tap} {
      set_net_routing -layers $clock_trunk_layers [get_nets [[clock_output_net $inst] getName]]
    }
  }
  set clock [get_clocks $clock_trunk_port]
  create_clock -name $clock_trunk_port -period [get_property $clock period] [clock_output_pin $tap]
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, fed by the input net of the
# nearest leaf buffer of its clock, so that it sits at the leaf level of the
# register tree. The pin loads as much as fifty flop clock pins, so the
# buffer is the largest of the tree. Leaves are searched from the clock port
# through buffers only, so no SRAM lands behind a clock gate.
proc lib_cell_of {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  return ""
}

proc tree_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net       [lindex $nets 0]
    set nets      [lrange $nets 1 end]
    set driver    ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [lib_cell_of $inst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {$cell eq ""} {
        continue
      } elseif {[get_property $cell is_buffer]} {
        lappend nets [[pin_of $inst 1] getNet]
      } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set leaves {}
set index  0
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [tree_leaves [$block findNet $root_name]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best    1e30
  foreach leaf [dict get $leaves $root_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best    $distance
      set nearest $leaf
    }
  }

  if {$nearest eq ""} {
    error "cts: no leaf buffer found on the tree of $root_name"
  }

  set input [[pin_of $nearest 0] getNet]
  $iterm connect $input
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [get_pins $pin_name] \
    -location $location -buffer_name sram_clock_$index -net_name sram_clock_$index
  puts [format "cts: %s on %s, beside %s (%.1f um)" $pin_name [$input getName] \
    [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the constraints take from the tree once it is built.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------

# Each branch is timed at the registers that it clocks: a partition's at its
# clock pin plus the partition's own mean insertion, the top's at the mean of
# its registers. Each round, a branch that is more than clock_branch_match
# ahead of the latest branch of the first round gets one buffer more at its
# start. The hand-built cells are then kept as they are.
if {[info exists partition_master]} {
  set insertion [clock_insertion $block_insertion ss]
  for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach name [dict keys $partition_pins] pin $partition_loads {
      dict set arrivals $name [expr {[clock_arrival $clock_trunk_port $pin ss] + $insertion}]
    }
    dict set arrivals filter [mean_clock_arrival $clock_trunk_port ss]
    if {$round == 1} {
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    puts "cts: round $round, arrival at the registers [dict map {name time} $arrivals {format %.1f $time}]"
    set padded 0
    dict for {name time} $arrivals {
      if {$latest - $time > $clock_branch_match} {
        set first [lindex [dict get $branches $name] 0]
        insert_buffer -buffer_cell $clock_pad_buffer -load_pins [clock_input_pin $first] -location $root \
          -buffer_name clock_pad_$name -net_name clock_pad_$name
        incr padded
      }
    }
    if {!$padded} {
      break
    }
  }

  foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|branch|pad)_} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[clock_output_net $inst] getName]]
    }
  }
  clock_block_offsets $clock_trunk_port $partition_master $block_insertion
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $margin_cts
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/5_cts.timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $build/5_cts.timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Insertion delay and skew of each clock at each corner, and the arrival at
# every SRAM clock pin
set clock_text ""
foreach scene {ss ff} {
  with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
  with_output_to_variable skew {report_clock_skew -scenes $scene -digits 1}
  append clock_text "Corner $scene\n\n$latency\n$skew\n"
  foreach entry $sram_clocks {
    lassign $entry iterm
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable arrival {report_arrival -scene $scene -digits 1 $pin}
    append clock_text "[get_full_name $pin]\n$arrival\n"
  }
}
set channel [open $build/5_cts.clock.rpt w]
puts $channel $clock_text
close $channel
puts $clock_text

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build/5_cts.odb
write_def $build/5_cts.def
