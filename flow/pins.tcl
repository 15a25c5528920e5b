# ============================================================================
# pins.tcl : partition pins by interface and edge
# ============================================================================
# Sourced by the floorplan stage with block, die_width, die_height and
# chain_base set.

# ----------------------------------------------------------------------------
# Chain pins
# ----------------------------------------------------------------------------
# Each chain enters on the west edge and leaves on the east edge at the same
# heights, so a hop across the channel to the next partition runs straight.
# Groups run north from the SRAM block in the order of the data flow into
# the banks: fill beats, vectors, requests, pixels, ring.
set west_prefixes {fill_in_ vec_in_ req_out_ pix_in_ ring_in_}
set east_names    {fill_in_ fill_out_ vec_in_ vec_out_ req_out_ req_in_ pix_in_ pix_out_ ring_in_ ring_out_}
set pin_pitch     0.84
set group_gap     8.40

proc ports_with_prefix {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match "$prefix*" $name]} {
            lappend found $name
        }
    }
    # Handshake bits first, then the data bits in index order
    lsort -command compare_ports $found
}

proc compare_ports {a b} {
    set a_bus [regexp {\[(\d+)\]$} $a -> a_index]
    set b_bus [regexp {\[(\d+)\]$} $b -> b_index]
    if {$a_bus != $b_bus} {
        return [expr {$a_bus - $b_bus}]
    }
    if {$a_bus} {
        return [expr {$a_index - $b_index}]
    }
    string compare $a $b
}

set pin_y $chain_base
foreach prefix $west_prefixes {
    foreach name [ports_with_prefix $prefix] {
        set east [string map $east_names $name]
        place_pin -pin_name $name -layer Metal3 -location [list 0 $pin_y] -force_to_die_boundary
        place_pin -pin_name $east -layer Metal3 -location [list $die_width $pin_y] -force_to_die_boundary
        set pin_y [expr {$pin_y + $pin_pitch}]
    }
    set pin_y [expr {$pin_y + $group_gap}]
}
if {$pin_y > $die_height - 10.0} {
    error [format "chain pins reach %.2f um, above the die" $pin_y]
}
puts [format "Chain pins: %.2f to %.2f um" $chain_base $pin_y]

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------
# The clock pin sits at the middle of the north edge, where the top's trunk
# arrives. Resets and scan controls lie west of it, the ring clock and the
# remaining straps east of it.
set north_pitch 9.60
set middle [expr {0.48 * round($die_width / 2 / 0.48)}]
set north_west {scan_in[1] scan_in[0] scan_en scan_mode ring_rst_n rst_n}
set north_east {ring_clk part_id[0] part_id[1] scan_out[0] scan_out[1]}

# The two clock pins are on Metal4, the layer of the top's trunks, so that
# a trunk enters without a Metal2 jog, which the clock rule's spacing made
# at every partition (run 33). Metal4 is also the layer of the supply
# straps, centred every 20.16 um from 10.08 um inside the core (the grid
# stage), so a clock pin within 2 um of a strap goes to the nearest track
# halfway between two straps.
set strap_first [expr {[lindex [ord::get_core_area] 0] + 10.08}]
set strap_pitch 20.16

proc clock_pin_x {x} {
    global strap_first strap_pitch
    set phase [expr {fmod($x - $strap_first, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    if {min($phase, $strap_pitch - $phase) >= 2.0} {
        return $x
    }
    set between [expr {$x - $phase + $strap_pitch / 2}]
    return [expr {0.48 * round($between / 0.48)}]
}

set offset 1
foreach name [lreverse $north_west] {
    place_pin -pin_name $name -layer Metal2 \
        -location [list [expr {$middle - $offset * $north_pitch}] $die_height] -force_to_die_boundary
    incr offset
}
set offset 1
foreach name $north_east {
    set layer [expr {$name eq "ring_clk" ? "Metal4" : "Metal2"}]
    set x [expr {$middle + $offset * $north_pitch}]
    if {$name eq "ring_clk"} {
        set x [clock_pin_x $x]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary
    incr offset
}
place_pin -pin_name clk -layer Metal4 -location [list [clock_pin_x $middle] $die_height] -force_to_die_boundary
puts [format "Clock pins on Metal4: clk %.2f, ring_clk %.2f um" [clock_pin_x $middle] \
    [clock_pin_x [expr {$middle + (1 + [lsearch $north_east ring_clk]) * $north_pitch}]]]

# Every port must have been placed by one of the rules above
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no pin"
    }
}
