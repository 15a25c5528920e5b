# ============================================================================
# synth_obmc_part.tcl : gatesyn synthesis of the partition
# ============================================================================
# Usage: gatesyn tools/synth_obmc_part.tcl LANES OUT_DIR RTL_FILES..
# Runs from the repository root.

lassign $argv lanes out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# Thread count from the make include (THREADS), at most 8
if {[info exists ::env(THREADS)]} {
    set_thread_count [expr {min($::env(THREADS), 8)}]
} else {
    set_thread_count 4
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The platform's views, which the layout and sign-off read too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/$sram.lef

# Scan flops come in by swap after the floorplan, and clock gates only by
# instantiation. Latches, three-state cells and the retention cell stay out.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that the RTL check and the
# equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# RTL and constraints
# ----------------------------------------------------------------------------
read_rtl -top obmc_part -parameter LANES=$lanes {*}$rtl_files

# Unit boundaries stay for the area breakdown (KEEP_HIERARCHY=1). Logic is
# still optimized across them and then sorted back into its unit.
if {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY)} {
    set_keep_hierarchy -all -across
}

link_design obmc_part

read_sdc -read_dir /opt/signoff constraints/obmc_part.sdc
read_sdc -read_dir /opt/signoff constraints/obmc_part_scan.sdc

# Port budgets count from the registers' mean clock arrival, so an input
# gains nothing from the depth of the clock tree. Without a latency the
# estimate would credit inputs with that depth.
set_clock_latency 0.0 [all_clocks]

# Clock gates whose enable is tied high would otherwise be removed
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high

report_results                > $out_dir/obmc_part.results.txt
report_cell_usage             > $out_dir/obmc_part.cells.txt
report_checks -path_count 20  > $out_dir/obmc_part.paths.txt
write_netlist $out_dir/obmc_part.v
