# ============================================================================
# obmc_scan.sdc : top-level scan port budgets
# ============================================================================

# Even chains shift on clk and odd chains on ring_clk: chains 0 and 1 are the
# top's own, 2+2p and 3+2p those of partition p. Each scan port takes 40% of
# its clock's period, which is the 16 ns shift budget at 40 ns.
source /opt/signoff/sdc.tcl

set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# ----------------------------------------------------------------------------
# clk: even chains and the scan enable
# ----------------------------------------------------------------------------
set clk_scan_in  [get_ports {scan_en scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]

set clk_edge [at_mean_arrival clk]
set_input_delay  {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay  {*}$clk_edge -min 0.0                        $clk_scan_in
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0                        $clk_scan_out

# The scan ports carry chain data only while the clocks shift at 40 ns, and
# the partitions' chain ends lie up to 5 mm from these ports. The partitions'
# views time their scan inputs in every mode. At the functional period the
# setup paths of the scan ports get six clk periods, and hold stays at the
# launch edge.
if {$::mode ne "shift"} {
    set_multicycle_path 6 -setup -to $clk_scan_out
    set_multicycle_path 5 -hold  -to $clk_scan_out
    set_multicycle_path 6 -setup -from [get_ports {scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
    set_multicycle_path 5 -hold  -from [get_ports {scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
}

# ----------------------------------------------------------------------------
# ring_clk: odd chains
# ----------------------------------------------------------------------------
set ring_scan_in  [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]

set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_edge -min 0.0                         $ring_scan_in
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_edge -min 0.0                         $ring_scan_out

# ----------------------------------------------------------------------------
# Scan enable in the flow
# ----------------------------------------------------------------------------
# Sign-off's modes hold scan_en constant. The flow's own reading leaves it
# free with clk at 6.45 ns, but scan_en only switches while the clocks shift
# at 40 ns. Its setup paths get six clk periods, close to the shift period,
# and hold stays at the launch edge. It is timed against ring_clk as well,
# with the budget of that domain's chain input.
if {$::mode eq "flow"} {
    set_multicycle_path 6 -setup -from [get_ports scan_en]
    set_multicycle_path 5 -hold  -from [get_ports scan_en]
    set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_edge -min 0.0 -add_delay [get_ports scan_en]
    # scan_en is one static level for a whole shift, so the copies of its
    # paths launched by the other domain's clock are no crossings
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    # Same for the ring_clk copy into the clk domain
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
