# ============================================================================
# 3_pdn.tcl : supply rails, straps, macro connections and pins
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_db $build/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Vias above M6 need a wider cut pitch than pdngen's default to meet the
# cut spacing rules.
foreach pair $grid_connects {
  set lower [lindex $pair 0]
  if {[dict exists $grid_cut_pitch $lower]} {
    add_pdn_connect -grid core -layers $pair -cut_pitch [dict get $grid_cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers $pair
  }
}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

dict for {master pairs} $macro_grids {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  foreach pair $pairs {
    set lower [lindex $pair 0]
    if {[dict exists $grid_cut_pitch $lower]} {
      add_pdn_connect -grid $master -layers $pair -cut_pitch [dict get $grid_cut_pitch $lower]
    } else {
      add_pdn_connect -grid $master -layers $pair
    }
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
