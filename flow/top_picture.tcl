# =============================================================================
# top_picture.tcl : picture of a top-level DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# About 800 pixels across, with the supply grid hidden. Cells are too small
# to draw at this scale, so the placement density stands for them.
set width [expr {[[[ord::get_db_block] getBBox] getDX] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$width / 800.0}]
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $::resolution $::env(IMAGE)
}
gui::show $view false
