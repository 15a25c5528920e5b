# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================
# Chain 0 holds the clk-domain flops and chain 1 the ring_clk-domain flops.

set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {clk 0 ring_clk 1}

# First stage of a synchronizer: a chain must not end there
set sync_first_stage {(^|\.)stage1\$}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has two more pins, so each flop is built anew under its own
# name and place, with its connections copied and the scan enable added.
proc scan_swap {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $old_master]} continue
        set master [$db findMaster [dict get $scan_twins $old_master]]
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        $twin setOrient $orient
        $twin setLocation {*}$location
        if {$status ne "NONE"} {
            $twin setPlacementStatus $status
        }
        dict for {pin net} $pins {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# The clock port of a flop, found by walking back through clock gates and
# buffers from its clock pin.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && $input ne ""} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Flops are ordered in bands of rows, serpentine from the north edge, where
# scan_in and scan_out lie. SCD of each flop takes Q of the one before.
proc scan_stitch {{band_height 30.24}} {
    global scan_chains sync_first_stage
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set top [[$block getDieArea] yMax]

    set members [dict create]
    foreach inst [$block getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || $scd eq ""} continue
        set clock [clock_port_of [$inst findITerm CLK]]
        if {![dict exists $scan_chains $clock]} {
            error "scan flop [$inst getName] has no clock port (found '$clock')"
        }
        lassign [$inst getLocation] x y
        set row [expr {($top - $y) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend members $clock [list $row $key $inst]
    }

    dict for {clock chain} $scan_chains {
        if {![dict exists $members $clock]} {
            error "no scan flops on $clock"
        }
        set order [lmap entry [lsort -command compare_places [dict get $members $clock]] { lindex $entry 2 }]

        # Move a synchronizer's first stage away from the end of the chain
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![regexp $sync_first_stage [[lindex $order $index] getName]]} break
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        if {$index != $last} {
            set tail [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $tail]]
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} {
                $scd disconnect
            }
            $scd connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $q connect $previous
            }
        }
        connect_scan_out "scan_out\[$chain\]" $previous
        puts [format "Scan chain %d (%s): %d flops, last %s" $chain $clock [llength $order] [[lindex $order end] getName]]
    }
}

proc compare_places {a b} {
    lassign $a a_row a_key
    lassign $b b_row b_key
    if {$a_row != $b_row} {
        return [expr {$a_row < $b_row ? -1 : 1}]
    }
    expr {$a_key < $b_key ? -1 : ($a_key > $b_key ? 1 : 0)}
}

# The RTL ties each scan output low. The port is moved to the chain's last
# net, and the tie with the buffers behind it is removed.
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    remove_unloaded $tied
}

proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        set net [lindex $inputs 0]
        if {[llength $inputs] != 1} {
            return
        }
    }
}
