# ============================================================================
# obmc_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/obmc_part.limits.toml"
design  = "designs/obmc_part.json"
patience = 3

# The ECO round reads the sign-off extraction of the routed stage
# (-D stage=9_route) before it repairs
[vars]
stage = "10_eco"

[files]
synth = "build/obmc_part/synth.v"
def   = "build/obmc_part_route/$stage.def"
gds   = "build/obmc_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/obmc_part.sdc", "constraints/obmc_part_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/obmc_part.sdc", "constraints/obmc_part_scan.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Chain hops are registered at both ends, so each side has half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.25]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core for over an hour on a die this size;
# they are left out, as the release bar leaves them out over 10,000 cells
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge_toggle", "u_ring.request_toggle"]
reason = "the status handshake's request and acknowledge toggles each pass through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["u_ring.clk_alive"]
reason = "the clk domain's alive flag rises in the first cycle after the clk reset ends and is read through a two-flop synchronizer, so a clk reset alone restarts the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
to = ["u_ring.status_held"]
reason = "the snapshot is loaded with the request toggle and held until the acknowledge returns, and the ring side takes it only after the synchronized request toggle"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "part_id is tied at the top and never switches while either clock runs"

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
