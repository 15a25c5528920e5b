# ============================================================================
# clock_report.tcl : clk insertion delay and skew at every sink
# ============================================================================
# Reads CLOCK_DEF at the slow corner, writes CLOCK_REPORT and exits with 1
# when a limit is missed, with 2 when the layout can't be read or timed.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

set report_file $::env(CLOCK_REPORT)
set insertion_max [expr {double($::env(CLOCK_INSERTION_MAX))}]
set skew_max      [expr {double($::env(CLOCK_SKEW_MAX))}]
set clock_port    [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
# Late on-chip variation on the tree, as the timing targets count it
set late_derate 1.05
set ::sta_report_default_digits 4

file delete -force $report_file
set lines {}
proc note {line} {
    lappend ::lines $line
    puts $line
}

proc finish {status} {
    set out [open $::report_file w]
    puts $out [join $::lines \n]
    close $out
    exit $status
}

proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
note "Clock insertion delay and skew: $clock_port ($::env(CLOCK_DEF))"
if {[catch {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$sram.lef
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
    read_def $::env(CLOCK_DEF)
} message]} {
    note "FAIL  layout not read: $message"
    finish 2
}

# A fault past this point is reported as the report's own failure
if {[catch {
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block findBTerm $clock_port] eq "NULL"} {
        note "FAIL  no port $clock_port"
        finish 2
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # Routed wires are extracted; a layout without them is estimated from the
    # placement, and the report says which.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    create_clock -name $clock_port -period 6.45 [get_ports $clock_port]
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    if {$routed} {
        # The extraction reaches the timer only through SPEF
        set spef [file rootname $report_file].spef
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        note "parasitics: extracted from the routed wires"
    } else {
        estimate_parasitics -placement
        note "parasitics: estimated from the placement (no routed wires)"
    }

    # ------------------------------------------------------------------------
    # Sinks
    # ------------------------------------------------------------------------
    # Every edge-triggered register and SRAM clocked by the port, behind clock
    # gates too. The gates themselves are no sinks.
    set macro_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macro_masters [$master getName]
            }
        }
    }
    set flops {}
    set srams {}
    set untimed {}
    foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set arrival [late_arrival $name $clock_port]
        if {$arrival eq ""} {
            lappend untimed $name
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            lappend srams [list $arrival $name]
        } else {
            lappend flops [list $arrival $name]
        }
    }

    set sinks [concat $flops $srams]
    if {[llength $flops] == 0} {
        note "FAIL  no register is clocked by $clock_port"
        finish 2
    }
    if {[llength $untimed]} {
        note "FAIL  sinks without a clock arrival: [llength $untimed], such as [lrange $untimed 0 4]"
        finish 2
    }

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------
    set ranked    [lsort -real -index 0 $sinks]
    set earliest  [lindex $ranked 0]
    set latest    [lindex $ranked end]
    set mean      [expr {[tcl::mathop::+ {*}[lmap sink $flops { lindex $sink 0 }]] / [llength $flops]}]
    set insertion [expr {[lindex $latest 0] * $late_derate}]
    set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set flop_ranked [lsort -real -index 0 $flops]

    note [format "sinks: %d flops, %d SRAMs" [llength $flops] [llength $srams]]
    note [format "mean flop arrival        %6.3f ns" $mean]
    note [format "earliest sink            %6.3f ns  %s" {*}$earliest]
    note [format "latest sink              %6.3f ns  %s" {*}$latest]
    note [format "earliest flop            %6.3f ns  %s" {*}[lindex $flop_ranked 0]]
    note [format "flop spread              %6.3f ns" [expr {[lindex $flop_ranked end 0] - [lindex $flop_ranked 0 0]}]]
    foreach sink [lsort -index 1 $srams] {
        lassign $sink arrival name
        note [format "SRAM clock pin           %6.3f ns  %s (mean %+.3f)" $arrival $name [expr {$arrival - $mean}]]
    }
} message]} {
    note "FAIL  the report stopped: $message"
    finish 2
}

set failed 0
set verdict [expr {$insertion <= $insertion_max ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
note [format "%s  insertion delay %6.3f ns (latest x %.2f), limit %.2f ns" $verdict $insertion $late_derate $insertion_max]
set verdict [expr {$skew <= $skew_max ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
note [format "%s  skew            %6.3f ns (latest - earliest), limit %.2f ns" $verdict $skew $skew_max]
finish $failed
