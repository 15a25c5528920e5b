# ============================================================================
# place.tcl : global placement, scan stitch, detailed placement, repair
# ============================================================================

source flow/common.tcl
load_stage 4_scan
source flow/rules.tcl
source flow/scan.tcl

# Cells that repair may choose: no clock gates, latches or three-state
# cells, and only scan flops.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------
# The SRAM's clock-to-output leaves under a nanosecond for the read data, so
# each register that an SRAM output drives is placed in the capture channel
# beside its pin, in the rows nearest the pin edge, and its net gets no buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set row_step [expr {round(3.78 * $dbu)}]
set core_y [[$block getCoreArea] yMin]

set captures {}
set shared_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set edge_top [expr {[$inst getOrient] eq "MX"}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] == 0} continue
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            lappend shared_outputs [$iterm getName]
            continue
        }
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        if {$edge_top} {
            set first_row [expr {$core_y + $row_step * int(ceil(([$box yMax] - $core_y) / double($row_step)))}]
            set direction 1
        } else {
            set first_row [expr {$core_y + $row_step * (int(floor(([$box yMin] - $core_y) / double($row_step))) - 1)}]
            set direction -1
        }
        lappend captures [list $pin_x $first_row $direction [[lindex $loads 0] getInst] $net]
    }
}

# Rows are filled from the pin edge outwards, each register as close to its
# pin as the one before it in that row allows.
set row_ends [dict create]
foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x first_row direction inst net
    set width [[$inst getMaster] getWidth]
    set x [expr {$site * round(($pin_x - $width / 2.0) / $site)}]
    for {set row 0} {$row < 4} {incr row} {
        set y [expr {$first_row + $direction * $row * $row_step}]
        set end [expr {[dict exists $row_ends $y] ? [dict get $row_ends $y] : -1}]
        if {$x >= $end + $site} break
        if {$row == 3} {
            set x [expr {$end + $site}]
        }
    }
    set orient [expr {(($y - $core_y) / $row_step) % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set row_ends $y [expr {$x + $width + $site}]
    set_dont_touch [get_nets [$net getName]]
}
puts "Capture registers placed at the SRAM pins: [llength $captures]"
if {[llength $shared_outputs]} {
    puts "Warning: SRAM outputs not loaded by one register alone: [llength $shared_outputs], such as [lrange $shared_outputs 0 3]"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The target density leaves a tenth of the free core above the cells' own
# share, for the padding, the port buffers and repair.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy]) - $macro_area}]
set density [expr {min(0.90, $cell_area / $free_area + 0.10)}]
puts [format "Placement density target %.2f" $density]

global_placement -timing_driven -density $density -random_seed 1

foreach capture $captures {
    [lindex $capture 3] setPlacementStatus PLACED
}

save_stage 5_global

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------
scan_stitch

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement

# Buffers and resized cells take their supply pins from the grid's rules
global_connect

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
