# ============================================================================
# correlation_rc.tcl : extracted R and C per routing layer
# ============================================================================

# Every segment of every routed signal and clock net counts, and coupling is
# part of its capacitance, as it is part of the estimate.

set level  $::env(LEVEL)
set build  $::env(BUILD)
set result $::env(RESULT)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl

proc fail {text} {
  puts "correlation: FAIL $text"
  exit 1
}

# ---------------------------------------------------------------------------
# Estimate
# ---------------------------------------------------------------------------

# The wire values are read by sourcing them, with the two commands that
# they may use recording their values.
set estimate [dict create]
proc set_layer_rc {args} {
  set options [dict create -capacitance "" -resistance ""]
  foreach {option value} $args {
    dict set options $option $value
  }
  if {[dict exists $options -layer]} {
    set name [dict get $options -layer]
  } elseif {[dict exists $options -via]} {
    set name [dict get $options -via]
  } else {
    fail "unparsed wire value: set_layer_rc $args"
  }
  dict set ::estimate $name [list [dict get $options -resistance] [dict get $options -capacitance]]
}
proc set_wire_rc {args} {}
source $rc_tcl

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

set def $build/7_final.def
if {![file exists $def]} {
  fail "$def is missing, so $level has no routed nets to extract"
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  if {![file exists $lef]} {
    fail "$lef is missing"
  }
  read_lef $lef
}
read_def $def

# Unmerged segments keep one wire shape each, so each has one layer.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -max_res 0

# ---------------------------------------------------------------------------
# Sums per layer
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sums [dict create]
set nets 0
set unlinked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  foreach segment [$net getRSegs] {
    set shape [$wire getShape [$segment getShapeId]]
    if {$shape eq "NULL"} {
      incr unlinked
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getUpperLayer]
      set length 0.0
    } else {
      set layer [$shape getTechLayer]
      set length [expr {double([$shape getLength]) / $dbu}]
    }
    set name [$layer getName]
    if {![dict exists $sums $name]} {
      dict set sums $name {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $sums $name] count total_length resistance capacitance ground
    dict set sums $name [list [incr count] \
      [expr {$total_length + $length}] \
      [expr {$resistance + [$segment getResistance 0]}] \
      [expr {$capacitance + [$segment getCapacitance 0 1.0]}] \
      [expr {$ground + [$segment getCapacitance 0 0.0]}]]
  }
}
if {$unlinked > 0} {
  fail "$unlinked extracted segments have no wire shape"
}
if {$nets == 0} {
  fail "no routed nets in $def"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# Columns: layer, estimated R (kohm/um, vias kohm a cut) and C (fF/um),
# segments, length (um), extracted R (ohm), C (fF) and C without coupling (fF).
set file [open $result w]
dict for {name values} $estimate {
  lassign $values estimated_r estimated_c
  lassign {0 0.0 0.0 0.0 0.0} count total_length resistance capacitance ground
  if {[dict exists $sums $name]} {
    lassign [dict get $sums $name] count total_length resistance capacitance ground
  }
  if {$estimated_c eq ""} {
    set estimated_c -
  }
  puts $file [format "%s %s %s %d %.3f %.3f %.6f %.6f" $name $estimated_r $estimated_c $count $total_length \
    $resistance $capacitance $ground]
}
dict for {name values} $sums {
  if {![dict exists $estimate $name]} {
    lassign $values count total_length resistance capacitance ground
    puts $file [format "%s - - %d %.3f %.3f %.6f %.6f" $name $count $total_length $resistance $capacitance $ground]
  }
}
close $file
puts "correlation: $nets routed nets of $level extracted"
