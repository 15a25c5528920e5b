# =============================================================================
# top_picture.tcl : picture of a top-level DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Without a display the picture shows every layer as the viewer's defaults
# draw it.
save_image -width 1600 $::env(IMAGE)
