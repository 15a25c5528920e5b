# ============================================================================
# common.tcl : kit files, corners and stage databases
# ============================================================================

# The platform's views are those that sign-off reads, so the databases and
# DEF files name its via rules.
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_256x64_c2_bm_bist
set build     $::env(BUILD_DIR)
set design    $::env(DESIGN)

set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set sram_lef  $platform/lef/$sram.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. The SRAM has
# no -40 C view, so its -55 C view stands in at the fast corner.
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram}_fast_1p32V_m55C.lib] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib   $platform/lib/${sram}_typ_1p20V_25C.lib]]

proc read_libraries {{corners {slow fast}}} {
    global corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_lefs {} {
    global tech_lef cell_lef sram_lef
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
proc read_constraints {} {
    global design
    read_sdc constraints/$design.sdc
    read_sdc constraints/${design}_scan.sdc
    source $::platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_stage {name {corners {slow fast}}} {
    global build
    read_libraries $corners
    read_db $build/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}

proc report_stage {name} {
    global build
    set report $build/$name.timing.txt
    report_worst_slack -max -digits 3 > $report
    report_tns -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 10 -format end >> $report
    report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
}
