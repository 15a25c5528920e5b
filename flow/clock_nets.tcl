# ============================================================================
# clock_nets.tcl : clock trunk nets of a level
# ============================================================================

# Nets from each clock port down to the last buffer level: every clock net
# that drives a buffer, an inverter, a clock gate or a partition's clock
# pin. Registers and SRAMs end the walk.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
        dict set registers [get_property $cell ref_name] 1
    }
    set pending {}
    foreach port {clk ring_clk} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set seen {}
    set trunk {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            # A hardened partition has its own tree below its clock pin, so
            # a net into that pin lies above the last buffer level. An SRAM
            # clock pin ends the tree like a register's.
            if {[$master isBlock] && ![string match RM_* [$master getName]]} {
                set is_trunk 1
                continue
            }
            if {[$master isBlock] || [dict exists $registers [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[llength [$next getITerms]] < 2} continue
                set is_trunk 1
                if {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend pending $next
                }
            }
        }
        if {$is_trunk} {
            lappend trunk [$net getName]
        }
    }
    return $trunk
}
