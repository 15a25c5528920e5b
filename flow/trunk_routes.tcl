# ============================================================================
# trunk_routes.tcl : trunk nets routed again where they jog below Metal4
# ============================================================================
# Sourced by the detailed-routing and ECO stages with flow/clock_nets.tcl.
# The rule report allows wire below Metal4 on a trunk net only within 1 um
# of one of its pins, as a way into the pin.

# Each shape of each pin on the net, as {x1 y1 x2 y2}. The rule report
# measures from the pins' shapes, and an L-shaped output pin's bounding box
# reaches up to 0.5 um past them.
proc trunk_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set box [$geometry getBox]
                $transform apply $box
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc trunk_near_pin {boxes x y reach} {
    foreach box $boxes {
        lassign $box left bottom right top
        set dx [expr {max($left - $x, 0, $x - $right)}]
        set dy [expr {max($bottom - $y, 0, $y - $top)}]
        if {$dx + $dy <= $reach} {
            return 1
        }
    }
    return 0
}

# Wire segments below Metal4 that the rule counts, as {x1 y1 x2 y2}
proc trunk_jogs {net reach} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set jogs {}
    set boxes {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] >= 4} continue
        set left [$shape xMin]
        set bottom [$shape yMin]
        set right [$shape xMax]
        set top [$shape yMax]
        set width [expr {min($right - $left, $top - $bottom)}]
        set length [expr {max($right - $left, $top - $bottom) - $width}]
        if {$length <= 0} continue
        if {$right - $left >= $top - $bottom} {
            set ends [list [expr {$left + $width / 2}] [expr {($bottom + $top) / 2}] \
                [expr {$right - $width / 2}] [expr {($bottom + $top) / 2}]]
        } else {
            set ends [list [expr {($left + $right) / 2}] [expr {$bottom + $width / 2}] \
                [expr {($left + $right) / 2}] [expr {$top - $width / 2}]]
        }
        if {$length <= $reach} {
            if {$boxes eq ""} {
                set boxes [trunk_pin_boxes $net]
            }
            lassign $ends x1 y1 x2 y2
            if {[trunk_near_pin $boxes $x1 $y1 $reach] || [trunk_near_pin $boxes $x2 $y2 $reach]} continue
        }
        lappend jogs $ends
    }
    return $jogs
}

proc trunk_jog_nets {names reach} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set jogs [trunk_jogs [$block findNet $name] $reach]
        if {[llength $jogs]} {
            dict set found $name $jogs
        }
    }
    return $found
}

# Nets with Metal4 wire within a window round each jog and each pin of the
# jogged nets: a trunk wire there needs both neighbouring tracks clear,
# since the clock rule's 0.56 um spacing exceeds the 0.48 um pitch.
proc trunk_neighbour_nets {jogged window} {
    set block [ord::get_db_block]
    set windows {}
    dict for {name jogs} $jogged {
        foreach jog $jogs {
            lassign $jog x1 y1 x2 y2
            lappend windows [list [expr {min($x1, $x2) - $window}] [expr {min($y1, $y2) - $window}] \
                [expr {max($x1, $x2) + $window}] [expr {max($y1, $y2) + $window}]]
        }
        foreach box [trunk_pin_boxes [$block findNet $name]] {
            lassign $box left bottom right top
            lappend windows [list [expr {$left - $window}] [expr {$bottom - $window}] \
                [expr {$right + $window}] [expr {$top + $window}]]
        }
    }
    set area_left   [tcl::mathfunc::min {*}[lmap box $windows { lindex $box 0 }]]
    set area_bottom [tcl::mathfunc::min {*}[lmap box $windows { lindex $box 1 }]]
    set area_right  [tcl::mathfunc::max {*}[lmap box $windows { lindex $box 2 }]]
    set area_top    [tcl::mathfunc::max {*}[lmap box $windows { lindex $box 3 }]]

    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $jogged [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bounds [$wire getBBox]
        if {$bounds eq "NULL"} continue
        set bounds [lindex $bounds 0]
        if {[$bounds xMax] < $area_left || [$bounds xMin] > $area_right
            || [$bounds yMax] < $area_bottom || [$bounds yMin] > $area_top} continue
        $shapes begin $wire
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] != 4} continue
            foreach box $windows {
                lassign $box left bottom right top
                if {[$shape xMax] >= $left && [$shape xMin] <= $right
                    && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Up to calls rounds: the jogged nets lose their wires and are routed again
# with vias below Metal4 kept inside the pins, from the second round on with
# the nets whose Metal4 wire lies beside their pins, and ahead of them.
# Returns the jogged nets that are left.
proc reroute_trunk_jogs {names top_layer drc_report {calls 3} {reach 1.0} {window 1.2}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set window [expr {round($window * $dbu)}]
    for {set call 1} {$call <= $calls} {incr call} {
        set jogged [trunk_jog_nets $names $reach]
        puts "Trunk nets with jogs below Metal4 before round $call: [dict size $jogged]"
        if {[dict size $jogged] == 0} {
            return {}
        }
        set nets [dict keys $jogged]
        if {$call > 1} {
            set neighbours [trunk_neighbour_nets $jogged $window]
            puts "Nets with Metal4 wire beside them: [llength $neighbours]"
            lappend nets {*}$neighbours
        }
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set settings [list -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
            -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal3 \
            -output_drc $drc_report -verbose 1]
        if {$call == 1} {
            detailed_route {*}$settings
        } else {
            # From the second round the jogged nets take their tracks before
            # their neighbours: routed together in the router's own order, a
            # neighbour took the Metal4 track beside a trunk pin again, and
            # the clock rule's spacing then left the trunk no way up there
            # (run 44).
            detailed_route_first [dict keys $jogged] {*}$settings
        }
    }
    set jogged [trunk_jog_nets $names $reach]
    puts "Trunk nets with jogs below Metal4 after $calls rounds: [dict size $jogged]"
    dict for {name jogs} $jogged {
        foreach jog $jogs {
            puts [format "Trunk jog %s: %.3f %.3f to %.3f %.3f" $name {*}[lmap value $jog { expr {$value / double($dbu)} }]]
        }
    }
    return [dict keys $jogged]
}

# Cells mirrored in place for jogs that the rounds left: for each jog, the
# cell whose pin lies nearest to one of its ends. Mirrored, the cell's pin
# comes to another Metal4 track, and its nets are routed again with the
# ECO's changed nets. Returns the names of the mirrored cells.
proc mirror_jogged_trunk_cells {names {reach 1.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set jogged [trunk_jog_nets $names [expr {round($reach * $dbu)}]]
    set cells {}
    dict for {name jogs} $jogged {
        set net [$block findNet $name]
        foreach jog $jogs {
            lassign $jog x1 y1 x2 y2
            set nearest ""
            set distance ""
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                foreach {x y} [list $x1 $y1 $x2 $y2] {
                    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
                    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
                    if {$distance eq "" || $dx + $dy < $distance} {
                        set distance [expr {$dx + $dy}]
                        set nearest $iterm
                    }
                }
            }
            if {$nearest eq ""} continue
            set inst [$nearest getInst]
            if {[dict exists $cells [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            dict set cells [$inst getName] $name
            puts "Trunk cell mirrored for a jog of $name: [$inst getName]"
        }
    }
    return [dict keys $cells]
}
