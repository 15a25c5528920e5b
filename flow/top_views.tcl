# ============================================================================
# top_views.tcl : top abstract and timing view of one corner
# ============================================================================
# One corner a session, as for the partition's views, and from the
# constraints without driving cells (PORT_DRIVERS=0).

source flow/common.tcl

set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_liberty -corner $corner $::env(PART_VIEW_LIB)
read_db $build/7_eco.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The raw resets and scan_mode are bounded by a maximum delay from the port,
# so the view carries no clocked arc on these pins.
set_false_path -from [get_ports {rst_n ring_rst_n scan_mode}]

write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

# Clock latency at this corner, for the log
report_clock_latency -clock {clk ring_clk}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the top uses is blocked over its whole outline, but for
# Metal5, whose obstruction is cut into bars that leave every reserved track
# open. A bar keeps RESERVED_KEEPOUT from the track's centre, which gives a
# 0.20 um feedthrough wire on the track the spacing that the technology
# LEF's table asks next to a 1 um wide bar.
proc reserved_bars {width height} {
    set period $::env(RESERVED_PERIOD)
    set keepout $::env(RESERVED_KEEPOUT)
    set bars {}
    for {set index 0} {$index * $period < $height} {incr index} {
        set low [expr {$index * $period + $keepout}]
        set high [expr {min(($index + 1) * $period - $keepout, $height)}]
        if {$high > $low} {
            lappend bars [format "     RECT  0 %.3f %s %.3f ;" $low $width $high]
        }
    }
    return [join $bars \n]
}

if {$corner eq "slow"} {
    set lef $::env(VIEW_DIR)/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.full

    set file [open $lef.full]
    set text [read $file]
    close $file
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        error "$lef.full: no SIZE"
    }
    set obstruction {(\n    LAYER Metal5 ;\n)((?:     RECT [^\n]*\n)+)}
    if {[regsub $obstruction $text "\\1[reserved_bars $width $height]\n" text] != 1} {
        error "$lef.full: no Metal5 obstruction to open the reserved tracks in"
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    file delete $lef.full
}
