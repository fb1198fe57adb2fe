# ============================================================================
# eco_picture.tcl : partition layout with the ECO's cells highlighted
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $build/7_final.def

# Cells only, the new ones in the highlight colours
proc draw_picture {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco1_*" -highlight 0
  select -type Inst -name "u_decoders.locked*" -highlight 1
  save_image -width 800 $path
}
gui::show [list draw_picture $build/eco_cells.png] false
