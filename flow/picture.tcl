# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set stage $::env(STAGE)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $build/$stage.def

# Cells, macros and pins, without the supply wiring. The drawing needs the
# viewer, which runs the procedure and closes again.
proc draw_picture {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 1200 $path
}
gui::show [list draw_picture $build/$stage.png] false
