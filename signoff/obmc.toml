# ============================================================================
# obmc.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/obmc.limits.toml"
design  = "designs/obmc.json"
patience = 4

[files]
synth = "build/obmc/synth.v"
def   = "build/obmc/final.def"
gds   = "build/obmc/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/obmc.sdc", "constraints/obmc_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/obmc.sdc", "constraints/obmc_scan.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# In func mode the scan ports carry no data, and the chains only shift at
# 40 ns; they get 40% of the functional period like the other clk ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.58]
output_ns = [0.0, 2.58]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition is hardened separately and signed off at its own level
[[macro]]
name = "obmc_part"
lef  = "build/obmc_part/obmc_part.lef"
gds  = "build/obmc_part/final.gds"
lib  = { slow = "build/obmc_part/obmc_part_slow.lib", typical = "build/obmc_part/obmc_part_typ.lib", fast = "build/obmc_part/obmc_part_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the resets are held static during shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
