# ============================================================================
# pins.tcl : pins of the floorplan taken from a released floorplan
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set pin_def $::env(PIN_DEF)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl

set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# ---------------------------------------------------------------------------
# Released pins
# ---------------------------------------------------------------------------

# Each pin of the PINS section: its layer, its shape about the origin and the
# origin with its status (the database calls DEF's FIXED status FIRM). Every pin of the released floorplan has one shape
# and orientation N, which the parse insists on.
set channel [open $pin_def]
set text [read $channel]
close $channel

set in_pins 0
set released [dict create]
foreach line [split $text \n] {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict set released $name shape [list $layer $x1 $y1 $x2 $y2]
    continue
  }
  if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$orient ne "N"} {
      error "pins: $name has orientation $orient in $pin_def"
    }
    dict set released $name origin [list $status $x $y]
  }
}
if {[dict size $released] == 0} {
  error "pins: no pin read from $pin_def"
}

# ---------------------------------------------------------------------------
# Same ports, same places
# ---------------------------------------------------------------------------

# The DEF is in the same database units, which the die check below confirms.
set die [$block getDieArea]
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y]
    || $die_x != [$die xMax] || $die_y != [$die yMax]} {
  error "pins: the die of $pin_def is not that of this floorplan"
}

set moved 0
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  if {![dict exists $released $name shape] || ![dict exists $released $name origin]} {
    error "pins: $name is not placed in $pin_def"
  }
  lassign [dict get $released $name shape] layer_name x1 y1 x2 y2
  lassign [dict get $released $name origin] status x y
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  incr moved
}
if {$ports != [dict size $released]} {
  error "pins: $ports ports here against [dict size $released] in $pin_def"
}
puts "pins: $moved of $ports pins placed as in $pin_def"

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
