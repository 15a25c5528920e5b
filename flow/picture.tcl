# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================
# Runs in OpenROAD's GUI, which reads the DEF that the stage wrote.

set lefs  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_lef $lefs/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# The GUI starts offscreen, takes the view and closes again
# About 800 pixels across, small enough for the README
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
    save_image -resolution $::resolution $::env(PICTURE_PNG)
}
gui::show $view false
