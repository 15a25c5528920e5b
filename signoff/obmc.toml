# ============================================================================
# obmc.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/obmc.limits.toml"
design  = "designs/obmc.json"
patience = 4

# The ECO round reads the sign-off extraction of the routed stage
# (-D stage=6_route) before it repairs
[vars]
stage = "final"

[files]
synth = "build/obmc/synth.v"
def   = "build/obmc/$stage.def"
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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = ["axi_arlen"]
reason = "every read is one 4-beat INCR burst of a 64-byte tile, so ARLEN is always 3"

[[allow]]
what = "unread_input"
names = ["axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "a beat carries twelve 10-bit samples in bits 0 to 119 of the tiled layout, and bits 120 to 127 hold no sample"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every burst has exactly four beats, and the distributor counts the beats of each ID to find the last, so RLAST carries nothing new"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core for over an hour on a die this size;
# they are left out, as the release bar leaves them out over 10,000 cells
# Power comes from the sustained workload at the product's width, over the
# block rows in which the rate is measured
[power]
workload = "case=wide,test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[decks]
extra_rules = false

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
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in every domain they clear, the ring reset also in the clk side of the START and AXI_ERROR crossings"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_ring.u_sync.stage2"]
modes = ["func"]
reason = "the ring domain's synchronized reset also clears the clk side of the START and AXI_ERROR crossings; it is asserted asynchronously there and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.axi_error", "u_ring.error_clear_toggle", "u_ring.frame_active", "u_ring.frames_ack", "u_ring.frames_request", "u_ring.start_ack", "u_ring.start_pending"]
reason = "the ring node's request, acknowledge and status flags each pass through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["u_ring.alive"]
reason = "the clk domain's alive flag rises in the first cycle after the clk reset ends and is read through a two-flop synchronizer, so a clk reset alone restarts the ring's copies"

[[crossing]]
scheme = "qualified"
from = ["u_ring.geometry", "u_ring.ref0_luma", "u_ring.ref0_chroma", "u_ring.ref1_luma", "u_ring.ref1_chroma"]
to = ["u_ring.frame_width", "u_ring.frame_height", "u_ring.frame_stride", "u_ring.ref0_luma_base", "u_ring.ref0_chroma_base", "u_ring.ref1_luma_base", "u_ring.ref1_chroma_base"]
reason = "the frame settings are written in the ring domain while no frame start is pending, and the clk side copies them only on the synchronized start request. A ring reset clears that synchronizer with the settings, and a frame starts only if no ring reset came in the three clk edges after its copy, so a copy that a ring reset could disturb is never used"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frames_hold"]
to = ["u_ring.frames_ring"]
reason = "the frame count is held from the request toggle until the acknowledge returns, and the ring side copies it only on the synchronized request"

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
