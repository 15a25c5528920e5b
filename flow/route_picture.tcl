# ============================================================================
# route_picture.tcl : routed partition picture from its DEF
# ============================================================================
# Runs in OpenROAD's GUI offscreen. PICTURE_WIDTH gives the width in pixels.

set lefs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_lef $lefs/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width [expr {[[$block getBBox] getDX] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$width / double($::env(PICTURE_WIDTH))}]

# Fill cells and supply nets are left out, so that the signal wiring shows
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::resolution $::env(PICTURE_PNG)
}
gui::show $view false
