# -----------------------------------------------------------------------------
# xtc_top_eco3.toml : sign-off of ECO 3 on release 2.0's top
# -----------------------------------------------------------------------------
include = "signoff/xtc_top.limits.toml"
name    = "xtc_top-eco3"
design  = "build/eco3/design.json"

# A 14.6 mm2 die with 11 macros outlasts the checks' default time-outs.
patience = 3

# The patched copy's synthesis, and this ECO's final layout
[files]
synth = "build/eco3/xtc_top/synth.v"
def   = "build/eco3/xtc_top/final.def"
gds   = "build/eco3/xtc_top/final.gds"

# =============================================================================
# Frozen release
# =============================================================================
# The ECO starts from release 2.0's routed top and changes only metal and
# via layers: spare cells are rewired, and no cell is added, removed, moved
# or resized. The layers listed stay as they are; Metal1 to Metal5 and Via1
# to Via4, which the change is routed on, are left out of the list.
[frozen]
start  = "build/xtc_top/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 2.0's base layers"

# base_layers holds every cell in its place. The netlist comparison counts
# each version bit that moves to the other tie cell of its strap pair as
# one tie cell removed and one added, so bits 0 to 2 give 3 and 3. The stage
# touches 20 nets.
[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_top.shift.sdc"]

# Scan capture: test_mode = 1, scan_en free, one capture pulse of one domain
# at the tester's 40 ns period (integration notes, section 7.2)
[[mode]]
name = "capture"
sdc  = ["constraints/xtc_top.capture.sdc"]

# =============================================================================
# Ports
# =============================================================================
# Clock, reset and test ports in functional mode: the same driver and load as
# the budgeted interfaces
[[timing.port]]
name      = "*"
modes     = ["func"]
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

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "xtc_lane"
lef  = "build/xtc_lane/xtc_lane.lef"
gds  = "build/xtc_lane/final.gds"
lib  = { slow = "build/xtc_lane/xtc_lane_slow.lib", typical = "build/xtc_lane/xtc_lane_typ.lib", fast = "build/xtc_lane/xtc_lane_fast.lib" }

# =============================================================================
# Crossings
# =============================================================================
# Each lane releases its reset through its own two-stage synchroniser, which
# the lane's own sign-off judges; at the top the reset ends at the lane pins.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_lane0.core_rst_n", "u_lane1.core_rst_n", "u_lane2.core_rst_n", "u_lane3.core_rst_n"]
modes  = ["func"]
reason = "reset of a hardened lane, synchronised inside the lane and checked in the lane's sign-off"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchroniser in each domain and each lane"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronisers, and the resets are held inactive while the chains shift"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the synchronisers; the resets are held inactive through shift and capture, and pulsed only with both clocks held, a tester period or more from any clock edge (integration notes, section 7.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_slave.req"]
reason = "four-phase request into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_slave.req_write", "u_ring_slave.req_address", "u_ring_slave.req_data"]
reason = "held while req is high and the channel is busy, sampled once after the synchronised req rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.ack", "u_ring_bridge.busy", "core_ready"]
reason = "acknowledge, busy level and core_ready into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.resp_error", "u_ring_bridge.resp_data"]
reason = "held by the bridge while ack is high, taken when the synchronised ack rises"

# =============================================================================
# Inserted logic
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement, lane chains rewired through"

# =============================================================================
# Decks
# =============================================================================
# The kit's extra rules run on one core and take over an hour on this die.
# They are left out as a release of this size leaves them out.
[decks]
extra_rules = false

# =============================================================================
# Power
# =============================================================================
# The top is fed at the west and east ends of every TopMetal2 strap, 5 um
# inside the die edge. The grid puts VSS straps at y = 40.12 + 100k um
# (k = 0..26) and VDD straps at y = 90.12 + 100k um (k = 0..25).
[power]
sources.VDD = [
  ["TopMetal2", 5.0, 90.12], ["TopMetal2", 5395.0, 90.12], ["TopMetal2", 5.0, 190.12], ["TopMetal2", 5395.0, 190.12],
  ["TopMetal2", 5.0, 290.12], ["TopMetal2", 5395.0, 290.12], ["TopMetal2", 5.0, 390.12], ["TopMetal2", 5395.0, 390.12],
  ["TopMetal2", 5.0, 490.12], ["TopMetal2", 5395.0, 490.12], ["TopMetal2", 5.0, 590.12], ["TopMetal2", 5395.0, 590.12],
  ["TopMetal2", 5.0, 690.12], ["TopMetal2", 5395.0, 690.12], ["TopMetal2", 5.0, 790.12], ["TopMetal2", 5395.0, 790.12],
  ["TopMetal2", 5.0, 890.12], ["TopMetal2", 5395.0, 890.12], ["TopMetal2", 5.0, 990.12], ["TopMetal2", 5395.0, 990.12],
  ["TopMetal2", 5.0, 1090.12], ["TopMetal2", 5395.0, 1090.12], ["TopMetal2", 5.0, 1190.12], ["TopMetal2", 5395.0, 1190.12],
  ["TopMetal2", 5.0, 1290.12], ["TopMetal2", 5395.0, 1290.12], ["TopMetal2", 5.0, 1390.12], ["TopMetal2", 5395.0, 1390.12],
  ["TopMetal2", 5.0, 1490.12], ["TopMetal2", 5395.0, 1490.12], ["TopMetal2", 5.0, 1590.12], ["TopMetal2", 5395.0, 1590.12],
  ["TopMetal2", 5.0, 1690.12], ["TopMetal2", 5395.0, 1690.12], ["TopMetal2", 5.0, 1790.12], ["TopMetal2", 5395.0, 1790.12],
  ["TopMetal2", 5.0, 1890.12], ["TopMetal2", 5395.0, 1890.12], ["TopMetal2", 5.0, 1990.12], ["TopMetal2", 5395.0, 1990.12],
  ["TopMetal2", 5.0, 2090.12], ["TopMetal2", 5395.0, 2090.12], ["TopMetal2", 5.0, 2190.12], ["TopMetal2", 5395.0, 2190.12],
  ["TopMetal2", 5.0, 2290.12], ["TopMetal2", 5395.0, 2290.12], ["TopMetal2", 5.0, 2390.12], ["TopMetal2", 5395.0, 2390.12],
  ["TopMetal2", 5.0, 2490.12], ["TopMetal2", 5395.0, 2490.12], ["TopMetal2", 5.0, 2590.12], ["TopMetal2", 5395.0, 2590.12],
]
sources.VSS = [
  ["TopMetal2", 5.0, 40.12], ["TopMetal2", 5395.0, 40.12], ["TopMetal2", 5.0, 140.12], ["TopMetal2", 5395.0, 140.12],
  ["TopMetal2", 5.0, 240.12], ["TopMetal2", 5395.0, 240.12], ["TopMetal2", 5.0, 340.12], ["TopMetal2", 5395.0, 340.12],
  ["TopMetal2", 5.0, 440.12], ["TopMetal2", 5395.0, 440.12], ["TopMetal2", 5.0, 540.12], ["TopMetal2", 5395.0, 540.12],
  ["TopMetal2", 5.0, 640.12], ["TopMetal2", 5395.0, 640.12], ["TopMetal2", 5.0, 740.12], ["TopMetal2", 5395.0, 740.12],
  ["TopMetal2", 5.0, 840.12], ["TopMetal2", 5395.0, 840.12], ["TopMetal2", 5.0, 940.12], ["TopMetal2", 5395.0, 940.12],
  ["TopMetal2", 5.0, 1040.12], ["TopMetal2", 5395.0, 1040.12], ["TopMetal2", 5.0, 1140.12], ["TopMetal2", 5395.0, 1140.12],
  ["TopMetal2", 5.0, 1240.12], ["TopMetal2", 5395.0, 1240.12], ["TopMetal2", 5.0, 1340.12], ["TopMetal2", 5395.0, 1340.12],
  ["TopMetal2", 5.0, 1440.12], ["TopMetal2", 5395.0, 1440.12], ["TopMetal2", 5.0, 1540.12], ["TopMetal2", 5395.0, 1540.12],
  ["TopMetal2", 5.0, 1640.12], ["TopMetal2", 5395.0, 1640.12], ["TopMetal2", 5.0, 1740.12], ["TopMetal2", 5395.0, 1740.12],
  ["TopMetal2", 5.0, 1840.12], ["TopMetal2", 5395.0, 1840.12], ["TopMetal2", 5.0, 1940.12], ["TopMetal2", 5395.0, 1940.12],
  ["TopMetal2", 5.0, 2040.12], ["TopMetal2", 5395.0, 2040.12], ["TopMetal2", 5.0, 2140.12], ["TopMetal2", 5395.0, 2140.12],
  ["TopMetal2", 5.0, 2240.12], ["TopMetal2", 5395.0, 2240.12], ["TopMetal2", 5.0, 2340.12], ["TopMetal2", 5395.0, 2340.12],
  ["TopMetal2", 5.0, 2440.12], ["TopMetal2", 5395.0, 2440.12], ["TopMetal2", 5.0, 2540.12], ["TopMetal2", 5395.0, 2540.12],
  ["TopMetal2", 5.0, 2640.12], ["TopMetal2", 5395.0, 2640.12],
]

# =============================================================================
# Faults of the drop flag
# =============================================================================
# Each makes the patched copy, then plants its mutant of the drop flag there.
[[fault]]
name  = "drop_seen_set_stuck_0"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_set_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_clear_stuck_0"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_clear_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_clear_ignores_bit_31"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_clear_ignores_bit_31.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_clear_bit_30"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_clear_bit_30.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_clear_on_any_write"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_clear_on_any_write.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_cleared_by_control_clear"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_cleared_by_control_clear.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_clear_wins"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_clear_wins.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_loaded_by_status_write"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_loaded_by_status_write.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_not_reset"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_not_reset.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_read_stuck_0"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_read_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "drop_seen_read_into_skew_pending"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_read_into_skew_pending.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_clearing_write_not_subtracted"
build = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/dropped_clearing_write_not_subtracted.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

# A write's poll carries no data, so only the register file's own bench sees this one.
[[fault]]
name    = "drop_seen_in_status_write_data"
build   = "make eco3-src && patch -s -p1 -d build/eco3/src < tests/faults/eco3/drop_seen_in_status_write_data.patch"
command = "make counter-saturation-eco3"
says    = "STATUS write of 00000000"
