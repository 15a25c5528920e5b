# ============================================================================
# cts.tcl : clock tree, SRAM clock taps and timing repair
# ============================================================================

source flow/common.tcl
read_libraries
read_db $::env(PLACED_DB)
read_constraints
source flow/rules.tcl

set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM clock window below the mean register arrival, in ns. Routed, an SRAM's
# clock arrived about 0.18 ns a millimetre of tap earlier than the placement
# estimate, so each tap is judged on the estimate less that amount.
set sram_early_limit 0.22
set sram_late_limit  0.07
set sram_wire_bias   0.18

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# about 0.9 ns ahead of the registers. Their clock pins are taken off before
# the tree is built and fed from the register tree afterwards, at a level
# that arrives up to 0.3 ns before the mean.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks $iterm [$net getName]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks
# at most.
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_buffers

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Buffered nets of the ungated clk tree, with their drivers
proc tree_nets {root} {
    global clock_buffers
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $clock_buffers} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend found [$output getNet] $output
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

set mean [mean_clock_arrival clk slow]
puts [format "Mean register clock arrival (slow): %.3f ns" $mean]

# Each SRAM gets a buffer of its own, fed from a tree net of strong drive
# above the leaves. A tap straight onto a leaf net loaded its buffer with the
# long wire and the SRAM pin, which gave the pin a slew of 0.9 ns and delayed
# the clock gates on the same net by 0.5 ns. The buffer stands beside the
# tap's driver and drives the long wire itself: placed beside the SRAM, it
# left that wire on the tree net and delayed the net's other loads by up to
# 0.35 ns.
set sram_buffer  sg13g2_buf_8
set tap_drivers  {sg13g2_buf_8 sg13g2_buf_16}

set candidates {}
foreach {net driver} [tree_nets [[$block findBTerm clk] getNet]] {
    if {[[[$driver getInst] getMaster] getName] ni $tap_drivers} continue
    set arrival [late_arrival [pin_name $driver] slow]
    if {$arrival eq ""} continue
    if {$arrival < $mean - 0.8 || $arrival > $mean - 0.1} continue
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads >= 8} continue
    lappend candidates [list $net $driver $arrival]
}
puts "Tree nets that can feed an SRAM clock buffer: [llength $candidates]"

# Metal1 to Metal4 are blocked over the SRAM stack, so a tap from a driver
# above or below the stack reaches the pin only through an end of the pin's
# channel. Taps are ranked by that length, which the placement estimate of
# the arrival does not see.
set stack_left  [tcl::mathfunc::min {*}[lmap {iterm name} $sram_clocks { [[$iterm getInst] getBBox] xMin }]]
set stack_right [tcl::mathfunc::max {*}[lmap {iterm name} $sram_clocks { [[$iterm getInst] getBBox] xMax }]]
set channel_reach [expr {round(60.0 * $dbu)}]

proc tap_length {driver_x driver_y pin_x pin_y channel_low channel_high} {
    global stack_left stack_right dbu
    set length [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$driver_x > $stack_left && $driver_x < $stack_right && ($driver_y < $channel_low || $driver_y > $channel_high)} {
        set along [expr {min(abs($pin_x - $stack_left) + abs($driver_x - $stack_left), \
                             abs($pin_x - $stack_right) + abs($driver_x - $stack_right))}]
        set length [expr {$along + abs($driver_y - $pin_y)}]
    }
    return [expr {$length / double($dbu)}]
}

set buffer_master [[ord::get_db] findMaster $sram_buffer]
set sram_faults 0
foreach {iterm old_name} $sram_clocks {
    set sram [$iterm getInst]
    set sram_pin [pin_name $iterm]
    lassign [center [$iterm getBBox]] pin_x pin_y

    # Buffer in the first row outside the pin edge
    set buffer [odb::dbInst_create $block $buffer_master "[$sram getName]_clock_buffer"]
    set box [$sram getBBox]
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
        set buffer_y [expr {[$box yMin] - [$buffer_master getHeight]}]
        set channel [list [expr {$pin_y - $channel_reach}] $pin_y]
    } else {
        set buffer_y [$box yMax]
        set channel [list $pin_y [expr {$pin_y + $channel_reach}]]
    }
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $buffer_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "[$sram getName]_clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    $iterm connect $sram_net
    set input [$buffer findITerm A]

    # Shortest tap first; each tap is timed and kept only inside the window
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net driver arrival
        lassign [center [[$driver getInst] getBBox]] driver_x driver_y
        lappend ranked [list [tap_length $driver_x $driver_y $pin_x $pin_y {*}$channel] {*}$candidate]
    }
    set tapped 0
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 39] {
        lassign $entry distance net driver arrival
        lassign [[$driver getInst] getLocation] driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        $input connect $net
        estimate_parasitics -placement
        set at_pin [late_arrival $sram_pin slow]
        if {$at_pin eq ""} {
            $input disconnect
            continue
        }
        set routed [expr {$at_pin - $sram_wire_bias * $distance / 1000.0}]
        if {$routed >= $mean - $sram_early_limit && $routed <= $mean - $sram_late_limit} {
            puts [format "SRAM clock %s buffered from %s, tap %.0f um, arrives %.3f ns, %.3f ns routed (mean %+.3f)" \
                $sram_pin [$net getName] $distance $at_pin $routed [expr {$routed - $mean}]]
            set tapped 1
            set candidates [lsearch -all -inline -not -index 0 $candidates $net]
            break
        }
        $input disconnect
    }
    if {!$tapped} {
        # Nothing in the window: fed from the root so the pin is still clocked
        $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $buffer_y
        $input connect [$block findNet $old_name]
        puts "Warning: no tree net within the window for $sram_pin, fed from $old_name"
        incr sram_faults
    }
    set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement
report_clock_latency -clock clk -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SRAM inputs need about 1 ns of hold at the slow corner, so hold is
# repaired with 0.1 ns in hand at both corners.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Trunk cells clear of the Metal4 straps
# ----------------------------------------------------------------------------
# After the repair, since a move ahead of it put an SRAM's clock buffer
# under the SRAM's pin edge (run 33)
source flow/clock_nets.tcl
source flow/trunk_pins.tcl
place_trunk_cells [clock_trunk_nets]

global_connect

estimate_parasitics -placement
report_clock_latency -clock clk -digits 3
report_stage 7_cts
save_stage 7_cts

if {$sram_faults} {
    error "SRAM clock pins outside their window: $sram_faults"
}
