# ============================================================================
# rules.tcl : manufacturability rules from the installed kit
# ============================================================================
# Sourced by every stage from the rules stage on; each rule is applied once.

set reserved_pitch 1.68
set reserved_width 0.20

# ----------------------------------------------------------------------------
# Padding of cells with five or more signal pins
# ----------------------------------------------------------------------------
proc padded_masters {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr pins
                }
            }
            if {$pins >= 5} {
                lappend padded [$master getName]
            }
        }
    }
    return $padded
}

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------
# Every fourth Metal5 track, counted from the die origin at the LEF pitch of
# 0.42 um, is blocked across the whole outline for the chip's feedthroughs.
proc reserved_tracks {} {
    global reserved_pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set top [expr {[$die yMax] / double($dbu)}]
    set tracks {}
    for {set index 1} {$index * $reserved_pitch < $top} {incr index} {
        lappend tracks [expr {$index * $reserved_pitch}]
    }
    return $tracks
}

proc reserve_metal5_tracks {} {
    global reserved_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set metal5 [[[ord::get_db] getTech] findLayer Metal5]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
            return
        }
    }
    set die [$block getDieArea]
    set half [expr {round($reserved_width / 2 * $dbu)}]
    foreach track [reserved_tracks] {
        set y [expr {round($track * $dbu)}]
        odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
    }
}

# Metal5 supply shapes that reach into a reserved track or its spacing
proc check_reserved_tracks {} {
    global reserved_pitch reserved_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {$reserved_width / 2 + 0.24}]
    set shapes 0
    set faults 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set boxes {}
                if {[$sbox isVia]} {
                    foreach shape [$sbox getViaBoxes] {
                        if {[[$shape getTechLayer] getName] eq "Metal5"} {
                            lappend boxes [list [$shape yMin] [$shape yMax]]
                        }
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "Metal5"} {
                    lappend boxes [list [$sbox yMin] [$sbox yMax]]
                }
                foreach box $boxes {
                    incr shapes
                    lassign $box low high
                    set low  [expr {$low / double($dbu)}]
                    set high [expr {$high / double($dbu)}]
                    set first [expr {int(floor(($low - $clearance) / $reserved_pitch))}]
                    for {set index $first} {$index * $reserved_pitch <= $high + $clearance} {incr index} {
                        set track [expr {$index * $reserved_pitch}]
                        if {$high > $track - $clearance + 1e-6 && $low < $track + $clearance - 1e-6} {
                            incr faults
                            if {$faults <= 10} {
                                puts [format "Reserved track %.2f: %s shape %.3f to %.3f" $track [$net getName] $low $high]
                            }
                        }
                    }
                }
            }
        }
    }
    puts "Reserved tracks: $faults of $shapes Metal5 supply shapes too close"
    return $faults
}

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------
set_placement_padding -masters [padded_masters] -left 1 -right 1
reserve_metal5_tracks

# Clock nets above the last buffer level stay on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
