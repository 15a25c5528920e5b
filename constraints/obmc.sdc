# ============================================================================
# obmc.sdc : top-level clocks, interfaces and crossings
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
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# In shift mode every data port takes 40% of the 40 ns shift period
proc port_budget {func_budget} {
    if {$::mode eq "shift"} {
        return 16.0
    }
    return $func_budget
}

# ----------------------------------------------------------------------------
# clk: vector stream
# ----------------------------------------------------------------------------
set clk_edge [at_mean_arrival clk]
set_input_delay  {*}$clk_edge -max [port_budget 2.6] [get_ports {vec_valid vec_data[*]}]
set_input_delay  {*}$clk_edge -min 0.0               [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$clk_edge -max [port_budget 2.6] [get_ports {vec_ready}]
set_output_delay {*}$clk_edge -min 0.0               [get_ports {vec_ready}]

# ----------------------------------------------------------------------------
# clk: AXI4 read master
# ----------------------------------------------------------------------------
set axi_inputs [get_ports {
    axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast
}]
set axi_outputs [get_ports {
    axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_rready
}]
set_input_delay  {*}$clk_edge -max [port_budget 3.5] $axi_inputs
set_input_delay  {*}$clk_edge -min 0.0               $axi_inputs
set_output_delay {*}$clk_edge -max [port_budget 3.5] $axi_outputs
set_output_delay {*}$clk_edge -min 0.0               $axi_outputs

# ----------------------------------------------------------------------------
# clk: pixel stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_edge -max [port_budget 2.9] [get_ports {pix_ready}]
set_input_delay  {*}$clk_edge -min 0.0               [get_ports {pix_ready}]
set_output_delay {*}$clk_edge -max [port_budget 2.9] [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$clk_edge -min 0.0               [get_ports {pix_valid pix_data[*]}]

# ----------------------------------------------------------------------------
# ring_clk: register ring
# ----------------------------------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, and scan_mode, which selects the raw resets, is static
# in each mode. Only a bound on their wires is timed.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n scan_mode}]
# The partitions take the raw resets into their own synchronizers, and their
# views carry no clocked arc on these pins. The top's wires to them get half
# of the 6.45 ns bound, and each partition bounds its own side with the rest.
set_max_delay 3.2 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n scan_mode}] \
    -to [get_pins {u_part*/rst_n u_part*/ring_rst_n u_part*/scan_mode}]
# Removal from these ports has no launching clock to check against
set_false_path -hold -from [get_ports {rst_n ring_rst_n scan_mode}]
# The bound counts from the port itself, so each of these inputs takes a
# delay of zero on the clock of the domain that it resets.
set_input_delay 0.0 -clock clk      [get_ports {rst_n scan_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports {ring_rst_n}]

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
