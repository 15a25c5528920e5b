# =============================================================================
# pdn_top.tcl : obmc power grid and partition supply joins
# =============================================================================

read_db $::env(RESULTS)/1_floorplan.odb

set period $::env(RESERVED_PERIOD)

# Supply nets
# -----------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strip grid
# ----------

# Metal5 straps are 0.8 um wide and centred between two reserved tracks
# (0.84 um on the 1.68 um period), so neither they nor their vias touch a
# reserved track. Both pitches put a strap of each net into every channel
# and edge margin, which have rows for repeaters.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4    -width 1.20 -pitch 25.20 -offset 6.00
add_pdn_stripe -grid top -layer Metal5    -width 0.80 -pitch [expr {8 * $period}] -offset [expr {2.5 * $period}]
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# ----------

# Each partition brings its supply up to TopMetal1 pins. The top crosses
# them with its TopMetal2 straps and joins them there.
define_pdn_grid -macro -name partitions -cells $::env(PARTITION_MASTER) -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Row buffers
# -----------

# The SRAM supply bars are Metal4 and run north to south. Metal5 straps
# between reserved tracks cross them and take them up to the TopMetal1
# straps.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne $::env(PARTITION_MASTER) && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -macro -name row_buffers -cells $srams -grid_over_boundary -halo {5 5 5 5}
add_pdn_stripe -grid row_buffers -layer Metal5 -width 0.80 -pitch [expr {2 * $period}] -offset [expr {$period / 2}]
add_pdn_connect -grid row_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid row_buffers -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Save
# ----

write_db  $::env(RESULTS)/2_grid.odb
write_def $::env(RESULTS)/2_grid.def
