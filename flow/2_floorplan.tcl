# ============================================================================
# 2_floorplan.tcl : outline, rows, macros, taps, scan flops and pins
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat $libs_slow $block_libs_slow] {
  read_liberty $lib
}
source $rc_tcl
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# The least x at or east of x at which the signal pins of a macro in the
# given orientation lie midway between two tracks of the layer. All pins of
# the filter SRAMs stand at one edge at the same x.
proc between_tracks {x master_name orient layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      break
    }
  }
  if {$orient eq "MY"} {
    set pin_x [expr {[$master getWidth] / double($dbu) - $pin_x}]
  }
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX]
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set step [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set offset [expr {fmod($x + $pin_x - $origin - $step / 2.0, $step)}]
  if {$offset < 0} {
    set offset [expr {$offset + $step}]
  }
  if {$offset > 1e-6 && $step - $offset > 1e-6} {
    set x [expr {$x + $step - $offset}]
  }
  return [expr {round($x * $dbu) / double($dbu)}]
}

proc pin_rule_of {name} {
  global pin_rules
  set index 0
  foreach rule $pin_rules {
    foreach pattern [lindex $rule 3] {
      if {[string match $pattern $name]} {
        return $index
      }
    }
    incr index
  }
  error "floorplan: port $name matches no pin rule"
}

# ---------------------------------------------------------------------------
# Outline from area
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [scan_swap_growth]
set planned_cells [expr {($cell_area + $scan_area) * (1.0 + $cell_growth)}]
set core_goal [expr {($planned_cells + $macro_area) / $utilization}]
puts [format "floorplan: cells %.1f um2, scan swap +%.1f um2, macros %.1f um2, core goal %.1f um2" \
  $cell_area $scan_area $macro_area $core_goal]

if {[info exists partition_master]} {
  set partitions [macros_of $partition_master]
  lassign [macro_size $partition_master] part_width part_height
  set min_die_width [expr {[llength $partitions] * $part_width \
    + ([llength $partitions] - 1) * $partition_channel + 2.0 * $partition_side_space}]
}

# Die width for the core goal at the die's aspect ratio, solved with the
# core margin on every side.
if {[llength $fixed_die] == 2} {
  lassign $fixed_die die_width die_height
} else {
  set margin2 [expr {2.0 * $core_margin}]
  set a $aspect_ratio
  set b [expr {-$margin2 * (1.0 + $a)}]
  set c [expr {$margin2 * $margin2 - $core_goal}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  if {[info exists min_die_width] && $die_width < $min_die_width} {
    set die_width $min_die_width
  }
  set die_height [expr {$die_width * $aspect_ratio}]
}
set core_width  [expr {round(($die_width - 2.0 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $core_margin) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $core_margin}]
set die_height  [expr {$core_height + 2.0 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
               [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Partition: two SRAMs flush with each side edge, stacked, pins facing the
# bank mux between them. The pins sit on the west edge of the macro, so the
# west column is mirrored.
if {[info exists sram_master]} {
  set srams [macros_of $sram_master]
  if {[llength $srams] != 4} {
    error "floorplan: expected 4 $sram_master, found [llength $srams]"
  }
  lassign [macro_size $sram_master] sram_width sram_height
  set column_height [expr {2.0 * $sram_height + $sram_gap}]
  set column_y [snap_down [expr {$core_ly + ($core_height - $column_height) * $sram_south_share}] $macro_snap]
  set places [list \
    [list $core_lx $column_y MY] \
    [list $core_lx [expr {$column_y + $sram_height + $sram_gap}] MY] \
    [list [expr {$core_ux - $sram_width}] $column_y R0] \
    [list [expr {$core_ux - $sram_width}] [expr {$column_y + $sram_height + $sram_gap}] R0]]
  foreach name $srams place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}

# Top: the partitions in a row along the north edge, then each filter lane's
# four SRAMs as two mirrored columns around the lane's logic, the lanes side
# by side across the middle of the south band. Each column moves east by less
# than an M5 pitch, so that its pins lie midway between two M5 tracks. The
# router reaches a pin that an M5 track crosses by a via that crowds the
# SRAM's supply pins beside it, and could not resolve such columns. The
# columns of neighbouring lanes then stand a little apart, at least
# sram_lane_gap, since obstructions a few nm apart break the spacing rules.
if {[info exists partition_master]} {
  set row_width [expr {[llength $partitions] * $part_width + ([llength $partitions] - 1) * $partition_channel}]
  set row_x [snap_down [expr {($die_width - $row_width) / 2.0}] $block_snap]
  set row_y [snap_down [expr {$die_height - $partition_north_space - $part_height}] $block_snap]
  set pitch [snap_up [expr {$part_width + $partition_channel}] $block_snap]
  set index 0
  foreach name $partitions {
    place_macro -macro_name $name -location [list [expr {$row_x + $index * $pitch}] $row_y] -orientation R0 -exact
    incr index
  }

  set lanes {}
  foreach name [macros_of $filter_master] {
    if {![regexp $lane_pattern [string map {\\ {}} $name] -> lane]} {
      error "floorplan: $name matches no filter lane"
    }
    dict lappend lanes $lane $name
  }
  lassign [macro_size $filter_master] ram_width ram_height
  set lane_width [expr {2.0 * $ram_width + $lane_logic_width}]
  set lanes_x [snap_down [expr {($die_width - [dict size $lanes] * $lane_width) / 2.0}] $block_snap]
  set column_height [expr {2.0 * $ram_height}]
  set column_y [snap_down [expr {$core_ly + ($row_y - $core_ly - $column_height) / 2.0}] $macro_snap]
  set west_x $lanes_x
  foreach lane [lsort -integer [dict keys $lanes]] {
    set rams [lsort -dictionary [dict get $lanes $lane]]
    if {[llength $rams] != 4} {
      error "floorplan: lane $lane has [llength $rams] SRAMs, not 4"
    }
    set west_x [between_tracks $west_x $filter_master MY $sram_pin_tracks]
    set east_x [between_tracks [expr {$west_x + $lane_width - $ram_width}] $filter_master R0 $sram_pin_tracks]
    set places [list \
      [list $west_x $column_y MY] \
      [list $west_x [expr {$column_y + $ram_height}] MY] \
      [list $east_x $column_y R0] \
      [list $east_x [expr {$column_y + $ram_height}] R0]]
    foreach name $rams place $places {
      lassign $place x y orient
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact

      # No via to M5 just inside the pin edge, where it would crowd the
      # supply pins, so that the router enters the pins on M4 from outside.
      set box [[$block findInst $name] getBBox]
      set reach [expr {round($sram_via_keepout * $dbu)}]
      if {$orient eq "R0"} {
        set keepout [list [$box xMin] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]]
      } else {
        set keepout [list [expr {[$box xMax] - $reach}] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] {*}$keepout
    }
    set west_x [expr {$east_x + $ram_width + $sram_lane_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: macro %-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# The halo cuts the rows around every macro, so it is also the keep-out.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

scan_swap

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set placed_rule {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend placed_rule [pin_rule_of $name] $name
}

set edge_of {north top south bottom west left east right}
set hor_layers {}
set ver_layers {}
dict for {rule_index names} $placed_rule {
  lassign [lindex $pin_rules $rule_index] edge layers span
  if {$edge in {north south}} {
    set length $die_width
    lappend ver_layers {*}$layers
  } else {
    set length $die_height
    lappend hor_layers {*}$layers
  }
  if {[llength $span] == 0} {
    set begin $pin_corner_space
    set end [expr {$length - $pin_corner_space}]
  } elseif {[lindex $span 0] eq "partition"} {
    set partition [$block findInst [lindex $partitions [lindex $span 1]]]
    set box [$partition getBBox]
    set begin [expr {[$box xMin] / double($dbu)}]
    set end [expr {[$box xMax] / double($dbu)}]

    # A port wired to one partition pin alone stands straight over or under
    # that pin, so that the wire between them needs no track along the edge.
    set free {}
    foreach name $names {
      set net [[$block findBTerm $name] getNet]
      set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
      if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $partition} {
        lappend free $name
        continue
      }
      set pin_box [[lindex $iterms 0] getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set y [expr {$edge eq "north" ? $die_height : 0.0}]
      place_pin -pin_name $name -layer [lindex $layers 0] -location [list $x $y] -force_to_die_boundary
    }
    puts "floorplan: [expr {[llength $names] - [llength $free]}] pins in line with [$partition getName]"
    set names $free
    if {[llength $names] == 0} {
      continue
    }
  } else {
    set begin [expr {max($pin_corner_space, [lindex $span 0] * $length)}]
    set end [expr {min($length - $pin_corner_space, [lindex $span 1] * $length)}]
  }
  set region [format "%s:%.3f-%.3f" [dict get $edge_of $edge] $begin $end]
  puts "floorplan: [llength $names] pins on $region"
  set_io_pin_constraint -pin_names $names -region $region
}

place_pins -hor_layers [lsort -unique $hor_layers] -ver_layers [lsort -unique $ver_layers] \
  -corner_avoidance $pin_corner_space -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
