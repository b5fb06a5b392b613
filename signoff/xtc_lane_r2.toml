# -----------------------------------------------------------------------------
# xtc_lane_r2.toml : lane partition sign-off, release 2.0
# -----------------------------------------------------------------------------
include = "signoff/xtc_lane.limits.toml"
name    = "xtc_lane-r2"
design  = "designs/xtc_lane.json"

[files]
synth = "build/xtc_lane/synth.v"
def   = "build/xtc_lane/final.def"
gds   = "build/xtc_lane/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/xtc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_lane.shift.sdc"]

# Scan capture: test_mode = 1, scan_en free, one core_clk pulse at the
# tester's 40 ns period (integration notes, section 7.2)
[[mode]]
name = "capture"
sdc  = ["constraints/xtc_lane.capture.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# The top's broadcast and return stations keep 6.0 ns of the core period
# outside the lane's south pins, valid for all four instances.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "lane_id*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "rt_*"
modes     = ["func"]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scan ports in functional mode carry no data and keep a nominal budget
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Shift: the top's 10 ns outside its pins and up to 10 ns of its own wire
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Capture: as shift, with scan_en among the inputs
[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, which also builds
# the error-sign store
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# =============================================================================
# Crossings and inserted logic
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the lane's own two-stage synchroniser"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchroniser, and the reset is held inactive while the chains shift"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the synchroniser; the reset is held inactive through shift and capture, and pulsed only with the clock held, a tester period or more from any clock edge (integration notes, section 7.2)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
