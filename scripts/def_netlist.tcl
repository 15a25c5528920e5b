# ============================================================================
# def_netlist.tcl : Verilog netlist of a placed layout
# ============================================================================
# OpenROAD script. Environment: LEF_FILES (technology first), DEF_FILE and
# NETLIST. Fill, tap and decap cells carry no logic and are left out.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# A layout written with another technology LEF of the kit names via rules
# that this one lacks. Those errors touch only the wiring, so reading goes
# on, and the cells and nets are then counted against the DEF's headers.
read_def -continue_on_errors $::env(DEF_FILE)

set declared [dict create]
set file [open $::env(DEF_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(COMPONENTS|NETS)\s+(\d+)\s*;} $line -> section count]} {
        dict set declared $section $count
    }
}
close $file

# The supply nets of SPECIALNETS come on top of those of NETS
set block [ord::get_db_block]
set signal_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr signal_nets
    }
}
set found [dict create COMPONENTS [llength [$block getInsts]] NETS $signal_nets]
dict for {section count} $declared {
    if {[dict get $found $section] != $count} {
        puts "Error: $::env(DEF_FILE) declares $count [string tolower $section], [dict get $found $section] were read"
        exit 1
    }
}

# Cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[regexp {_(fill|decap|tapcell)|antenna} $name]} {
            lappend physical $name
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
