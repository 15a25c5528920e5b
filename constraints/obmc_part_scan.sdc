# ============================================================================
# obmc_part_scan.sdc : partition scan port budgets
# ============================================================================

# Chain 0 shifts on clk and chain 1 on ring_clk. Both ends of a scan hop are
# registers, so each side takes about half of its clock's period, split as
# on the chain ports.
source /opt/signoff/sdc.tcl

set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# ----------------------------------------------------------------------------
# clk: chain 0 and the scan enable
# ----------------------------------------------------------------------------
set clk_edge [at_mean_arrival clk]
set_input_delay  {*}$clk_edge -max [expr {$clk_period / 2 - 0.025}] [get_ports {scan_in[0] scan_en}]
set_input_delay  {*}$clk_edge -min 0.1                              [get_ports {scan_in[0] scan_en}]
set_output_delay {*}$clk_edge -max [expr {$clk_period / 2 + 0.025}] [get_ports {scan_out[0]}]
set_output_delay {*}$clk_edge -min -0.1                             [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# ring_clk: chain 1
# ----------------------------------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max [expr {$ring_period / 2 - 0.025}] [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_edge -min 0.1                               [get_ports {scan_in[1]}]
set_output_delay {*}$ring_edge -max [expr {$ring_period / 2 + 0.025}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min -0.1                              [get_ports {scan_out[1]}]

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
    set_input_delay {*}$ring_edge -max [expr {$ring_period / 2 - 0.025}] -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_edge -min 0.1 -add_delay [get_ports scan_en]
    # scan_en is one static level for a whole shift, so the copies of its
    # paths launched by the other domain's clock are no crossings
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    # Same for the ring_clk copy into the clk domain
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
