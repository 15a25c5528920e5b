# ============================================================================
# obmc_part.sdc : partition clocks, interfaces and crossings
# ============================================================================

# Mode: func, shift, or the flow's own reading with the scan controls free
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 6.45
}
set ring_period 40.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The flow leaves scan_en and scan_mode free so that shift paths get hold repair
if {$mode eq "func"} {
    # Functional mode holds the scan controls inactive
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds both scan controls active
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with PORT_DRIVERS=0, since a driving cell on the
# clock port would be counted into every arc of the view.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: chain interfaces
# ----------------------------------------------------------------------------
# Every hop between partitions is registered at both ends, so each side takes
# about half the period. The output budget leaves the receiver its input delay.
set chain_inputs [get_ports {
    fill_in_valid fill_in_data[*]
    vec_in_valid  vec_in_data[*]  vec_out_ready
    pix_in_valid  pix_in_data[*]  pix_out_ready
    req_in_valid  req_in_data[*]  req_out_ready
}]
set chain_outputs [get_ports {
    fill_out_valid fill_out_data[*]
    vec_out_valid  vec_out_data[*]  vec_in_ready
    pix_out_valid  pix_out_data[*]  pix_in_ready
    req_out_valid  req_out_data[*]  req_in_ready
}]

set chain_input_max  [expr {$clk_period / 2 - 0.025}]
set chain_output_max [expr {$clk_period / 2 + 0.025}]

set clk_edge [at_mean_arrival clk]
set_input_delay  {*}$clk_edge -max $chain_input_max  $chain_inputs
set_input_delay  {*}$clk_edge -min 0.1               $chain_inputs
set_output_delay {*}$clk_edge -max $chain_output_max $chain_outputs
set_output_delay {*}$clk_edge -min -0.1              $chain_outputs

# ----------------------------------------------------------------------------
# ring_clk: register ring
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max [expr {0.5 * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_edge -min 0.1                         $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_edge -min -0.1                        $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, and scan_mode, which selects the raw resets, is static
# in each mode. Only a bound on their wires is timed. The 6.45 ns bound from
# the top's ports is split at the partition pins, so the partition takes half.
set_max_delay 3.2 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n scan_mode}]
# Removal from these ports has no launching clock to check against
set_false_path -hold -from [get_ports {rst_n ring_rst_n scan_mode}]
# The bound counts from the port itself, so each of these inputs takes a
# delay of zero on the clock of the domain that it resets.
set_input_delay 0.0 -clock clk      [get_ports {rst_n scan_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports {ring_rst_n}]

# ----------------------------------------------------------------------------
# Partition number strap
# ----------------------------------------------------------------------------
# part_id is tied at the top and read in both domains, so it never switches
# while either clock runs. Only a bound on its wires is timed, which also
# takes it out of the clk to ring_clk crossing bound.
set_input_delay 0.0 -clock clk [get_ports {part_id[*]}]
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {part_id[*]}]
# A strap has no launching edge to check hold against
set_false_path -hold -from [get_ports {part_id[*]}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous and every crossing goes through a synchronizer,
# so each crossing is bounded by one clk period instead of being timed.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, for crossings into the clk domain
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks is meaningless; the synchronizers take care of it
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for crossings into the clk domain
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
