# ============================================================================
# trunk_pins.tcl : trunk cells placed clear of the Metal4 straps
# ============================================================================
# Sourced by the clock-tree stages after the tree's repair, with
# flow/clock_nets.tcl. A trunk net must reach each pin from Metal4 (rule 3
# of the rule report), and a via to a pin needs a Metal4 track that keeps the
# wide-metal spacing and half its pad from every supply strap. Where no such
# track lies over a trunk pin, the router goes under the strap on Metal2 or
# Metal3 (run 29).

proc trunk_strap_zones {clearance} {
    set block [ord::get_db_block]
    set metal4 [[[ord::get_db] getTech] findLayer Metal4]
    set zones {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $metal4} continue
                if {[$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} continue
                lappend zones [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
                    [$box yMin] [$box yMax]]
            }
        }
    }
    return $zones
}

# Pin rectangles of a master in its own coordinates, with the pin's y range
proc trunk_pin_rects {iterm} {
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} continue
            lappend rects [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return $rects
}

# Whether every trunk pin of a cell at x, y in an orientation has a clear
# Metal4 track within half a pitch of its metal
proc trunk_pins_clear {pins x y orient width height} {
    global trunk_tracks trunk_pitch trunk_track_origin trunk_zones
    set reach [expr {$trunk_pitch / 2}]
    foreach rects $pins {
        set clear 0
        foreach rect $rects {
            lassign $rect left right bottom top
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
            }
            set low  [expr {$x + $left - $reach}]
            set high [expr {$x + $right + $reach}]
            set pin_y [expr {$y + ($bottom + $top) / 2}]
            set first [expr {int(ceil(($low - $trunk_track_origin) / double($trunk_pitch)))}]
            for {set index $first} {$trunk_track_origin + $index * $trunk_pitch <= $high} {incr index} {
                set track [expr {$trunk_track_origin + $index * $trunk_pitch}]
                set blocked 0
                foreach zone $trunk_zones {
                    lassign $zone zone_left zone_right zone_bottom zone_top
                    if {$track >= $zone_left && $track <= $zone_right && $pin_y >= $zone_bottom && $pin_y <= $zone_top} {
                        set blocked 1
                        break
                    }
                }
                if {!$blocked} {
                    set clear 1
                    break
                }
            }
            if {$clear} break
        }
        if {!$clear} {
            return 0
        }
    }
    return 1
}

proc trunk_box_free {row_y left right skip} {
    global trunk_occupied trunk_rows
    set inside 0
    foreach extent [expr {[dict exists $trunk_rows $row_y] ? [dict get $trunk_rows $row_y] : {}}] {
        if {$left >= [lindex $extent 0] && $right <= [lindex $extent 1]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {![dict exists $trunk_occupied $row_y]} {
        return 1
    }
    foreach entry [dict get $trunk_occupied $row_y] {
        lassign $entry name other_left other_right
        if {$name eq $skip} continue
        if {$left < $other_right && $right > $other_left} {
            return 0
        }
    }
    return 1
}

# Each trunk cell with a blocked trunk pin is mirrored in place or moved
# along its row by the fewest sites, up to max_shift. Every trunk cell is
# then fixed, and the other cells are legalized around them. A via needs
# 0.60 um from a strap's edge, but the clearance is 1.10 um: the first track
# that the clock rule allows beside a strap (1.08 um from its edge) is where
# passing trunks run, and a pin whose only clear track was that one kept a
# Metal3 jog at each level (run 39).
proc place_trunk_cells {trunk_nets {max_shift 12} {clearance 1.10}} {
    global trunk_tracks trunk_pitch trunk_track_origin trunk_zones trunk_occupied trunk_rows
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set metal4 [[[ord::get_db] getTech] findLayer Metal4]
    set grid [$block findTrackGrid $metal4]
    lassign [$grid getGridPatternX 0] trunk_track_origin track_count trunk_pitch
    set trunk_zones [trunk_strap_zones [expr {round($clearance * $dbu)}]]
    puts "Metal4 strap zones: [llength $trunk_zones]"

    # Trunk cells and the pins they have on trunk nets
    set trunk_pins {}
    foreach name $trunk_nets {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            dict lappend trunk_pins [$inst getName] [trunk_pin_rects $iterm]
        }
    }

    # Rows and the cells that cannot move: macros with their halos, fixed
    # cells, and every trunk cell once it is fixed
    # Rows are cut round the macros at the top, so a cell must stay inside
    # one row's extent
    set trunk_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend trunk_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set trunk_occupied {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            set halo [$inst getHalo]
            set left [$box xMin]
            set right [$box xMax]
            set bottom [$box yMin]
            set top [$box yMax]
            if {$halo ne "NULL"} {
                set left   [expr {$left - [$halo xMin]}]
                set right  [expr {$right + [$halo xMax]}]
                set bottom [expr {$bottom - [$halo yMin]}]
                set top    [expr {$top + [$halo yMax]}]
            }
            foreach row [$block getRows] {
                set row_y [[$row getBBox] yMin]
                if {$row_y + [[$row getSite] getHeight] <= $bottom || $row_y >= $top} continue
                dict lappend trunk_occupied $row_y [list [$inst getName] $left $right]
            }
            continue
        }
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed]
            || [dict exists $trunk_pins [$inst getName]]} {
            dict lappend trunk_occupied [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach row [$block getRows] {
            set row_y [[$row getBBox] yMin]
            if {$row_y + [[$row getSite] getHeight] <= [$box yMin] || $row_y >= [$box yMax]} continue
            dict lappend trunk_occupied $row_y [list blockage [$box xMin] [$box xMax]]
        }
    }

    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set mirrored 0
    set shifted 0
    set stuck {}
    set total 0
    dict for {name pins} $trunk_pins {
        incr total
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        if {[trunk_pins_clear $pins $x $y $orient $width $height]} continue
        set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]

        # Fewest sites first, the mirrored cell ahead of the shifted one
        set found {}
        for {set step 0} {$step <= $max_shift && $found eq ""} {incr step} {
            foreach sign [expr {$step ? {-1 1} : {1}}] {
                set new_x [expr {$x + $sign * $step * $site_width}]
                if {![trunk_box_free $y $new_x [expr {$new_x + $width}] $name]} continue
                foreach candidate [expr {$step ? [list $flipped $orient] : [list $flipped]}] {
                    if {[trunk_pins_clear $pins $new_x $y $candidate $width $height]} {
                        set found [list $new_x $candidate]
                        break
                    }
                }
                if {$found ne ""} break
            }
        }
        if {$found eq ""} {
            lappend stuck $name
            continue
        }
        lassign $found new_x new_orient
        if {$new_x == $x} {
            incr mirrored
        } else {
            incr shifted
            set entries {}
            foreach entry [dict get $trunk_occupied $y] {
                if {[lindex $entry 0] eq $name} {
                    set entry [list $name $new_x [expr {$new_x + $width}]]
                }
                lappend entries $entry
            }
            dict set trunk_occupied $y $entries
        }
        $inst setOrient $new_orient
        $inst setLocation $new_x $y
    }
    puts "Trunk cells: $total, mirrored $mirrored, moved $shifted, without a clear place [llength $stuck]"
    foreach name $stuck {
        puts "Trunk cell without a clear place: $name"
    }

    # FIRM is written as FIXED in the DEF
    foreach name [dict keys $trunk_pins] {
        [$block findInst $name] setPlacementStatus FIRM
    }
    detailed_placement
    check_placement
    return [llength $stuck]
}
