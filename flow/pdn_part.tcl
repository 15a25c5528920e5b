# ============================================================================
# pdn_part.tcl : partition power grid
# ============================================================================

source flow/common.tcl
load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal5 straps are 0.84 um wide and centred between two reserved tracks
# (1.68 um period), which leaves 0.32 um to each reserved track. The rails
# reach Metal5 through Metal4 straps, because a via stack straight from a
# rail to TopMetal1 would land on or beside a reserved track in three rows
# out of four.
set core_y [lindex [ord::get_core_area] 1]
set strap_offset [expr {0.84 + 1.68 * ceil($core_y / 1.68) - $core_y}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.20 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5    -width 0.84 -pitch 20.16 -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 65.60 -offset 16.40
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4 along the east end of each
# macro. Metal5 straps cross them every 3.36 um, on the same period as the
# core straps, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 0.84 -pitch 6.72 -offset 0.84
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_pdn
