# ============================================================================
# eco_hooks.tcl : router repair calls of the routed ECO stage
# ============================================================================

# Setup repair on the routed layout. laypnr's repair_timing may move existing
# cells along late paths and place a crowded die again; both are turned off,
# so that only new and resized cells need sites and new wires.
proc eco_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}

proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_placing_again
}
