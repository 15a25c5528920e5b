# ============================================================================
# part_views.tcl : partition abstract and timing view of one corner
# ============================================================================
# One corner a session, since a session with several corners loaded gives
# every view the slow clock-to-output. The constraints are read without
# driving cells (PORT_DRIVERS=0), which would be counted into every arc.

source flow/common.tcl

set corner $::env(VIEW_CORNER)
load_stage 6_place [list $corner]

# Each level bounds its own side of the raw resets and scan_mode with a
# set_max_delay, so the view carries no clocked arc on these pins.
set_false_path -from [get_ports {rst_n ring_rst_n scan_mode}]

# The placed partition has no clock tree yet. A tree is built in this
# session only, so that the views carry a clock pin load and an insertion
# delay close to those of the finished partition; nothing is saved.
clock_tree_synthesis
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

# The abstract blocks every layer that the partition uses over its whole
# outline, since signal routing is not done yet.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
