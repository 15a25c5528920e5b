# ============================================================================
# part_views.tcl : partition abstract and timing view of one corner
# ============================================================================
# One corner a session, since a session with several corners loaded gives
# every view the slow clock-to-output. The constraints are read without
# driving cells (PORT_DRIVERS=0), which would be counted into every arc.

source flow/common.tcl

set corner $::env(VIEW_CORNER)
load_stage 10_eco [list $corner]
set_propagated_clock [all_clocks]
read_spef $build/10_eco.spef

# Each level bounds its own side of the raw resets and scan_mode with a
# set_max_delay, so the view carries no clocked arc on these pins.
set_false_path -from [get_ports {rst_n ring_rst_n scan_mode}]

write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

# The partition routes Metal1 to Metal5, so the abstract blocks each layer
# that it uses over its whole outline.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
