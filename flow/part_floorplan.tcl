# ============================================================================
# part_floorplan.tcl : partition outline, tracks, SRAM block and pins
# ============================================================================

source flow/common.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The rows outside the SRAM block hold the cells at 62% utilization, counted
# as placement sees them: every flop as the scan twin that replaces it, and
# every cell of five or more signal pins with one site of padding on each
# side. The top level counts its cells the same way.
source flow/scan.tcl

set row_height     3.78
set site_width     0.48
set reserved_pitch 1.68
set utilization    0.62
# The partitions are nearly square (PART_ASPECT, width over height), so
# that the top, whose west strip takes the full height, keeps about 1.6:1.
set aspect         $::env(PART_ASPECT)
# Capture channel height between the SRAMs of a pair (PART_CHANNEL)
set channel        $::env(PART_CHANNEL)

# Core margins on the row and site grids
set margin_x  [expr {10 * $site_width}]
set margin_y  [expr {2 * $row_height}]

proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set db [ord::get_db]
set cell_area   0.0
set padded_area 0.0
set macro_area  0.0
set sram_master ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set sram_master $master
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set cell_area [expr {$cell_area + $width * $height}]
    if {[signal_pins $master] >= 5} {
        set width [expr {$width + 2 * $site_width}]
    }
    set padded_area [expr {$padded_area + $width * $height}]
}

# The SRAM block, with its two capture channels and the rows cut around it,
# is no placement area. The SRAMs' wells and buried n-layer reach their
# outline, so standard-cell wells keep the kit's 3.2 um between buried
# n-layers from their sides (run 17: 0.96 um left NW.b1, NBL.d and NBL.c
# markers there), rounded up to whole sites. The ends that face the capture
# channels hold only the pins' wiring, and the ends that face the rest of
# the core keep the same 3.2 um.
set side_keep_out 3.36
set end_keep_out  3.2
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set block_area  [expr {($sram_width + 2 * $side_keep_out) * (4 * $sram_height + 2 * $channel + 4 * $reserved_pitch + 2 * $row_height)}]
set core_area   [expr {$padded_area / $utilization + $block_area}]

# The height is a multiple of both the row and the reserved-track period
# (15.12 um), so that reserved Metal5 tracks meet the top's in R0 and MX.
set height_step [expr {4 * $row_height}]
set die_height [expr {$height_step * ceil((sqrt($core_area / $aspect) + 2 * $margin_y) / $height_step)}]
set core_height [expr {$die_height - 2 * $margin_y}]
# The width steps by 9.60 um (20 sites), so that small changes of the
# netlist leave it as it is.
set width_step 9.60
set die_width [expr {$width_step * ceil(($core_area / $core_height + 2 * $margin_x) / $width_step)}]

set area_mm2 [expr {$die_width * $die_height / 1e6}]
puts [format "Outline: scan cells %.0f um2, padded %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um, %.3f mm2, aspect %.2f" \
    $cell_area $padded_area $macro_area $die_width $die_height $area_mm2 [expr {$die_width / $die_height}]]

# An outline over the plan's partition is built all the same, so that the
# later stages give their figures, and the flag file marks the miss.
set area_flag $build/outline_over_plan.txt
file delete $area_flag
if {$area_mm2 > $::env(PLAN_AREA_MM2)} {
    set miss [format "outline %.2f x %.2f um, %.3f mm2, over the plan's %.3f mm2" \
        $die_width $die_height $area_mm2 $::env(PLAN_AREA_MM2)]
    puts "Warning: $miss"
    set flag [open $area_flag w]
    puts $flag $miss
    close $flag
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Tracks follow the technology LEF from the die origin, on the cells' grid
# (0.48 um across, 0.42 um along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# SRAM block
# ----------------------------------------------------------------------------
# Two facing pairs are stacked against the south edge, reference 0 on the
# edge. The lower SRAM of a pair is mirrored so that its pins face up into a
# capture channel of PART_CHANNEL, which the upper SRAM faces with its pins
# down.
proc on_period {value period} {
    expr {$period * ceil($value / $period - 1e-9)}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
    error "expected four SRAMs, found [llength $macros]"
}

# Each SRAM's lower edge lies on the reserved-track period, so the Metal5
# straps across its supply pins keep clear of the reserved tracks.
set sram_x [expr {$site_width * round(($die_width - $sram_width) / 2 / $site_width)}]
set sram_y [on_period [expr {$margin_y + 2.0}] $reserved_pitch]
set channels {}
set pair_gap 4.0
foreach {lower upper} $macros {
    place_macro -macro_name $lower -location [list $sram_x $sram_y] -orientation MX -exact
    set channel_low [expr {$sram_y + $sram_height}]
    set sram_y [on_period [expr {$channel_low + $channel}] $reserved_pitch]
    lappend channels [list $channel_low $sram_y]
    place_macro -macro_name $upper -location [list $sram_x $sram_y] -orientation R0 -exact
    # The pairs stand apart by the kit's 3.2 um between buried n-layers of
    # different nets, and some: abutted on the reserved period, the two
    # SRAMs' wells came 0.5 um apart (run 14)
    set sram_y [on_period [expr {$sram_y + $sram_height + $pair_gap}] $reserved_pitch]
}
foreach name $macros {
    [$block findInst $name] setPlacementStatus FIRM
}
set sram_top [expr {$sram_y}]
puts [format "SRAM block: x %.2f to %.2f, y to %.2f; channels %s" \
    $sram_x [expr {$sram_x + $sram_width}] $sram_top $channels]

cut_rows -halo_width_x $side_keep_out -halo_width_y 0.5

# The outer ends: the lower SRAM of a pair faces down, the upper one up.
# Rows within end_keep_out of such an end are split around the SRAM and its
# side keep-out.
proc split_rows {block box} {
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {
        set rb [$row getBBox]
        if {[$rb yMax] <= $y0 || [$rb yMin] >= $y1 || [$rb xMax] <= $x0 || [$rb xMin] >= $x1} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] ox oy
        set orient [$row getOrient]
        set name [$row getName]
        set row_left [$rb xMin]
        set row_right [$rb xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $row_left) / $step}]
        if {$left_sites >= 4} {
            odb::dbRow_create $block ${name}_w $site $row_left $oy $orient HORIZONTAL $left_sites $step
        }
        set right_start [expr {$row_left + $step * int(ceil(($x1 - $row_left) / double($step)))}]
        set right_sites [expr {($row_right - $right_start) / $step}]
        if {$right_sites >= 4} {
            odb::dbRow_create $block ${name}_e $site $right_start $oy $orient HORIZONTAL $right_sites $step
        }
    }
}
set side_dbu [expr {round($side_keep_out * $dbu)}]
set end_dbu  [expr {round($end_keep_out * $dbu)}]
foreach {lower upper} $macros {
    set low_box [[$block findInst $lower] getBBox]
    set up_box  [[$block findInst $upper] getBBox]
    split_rows $block [list [expr {[$low_box xMin] - $side_dbu}] [expr {[$low_box yMin] - $end_dbu}] \
        [expr {[$low_box xMax] + $side_dbu}] [$low_box yMin]]
    split_rows $block [list [expr {[$up_box xMin] - $side_dbu}] [$up_box yMax] \
        [expr {[$up_box xMax] + $side_dbu}] [expr {[$up_box yMax] + $end_dbu}]]
}

# The capture channels hold the capture registers, which are placed by hand,
# and the wires that leave through their ends. A soft blockage keeps the
# global placer's other logic out of them.
foreach span $channels {
    lassign $span low high
    create_blockage -region [list $sram_x $low [expr {$sram_x + $sram_width}] $high] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set chain_base [expr {0.42 * ceil(($sram_top + 20.0) / 0.42)}]
source flow/pins.tcl

save_stage 1_floorplan
