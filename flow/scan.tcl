# ============================================================================
# scan.tcl : scan flop swap, chain stitching and enable tree
# ============================================================================

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Only the synchronizer wrappers clear their flops asynchronously, and no
# scan flop has such a clear, so these flops stay as they are. Their names
# must show a synchronizer stage.
proc scan_is_synchronizer {inst} {
  global sync_pattern
  set master [$inst getMaster]
  if {[$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
    return 0
  }
  if {![regexp $sync_pattern [$inst getName]]} {
    error "scan: [$inst getName] has an asynchronous clear but is no synchronizer stage"
  }
  return 1
}

# Trace a register's clock pin back through buffers and clock gates to the
# clock port or block pin that drives it.
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

# Every register outside the synchronizers becomes its scan twin, pin for
# pin, so the output keeps its polarity. SI stays open until stitching.
proc scan_swap {} {
  global scan_map scan_enable
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $scan_enable]
  set swapped 0
  set kept 0
  set area_before 0.0
  set area_after 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(DFF\w*?x\d+)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
      continue
    }
    set name [$inst getName]
    if {[scan_is_synchronizer $inst]} {
      incr kept
      continue
    }
    if {![dict exists $scan_map $base]} {
      error "scan: $name ($master_name) has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_map $base]$suffix]
    if {$twin eq "NULL"} {
      error "scan: master [dict get $scan_map $base]$suffix not loaded"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
    incr swapped
  }
  set scale [expr {double($dbu) * $dbu}]
  puts [format "scan: %d flops swapped (%.1f um2 to %.1f um2), %d synchronizer flops kept" \
    $swapped [expr {$area_before / $scale}] [expr {$area_after / $scale}] $kept]
  return $swapped
}

# Area that the swap will add, for sizing the outline before it is made.
proc scan_swap_growth {} {
  global scan_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF\w*?x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
      continue
    }
    if {[scan_is_synchronizer $inst] || ![dict exists $scan_map $base]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_map $base]$suffix]
    set growth [expr {$growth + [$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$growth / (double($dbu) * $dbu)}]
}

# ---------------------------------------------------------------------------
# Chain stitching
# ---------------------------------------------------------------------------

# Remove the tie and the port buffers that drove a scan output in the RTL.
# A net that stays, as at the top, where a partition's scan output drove the
# port, loses the port's name. A netlist written from the layout would
# otherwise join it to the port, which then has two drivers.
proc scan_release_port {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename [regsub {^([^\[]+)} [$bterm getName] {\1_released}]
  }
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master_name]} {
      return
    }
    set next "NULL"
    set input [$cell findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}

# Serpentine order over bands of the core, so that each chain covers one
# stretch of the floorplan and its links stay short.
proc scan_order {insts band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band_dbu [expr {int($band_height * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_dbu}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Writes the chains in shift order to chain_file, one line a flop: chain,
# position and instance.
proc scan_stitch {chain_file} {
  global scan_clocks scan_entry_pins scan_band_height
  set block [ord::get_db_block]
  set listing [open $chain_file w]

  # registers by clock
  set groups {}
  set unknown {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_of $inst]
    if {![dict exists $scan_clocks $clock]} {
      lappend unknown "[$inst getName] ($clock)"
      continue
    }
    dict lappend groups $clock $inst
  }
  if {[llength $unknown] > 0} {
    error "scan: [llength $unknown] scan flops on no chain clock, such as [lindex $unknown 0]"
  }

  # scan outputs and chain entries
  set entries {}
  dict for {clock chains} $scan_clocks {
    foreach chain $chains {
      scan_release_port $block [$block findBTerm "scan_out\[$chain\]"]
    }
  }
  dict for {clock chains} $scan_clocks {
    foreach chain $chains {
      if {[llength $scan_entry_pins] == 0} {
        dict set entries $chain [scan_port_net $block "scan_in\[$chain\]"]
      } else {
        lassign $scan_entry_pins inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm "$pin_name\[$chain\]"]
        dict set entries $chain [scan_output_net $block $iterm]
      }
    }
  }

  # balanced chains along the serpentine
  dict for {clock chains} $scan_clocks {
    set flops {}
    if {[dict exists $groups $clock]} {
      set flops [scan_order [dict get $groups $clock] $scan_band_height]
    }
    set count [llength $chains]
    set total [llength $flops]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set length [expr {($total * ($index + 1)) / $count - ($total * $index) / $count}]
      set net [dict get $entries $chain]
      set position 0
      foreach inst [lrange $flops $start [expr {$start + $length - 1}]] {
        [$inst findITerm SI] connect $net
        set net [scan_output_net $block [$inst findITerm QN]]
        puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
      }
      [$block findBTerm "scan_out\[$chain\]"] connect $net
      puts [format "scan: chain %d on %s, %d flops" $chain $clock $length]
      incr start $length
    }
  }
  close $listing
}

# ---------------------------------------------------------------------------
# Enable tree
# ---------------------------------------------------------------------------

# Buffers the enable net in square bins, level by level, until the port
# drives few loads. Synthesis leaves the net unbuffered and the repair skips
# it while the constraints hold it constant.
proc scan_enable_tree {} {
  global scan_enable scan_enable_cell scan_enable_bin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $scan_enable_cell]
  set net [scan_port_net $block $scan_enable]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set bin [expr {$scan_enable_bin * $dbu}]
  set level 0
  set count 0
  while {[llength $loads] > 16} {
    set bins {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $iterm
    }
    set next {}
    dict for {key members} $bins {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "scan_enable_buffer_${level}_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf_net [odb::dbNet_create $block "scan_enable_${level}_$count"]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      [$buffer findITerm Y] connect $leaf_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr count
    }
    puts [format "scan: enable level %d, %d buffers for %d loads" $level [dict size $bins] [llength $loads]]
    set loads $next
    set bin [expr {$bin * 3}]
    incr level
  }
}

# The enable port's net, every buffer reached from it through buffers, and
# the nets that these drive
proc scan_enable_parts {} {
  global scan_enable
  set block [ord::get_db_block]
  set nets [list [scan_port_net $block $scan_enable]]
  set insts {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        lappend insts $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [scan_output_net $block $output]
          }
        }
      }
    }
  }
  return [list $nets $insts]
}

# Keeps the enable tree from the repairs, or frees it for one
proc scan_enable_keep {keep} {
  lassign [scan_enable_parts] nets insts
  set command [expr {$keep ? "set_dont_touch" : "unset_dont_touch"}]
  foreach net $nets {
    $command [get_nets [$net getName]]
  }
  foreach inst $insts {
    $command [get_cells [$inst getName]]
  }
  return [llength $insts]
}

