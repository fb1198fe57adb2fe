# ============================================================================
# eco_layout.tcl : functional patch on the routed partition
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set start $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/eco/settings.tcl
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
read_db $start/6_route.odb

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $rc_tcl
set_dont_use $dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]
source $patch_file

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The scan enable tree is held against repair, and takes the new loads
# with its hold lifted for the connection only.
proc eco_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}

# Every cell of the start database, and its placement status
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Logic
# ---------------------------------------------------------------------------

set touched {}
set added {}
set partner_of {}

# New cells. A new register becomes its scan twin and takes the clock leaf,
# scan enable and chain position of its partner register.
foreach cell $eco_cells {
  lassign $cell name master sequential pins
  set partner ""
  if {$sequential} {
    regexp {^(\w+?x\d+)(_ASAP7_75t_\w+)$} $master -> base suffix
    set master [dict get $scan_map $base]$suffix
    set partner [eco_inst [string map $eco_partner $name]]
    dict set partner_of [string map {\\ {}} [$partner getName]] [string map {\\ {}} $name]
  }
  set master_ref [$db findMaster $master]
  if {$master_ref eq "NULL"} {
    error "eco: master $master not loaded"
  }
  # Names keep the escaped brackets that the other registers have.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $master_ref $name]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {$net_name eq ""} {
      continue
    }
    set net [eco_net $net_name]
    eco_connect [$inst findITerm $pin] $net
    dict set touched $net_name 1
  }
  if {$partner ne ""} {
    foreach pin {CLK SE} {
      eco_connect [$inst findITerm $pin] [[$partner findITerm $pin] getNet]
    }
    # The new register goes into the chain just ahead of its partner.
    set chain_in [[$partner findITerm SI] getNet]
    [$partner findITerm SI] disconnect
    eco_connect [$inst findITerm SI] $chain_in
    eco_connect [$partner findITerm SI] [[$inst findITerm QN] getNet]
    dict set touched [$chain_in getName] 1
    puts "eco: $name on [[[$inst findITerm CLK] getNet] getName], in the chain ahead of [$partner getName]"
  }
}

# The chain listing of the start, with each new register ahead of its partner
set listing {}
foreach line [split [string trim [read [open $start/4_place.chains]]] "\n"] {
  lassign $line chain position name
  if {[dict exists $partner_of $name]} {
    dict lappend listing $chain [dict get $partner_of $name]
  }
  dict lappend listing $chain $name
}
set channel [open $build/eco.chains w]
dict for {chain names} $listing {
  set position 0
  foreach name $names {
    puts $channel "$chain $position $name"
    incr position
  }
  puts "eco: chain $chain, $position flops"
}
close $channel

# Moved pins
foreach item $eco_reconnect {
  lassign $item inst_name pin net_name was_name
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set was [$iterm getNet]
  if {$was eq "NULL" || [$was getName] ne $was_name} {
    error "eco: $inst_name/$pin is not on $was_name"
  }
  $iterm disconnect
  eco_connect $iterm [eco_net $net_name]
  dict set touched $was_name 1
  dict set touched $net_name 1
}

# Dead gates, and the nets that they leave empty
set removed {}
foreach item $eco_remove {
  lassign $item inst_name master_name
  set inst [eco_inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      error "eco: $inst_name still drives [$net getName]"
    }
    dict set touched [$net getName] 1
  }
  lappend removed "$inst_name $master_name"
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $emptied nets emptied"
foreach line $removed {
  puts "eco: removed $line"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell starts at the middle of the cells that it connects to, and
# only the new cells are legalized.
# Cells that connect only to other new cells follow in later rounds.
set placed $start_status
set waiting $added
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  set waiting $still
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only the touched nets lose their wires and are routed again.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -verbose

estimate_parasitics -global_routing
puts [format "eco: global route, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

detailed_route -output_drc $build/eco_route.drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer -verbose 1
if {[detailed_route_num_drvs] > 0} {
  write_db $build/eco_route.failed.odb
  error "eco: [detailed_route_num_drvs] router violations, listed in $build/eco_route.drc.rpt"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_antennas -report_file $build/eco_route.antenna.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
puts [format "eco: extracted, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns

# Paths through the new cells
set eco_pins {}
foreach inst $added {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend eco_pins $pin
    }
  }
}
if {[llength $eco_pins] == 0} {
  error "eco: no output pin of a new cell found for the path report"
}
report_checks -through $eco_pins -path_delay max -group_path_count 5 -format full > $build/eco_paths.rpt
report_checks -through $eco_pins -path_delay min -group_path_count 5 -format full >> $build/eco_paths.rpt

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build/6_route.odb
write_def $build/6_route.def
