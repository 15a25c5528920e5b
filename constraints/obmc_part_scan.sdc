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
