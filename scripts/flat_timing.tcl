# ============================================================================
# flat_timing.tcl : flat timing and clk tree across the hierarchy
# ============================================================================
# Run by sta. FLAT_TOP_OUT and FLAT_PART_OUT are sign-off output folders,
# FLAT_REPORT the report. Exits with 1 on a miss that signoff/pending does
# not list under flat_*, with 2 when an input or a figure is missing.

set script   [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set top      obmc
set block    obmc_part
set clock    clk
set modes    {func shift}

# Setup is judged at the slow corner and hold at the fast one. The SRAM has
# no -40 C view, so its -55 C view stands in at the fast corner.
set corners [dict create \
    slow [dict create name slow_1p08V_125C check setup side max \
        libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram}_slow_1p08V_125C.lib]] \
    fast [dict create name fast_1p32V_m40C check hold side min \
        libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram}_fast_1p32V_m55C.lib]]]

set ::sta_report_default_digits 4

# Endpoints of each path group searched for the worst path of each kind
set path_count 1000

# ============================================================================
# Session: one mode at one corner
# ============================================================================
if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    set started [clock milliseconds]
    set result [dict create]

    if {[catch {
        set top_out  $::env(FLAT_TOP_OUT)
        set part_out $::env(FLAT_PART_OUT)
        set spef     [dict get $corners $corner name].spef

        # --------------------------------------------------------------------
        # Design
        # --------------------------------------------------------------------
        foreach lib [dict get $corners $corner libs] {
            read_liberty $lib
        }
        read_verilog $part_out/layout/final.v
        read_verilog $top_out/layout/final.v
        link_design $top

        set partitions {}
        foreach cell [get_cells -filter is_hierarchical] {
            if {[get_property $cell ref_name] eq $block} {
                lappend partitions [get_full_name $cell]
            }
        }
        set partitions [lsort $partitions]
        if {![llength $partitions]} {
            error "no instance of $block in $top"
        }
        dict set result partitions $partitions

        # --------------------------------------------------------------------
        # Parasitics
        # --------------------------------------------------------------------
        # The top goes first: a net read at the top level replaces the wires
        # that a block's port has already added to it.
        read_spef $top_out/parasitics/$spef
        foreach instance $partitions {
            read_spef -path $instance $part_out/parasitics/$spef
        }

        # A driver without wires is accepted only where its net has no load,
        # such as an unused input port or an idle clock gate.
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            error "parasitic annotation not reported"
        }
        if {$partial} {
            error "$partial drivers have partial parasitics"
        }
        if {$unannotated > 1000} {
            error "$unannotated drivers have no parasitics"
        }
        set loadless 0
        set names [lrange [split [string trim [regsub {Found \d+ partially.*} $text {}]] \n] 1 end]
        foreach name [lmap line $names { string trim $line }] {
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net in {{} NULL}} {
                    incr loadless
                    continue
                }
            } else {
                # A port's net carries the port's name
                set net [get_nets -quiet $name]
                if {$net in {{} NULL}} {
                    error "no net for the unannotated driver $name"
                }
            }
            with_output_to_variable net_text [list report_net [get_full_name $net]]
            if {![regexp {Number of loads: (\d+)} $net_text -> loads]} {
                error "no load count for net [get_full_name $net]"
            }
            if {$loads} {
                error "driver $name has $loads loads and no parasitics"
            }
            incr loadless
        }
        if {$loadless != $unannotated} {
            error "$unannotated unannotated drivers reported, $loadless read back"
        }
        dict set result loadless $loadless

        # --------------------------------------------------------------------
        # Constraints
        # --------------------------------------------------------------------
        set ::env(SIGNOFF_MODE) $mode
        set ::clock_tree_built 1
        foreach sdc $::env(FLAT_SDC) {
            read_sdc $sdc
        }
        set_propagated_clock [all_clocks]

        # --------------------------------------------------------------------
        # Slack
        # --------------------------------------------------------------------
        set side [dict get $corners $corner side]
        with_output_to_variable text [list report_worst_slack -$side -digits 4]
        if {![regexp "worst slack $side (\[-0-9.\]+)" $text -> worst]} {
            error "no worst $side slack: [string trim $text]"
        }
        with_output_to_variable text [list report_tns -$side -digits 4]
        if {![regexp "tns $side (\[-0-9.\]+)" $text -> tns]} {
            error "no $side TNS: [string trim $text]"
        }
        set ends [sta::find_timing_paths -path_delay $side -group_path_count $path_count \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        if {![llength $ends]} {
            error "no $side paths"
        }

        # Worst path inside one partition and at the top alone, taken from
        # the worst endpoints, and the worst path through any partition port
        set worst_ends {}
        set kinds [dict create]
        foreach end $ends {
            set path [list [get_property $end slack] \
                [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]]
            if {[llength $worst_ends] < 10} {
                lappend worst_ends $path
            }
            lassign [lmap name [lrange $path 1 2] {
                expr {[lindex [split $name /] 0] in $partitions ? [lindex [split $name /] 0] : $top}
            }] to from
            if {$from eq $to} {
                set kind [expr {$to eq $top ? "top" : "partition"}]
                if {![dict exists $kinds $kind]} {
                    dict set kinds $kind $path
                }
            }
        }
        set crossing [sta::find_timing_paths -path_delay $side -through [get_pins -of_objects [get_cells $partitions]] \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $crossing]} {
            set end [lindex $crossing 0]
            dict set kinds boundary [list [get_property $end slack] \
                [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]]
        }
        dict set result slack $worst
        dict set result tns $tns
        dict set result failing [sta::endpoint_violation_count $side]
        dict set result worst_ends $worst_ends
        dict set result kinds $kinds

        # --------------------------------------------------------------------
        # Clock sinks
        # --------------------------------------------------------------------
        # Late arrivals at every register and SRAM clock pin of clk, behind
        # clock gates too, with the constraints' derates and port driver, at
        # each corner.
        set memories {}
        foreach cell [get_lib_cells */*] {
            if {[get_property $cell is_memory]} {
                lappend memories [get_name $cell]
            }
        }
        set groups [dict create]
        foreach group [concat $partitions $top] {
            dict set groups $group [dict create flops 0 srams 0 earliest {} latest {}]
        }
        # A sink whose clock the flat logic holds constant, such as one
        # behind a clock gate whose enable the top ties off, has no
        # arrival. It is counted apart and not measured.
        set untimed {}
        set held {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            with_output_to_variable text [list report_arrival $pin]
            if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
                if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                    lappend held $name
                } else {
                    lappend untimed $name
                }
                continue
            }
            set group [lindex [split $name /] 0]
            if {$group ni $partitions} {
                set group $top
            }
            set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $memories ? "srams" : "flops"}]
            dict with groups $group {
                incr $kind
                if {$earliest eq "" || $late < [lindex $earliest 0]} {
                    set earliest [list $late $name]
                }
                if {$latest eq "" || $late > [lindex $latest 0]} {
                    set latest [list $late $name]
                }
            }
        }
        if {[llength $untimed]} {
            error "[llength $untimed] clock sinks without an arrival, such as [lrange $untimed 0 4]"
        }
        dict for {group figures} $groups {
            if {[dict get $figures flops] == 0 || [dict get $figures srams] == 0} {
                error "$group has [dict get $figures flops] flops and [dict get $figures srams] SRAM clock pins on $clock"
            }
        }
        dict set result clock $groups
        dict set result held [list [llength $held] [lrange $held 0 2]]
    } message]} {
        puts $::errorInfo
        puts "Error: $message"
        exit 2
    }

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
    close $status
    dict set result seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    dict set result peak_gb [expr {$peak / 1048576.0}]
    set out [open $::env(FLAT_RESULT) w]
    puts $out $result
    close $out
    exit 0
}

# ============================================================================
# Run: every mode at both corners, then the verdicts
# ============================================================================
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

if {[catch {
    set report_file $::env(FLAT_REPORT)
    set top_out     $::env(FLAT_TOP_OUT)
    set part_out    $::env(FLAT_PART_OUT)
    set insertion_max [expr {double($::env(CLOCK_INSERTION_MAX))}]
    set skew_max      [expr {double($::env(CLOCK_SKEW_MAX))}]
} message]} {
    puts "Error: $message"
    exit 2
}
if {![info exists ::env(FLAT_SDC)]} {
    set ::env(FLAT_SDC) {constraints/obmc.sdc constraints/obmc_scan.sdc}
}
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "signoff/pending"}]
set work [file rootname $report_file]
file mkdir [file dirname $report_file]
file delete -force $report_file

note "Flat timing of $top with its $block instances"
note "top:        $top_out"
note "partition:  $part_out"
note "constraints: $::env(FLAT_SDC)"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [concat $::env(FLAT_SDC) [list $pending_file]]
foreach out [list $top_out $part_out] {
    lappend inputs $out/layout/final.v
    dict for {corner settings} $corners {
        lappend inputs $out/parasitics/[dict get $settings name].spef
    }
}
set missing 0
foreach file $inputs {
    if {![file readable $file]} {
        note "FAIL  input not readable: $file"
        set missing 1
    }
}
if {$missing} {
    finish 2
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Four sessions of one thread each run side by side. Each pipe is opened
# for writing only so that its session's output can go to a log.
set ::env(FLAT_TOP_OUT)  [file normalize $top_out]
set ::env(FLAT_PART_OUT) [file normalize $part_out]
if {[catch {
    set sessions {}
    foreach mode $modes {
        dict for {corner settings} $corners {
            set ::env(FLAT_SESSION) [list $mode $corner]
            set ::env(FLAT_RESULT)  $work.$mode.$corner.result
            file delete -force $::env(FLAT_RESULT)
            set log $work.$mode.$corner.log
            set channel [open |[list sta -no_init -no_splash -threads 1 -exit $script >& $log] w]
            lappend sessions [list $mode $corner $channel $log $::env(FLAT_RESULT)]
        }
    }
    unset ::env(FLAT_SESSION) ::env(FLAT_RESULT)
} message]} {
    note "FAIL  sessions not started: $message"
    finish 2
}

set results [dict create]
set broken 0
foreach session $sessions {
    lassign $session mode corner channel log result_file
    set status 0
    if {[catch {close $channel} message]} {
        set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
    }
    set reason ""
    if {$status != 0 || ![file readable $result_file]} {
        set reason "ended with status $status"
        if {[file readable $log]} {
            set file [open $log]
            set errors [lsearch -all -inline -regexp [split [read $file] \n] {^Error: }]
            close $file
            if {[llength $errors]} {
                set reason [lindex $errors end]
            }
        }
    } else {
        set file [open $result_file]
        dict set results $mode $corner [read $file]
        close $file
    }
    if {$reason ne ""} {
        note "FAIL  $mode at [dict get $corners $corner name] could not be timed: $reason"
        set broken 1
    }
}
if {$broken} {
    finish 2
}

# A result that lacks a figure stops the report as its own failure
if {[catch {
    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    set figures [dict create]
    foreach mode $modes {
        dict for {corner settings} $corners {
            set found [dict get $results $mode $corner]
            set check [dict get $settings check]
            note ""
            note "[string totitle $check], $mode mode, [dict get $settings name]"
            note [format "  worst slack        %9.3f ns" [dict get $found slack]]
            note [format "  TNS                %9.3f ns" [dict get $found tns]]
            note [format "  failing endpoints  %9d" [dict get $found failing]]
            note "  partitions         [dict get $found partitions]"
            note "  drivers without parasitics, all without loads: [dict get $found loadless]"
            note "  worst endpoints:"
            foreach end [dict get $found worst_ends] {
                lassign $end slack endpoint startpoint
                note [format "    %9.3f  %s  (from %s)" $slack $endpoint $startpoint]
            }
            note "  worst path of each kind:"
            foreach {kind label} {partition "inside a partition" top "top alone" boundary "across a boundary"} {
                if {[dict exists $found kinds $kind]} {
                    lassign [dict get $found kinds $kind] slack endpoint startpoint
                    note [format "    %-19s %9.3f  %s  (from %s)" $label $slack $endpoint $startpoint]
                } else {
                    note [format "    %-19s      none among the %d worst endpoints of each path group" $label $path_count]
                }
            }
            dict set figures flat_${check}_$mode [dict get $found slack]
        }
    }

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------
    set insertion 0.0
    set skew 0.0
    foreach mode $modes {
        dict for {corner settings} $corners {
            set groups [dict get $results $mode $corner clock]
            note ""
            note "Clock $clock, $mode mode, [dict get $settings name], late arrival with the constraints' derates"
            note [format "  %-10s %7s %6s %9s %9s %7s  %s" group flops SRAMs earliest latest spread "latest sink"]
            dict for {group sinks} $groups {
                set first [dict get $sinks earliest]
                set last  [dict get $sinks latest]
                note [format "  %-10s %7d %6d %9.3f %9.3f %7.3f  %s" $group [dict get $sinks flops] [dict get $sinks srams] \
                    [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $last 1]]
            }
            set all   [dict values $groups]
            set first [lindex [lsort -real -index 0 [lmap sinks $all { dict get $sinks earliest }]] 0]
            set last  [lindex [lsort -real -index 0 [lmap sinks $all { dict get $sinks latest }]] end]
            set flops [tcl::mathop::+ {*}[lmap sinks $all { dict get $sinks flops }]]
            set srams [tcl::mathop::+ {*}[lmap sinks $all { dict get $sinks srams }]]
            set spread [expr {[lindex $last 0] - [lindex $first 0]}]
            note [format "  %-10s %7d %6d %9.3f %9.3f %7.3f  %s" all $flops $srams \
                [lindex $first 0] [lindex $last 0] $spread [lindex $last 1]]
            note "  earliest sink: [lindex $first 1]"
            lassign [dict get $results $mode $corner held] count examples
            note "  sinks whose clock the logic holds constant, not measured: $count"
            foreach name $examples {
                note "    $name"
            }
            set insertion [expr {max($insertion, [lindex $last 0])}]
            set skew      [expr {max($skew, $spread)}]
        }
    }
    dict set figures flat_clock_insertion $insertion
    dict set figures flat_clock_skew $skew

    # ------------------------------------------------------------------------
    # Run time and memory
    # ------------------------------------------------------------------------
    note ""
    note "Sessions"
    foreach mode $modes {
        dict for {corner settings} $corners {
            set found [dict get $results $mode $corner]
            note [format "  %-6s %-16s %7.1f s %6.2f GB" $mode [dict get $settings name] \
                [dict get $found seconds] [dict get $found peak_gb]]
        }
    }
} message]} {
    note "FAIL  the report stopped: $message"
    finish 2
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set listed [dict create]
set file [open $pending_file]
foreach line [split [read $file] \n] {
    if {[regexp {^(flat_\S*)\s*(.*)$} $line -> key text]} {
        dict set listed $key $text
    }
}
close $file

set limits [dict create flat_clock_insertion [list <= $insertion_max] flat_clock_skew [list <= $skew_max]]
foreach key [dict keys $figures] {
    if {![dict exists $limits $key]} {
        dict set limits $key {>= 0.0}
    }
}

note ""
note "Verdicts"
set failed 0
dict for {key figure} $figures {
    lassign [dict get $limits $key] relation limit
    set met [expr "$figure $relation $limit"]
    if {!$met && [dict exists $listed $key]} {
        set status OPEN
    } elseif {!$met || [dict exists $listed $key]} {
        set status FAIL
        set failed 1
    } else {
        set status PASS
    }
    note [format "%-4s  %-22s %9.3f ns, limit %s %.2f ns" $status $key $figure $relation $limit]
    if {$met && [dict exists $listed $key]} {
        note "      listed as open but met: its pending row must go"
    } elseif {$status eq "OPEN"} {
        note "      listed: [dict get $listed $key]"
    }
}
# A pending row that names no check of this script can never close
foreach key [dict keys $listed] {
    if {![dict exists $figures $key]} {
        note "FAIL  $key is listed as open but no check has that name"
        set failed 1
    }
}
finish $failed
