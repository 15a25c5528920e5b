# ============================================================================
# checks.tcl : placed level against constraints, macros and supplies
# ============================================================================
# Reads LIB_FILES, PLACED_DB and SDC_FILES in the mode that SIGNOFF_MODE
# names, writes CHECK_REPORT and ends with an error if any item fails.
# Negative slack is reported here and judged after routing.

set failures {}
set report_lines {}

proc note {line} {
    lappend ::report_lines $line
    puts $line
}

proc item {name misses {detail ""}} {
    if {[llength $misses]} {
        lappend ::failures $name
        note [format "FAIL  %-26s %s" $name $detail]
        foreach miss [lrange $misses 0 19] {
            note "      $miss"
        }
        if {[llength $misses] > 20} {
            note "      and [expr {[llength $misses] - 20}] more"
        }
    } else {
        note [format "PASS  %-26s %s" $name $detail]
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every object query of the SDC is counted: one that finds nothing, without
# -quiet, is a constraint that matches nothing.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command checked_$command
    proc $command {args} [format {
        set found [checked_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "%1$s $args"
        }
        return $found
    } $command]
}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ""
    rename checked_$command $command
}
source $::env(PLATFORM_DIR)/setRC.tcl
item "constraints match" $empty_queries "[llength $::env(SDC_FILES)] files, mode $::env(SIGNOFF_MODE)"

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------
# check_setup prints nothing on a clean design: unconstrained endpoints,
# ports without delays, unclocked registers, loops and clock faults. Timing
# is updated first, so that the notes of that update stay out of its report.
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
set misses {}
if {$setup_text ne ""} {
    set misses [split $setup_text "\n"]
}
item "constrained endpoints" $misses

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set misses {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        lappend misses "[$inst getName] is not placed"
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend misses "check_placement: $message"
}
item "placement" $misses "[llength [$block getInsts]] instances"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Inside the core, on the manufacturing grid, in a legal orientation and
# clear of one another
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set misses {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misses "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend misses "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180 R90 MXR90 MYR90 R270}} {
        lappend misses "$name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend misses "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
item "macros" $misses "[expr {[llength $boxes] / 2}] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin on its net, and each supply net a connected grid
set misses {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend misses "check_power_grid $net: $message"
    }
}
item "supplies" $misses "VDD, VSS"

# ----------------------------------------------------------------------------
# Signal connections
# ----------------------------------------------------------------------------
# Every input pin of a cell is on a net with a driver, since a floating
# input would leave a net that the router has nothing to route from.
set misses {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            continue
        }
        set driven 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                set driven 1
            }
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driven 1
            }
        }
        if {!$driven} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on undriven net [$net getName]"
        }
    }
}
item "signal connections" $misses

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
note [format "NOTE  %-26s WNS %.3f ns, TNS %.1f ns (placement parasitics, judged after routing)" \
    "setup slack" $wns $tns]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $::env(CHECK_REPORT) w]
puts $out [join $report_lines "\n"]
puts $out "[llength $failures] of 6 checks failed"
close $out
if {[llength $failures]} {
    error "flow checks failed: [join $failures {, }]"
}
