# -----------------------------------------------------------------------------
# xtc_top_r3.toml : top level sign-off, release 3.0
# -----------------------------------------------------------------------------
include = "signoff/xtc_top.limits.toml"
name    = "xtc_top-r3"
design  = "design.json"

# A 14.6 mm2 die with 11 macros outlasts the checks' default time-outs.
patience = 3

[files]
synth = "build/xtc_top/synth.v"
def   = "build/xtc_top/final.def"
gds   = "build/xtc_top/final.gds"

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
reason = "written only as ack rises and never reset, so held while the synchronised ack can be high, also after a core reset; taken when the synchronised ack rises"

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
# Faults of the counter writes
# =============================================================================
# Caught mutants of the writable counters and the ID read, planted in the
# register file. Each names the bench run that catches it.
[[fault]]
name  = "skipped_write_stuck_0"
patch = "tests/faults/r2/skipped_write_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_write_stuck_1"
patch = "tests/faults/r2/skipped_write_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_write_stuck_0"
patch = "tests/faults/r2/dropped_write_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_write_stuck_1"
patch = "tests/faults/r2/dropped_write_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_write_refused"
patch = "tests/faults/r2/skipped_write_refused.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_write_refused"
patch = "tests/faults/r2/dropped_write_refused.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_floor_inverted"
patch = "tests/faults/r2/skipped_floor_inverted.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_floor_stuck_0"
patch = "tests/faults/r2/skipped_floor_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_floor_inverted"
patch = "tests/faults/r2/dropped_floor_inverted.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_floor_stuck_0"
patch = "tests/faults/r2/dropped_floor_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_write_saturation_stuck_1"
patch = "tests/faults/r2/skipped_write_saturation_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_write_saturation_stuck_0"
patch = "tests/faults/r2/dropped_write_saturation_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_write_saturation_stuck_1"
patch = "tests/faults/r2/dropped_write_saturation_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_increment_saturation_stuck_1"
patch = "tests/faults/r2/skipped_increment_saturation_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_increment_saturation_stuck_0"
patch = "tests/faults/r2/dropped_increment_saturation_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_data_bit_1_stuck_0"
patch = "tests/faults/r2/skipped_data_bit_1_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_data_bit_3_stuck_1"
patch = "tests/faults/r2/skipped_data_bit_3_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "skipped_data_bit_15_stuck_0"
patch = "tests/faults/r2/skipped_data_bit_15_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_data_bit_0_inverted"
patch = "tests/faults/r2/dropped_data_bit_0_inverted.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_data_bit_15_inverted"
patch = "tests/faults/r2/dropped_data_bit_15_inverted.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_write_without_drop"
patch = "tests/faults/r2/dropped_write_without_drop.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "id_bit_0_inverted"
patch = "tests/faults/r2/id_bit_0_inverted.patch"
fails = "bench:run/test=first_cycles,verilator+rand+reset+2"

[[fault]]
name  = "id_bit_1_inverted"
patch = "tests/faults/r2/id_bit_1_inverted.patch"
fails = "bench:run/test=first_cycles,verilator+rand+reset+2"

# SKIPPED saturates only after 65,535 timed-out coefficient accesses, about
# 268 million core cycles of the top's bench, so the register file's own
# bench drives its skips directly.
[[fault]]
name    = "skipped_increment_saturation_stuck_0"
patch   = "tests/faults/r2/skipped_increment_saturation_stuck_0.patch"
command = "make counter-saturation"
says    = "four skips from 0xFFFC: SKIPPED reads 00000000"

# Two mutants of the SKIPPED write survive both benches and have no entry:
# the write's saturation stuck at 0, and the skips of the write's own edge
# left out of its difference. Each differs only where a skip meets a SKIPPED
# write, which cannot happen (interface notes, section 7.3) and which the
# register file's assertion skip_apart_from_write rejects.

# =============================================================================
# Faults of the drop flag
# =============================================================================
[[fault]]
name  = "drop_seen_set_stuck_0"
patch = "tests/faults/eco3/drop_seen_set_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_clear_stuck_0"
patch = "tests/faults/eco3/drop_seen_clear_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_clear_ignores_bit_31"
patch = "tests/faults/eco3/drop_seen_clear_ignores_bit_31.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_clear_bit_30"
patch = "tests/faults/eco3/drop_seen_clear_bit_30.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_clear_on_any_write"
patch = "tests/faults/eco3/drop_seen_clear_on_any_write.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_cleared_by_control_clear"
patch = "tests/faults/eco3/drop_seen_cleared_by_control_clear.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_clear_wins"
patch = "tests/faults/eco3/drop_seen_clear_wins.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_loaded_by_status_write"
patch = "tests/faults/eco3/drop_seen_loaded_by_status_write.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_not_reset"
patch = "tests/faults/eco3/drop_seen_not_reset.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_read_stuck_0"
patch = "tests/faults/eco3/drop_seen_read_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "drop_seen_read_into_skew_pending"
patch = "tests/faults/eco3/drop_seen_read_into_skew_pending.patch"
fails = "bench:run/test=ring_traffic,counters"

[[fault]]
name  = "dropped_clearing_write_not_subtracted"
patch = "tests/faults/eco3/dropped_clearing_write_not_subtracted.patch"
fails = "bench:run/test=ring_traffic,counters"

# A write's poll carries no data, so only the register file's own bench sees
# this one.
[[fault]]
name    = "drop_seen_in_status_write_data"
patch   = "tests/faults/eco3/drop_seen_in_status_write_data.patch"
command = "make counter-saturation"
says    = "STATUS write of 00000000"

# =============================================================================
# Faults of the sign flags, the map flags and the ring answer
# =============================================================================
[[fault]]
name  = "sign_set_lost_at_use"
patch = "tests/faults/r3/sign_set_lost_at_use.patch"
fails = "bench:run/test=signs"

[[fault]]
name  = "sign_set_lost_at_group_use"
patch = "tests/faults/r3/sign_set_lost_at_group_use.patch"
fails = "bench:run/test=signs"

[[fault]]
name  = "sign_use_clear_lost_at_set"
patch = "tests/faults/r3/sign_use_clear_lost_at_set.patch"
fails = "bench:run/test=signs"

[[fault]]
name  = "map_same_map_ignored"
patch = "tests/faults/r3/map_same_map_ignored.patch"
fails = "bench:run/test=map_change"

[[fault]]
name  = "map_reset_never"
patch = "tests/faults/r3/map_reset_never.patch"
fails = "bench:run/test=map_change"

[[fault]]
name  = "map_flag_not_set_by_pass"
patch = "tests/faults/r3/map_flag_not_set_by_pass.patch"
fails = "bench:run/test=map_change"

[[fault]]
name  = "resp_error_reset_restored"
patch = "tests/faults/r3/resp_error_reset_restored.patch"
fails = "bench:run/test=resets,verilator+rand+reset+2"

[[fault]]
name  = "resp_data_reset_restored"
patch = "tests/faults/r3/resp_data_reset_restored.patch"
fails = "bench:run/test=resets,verilator+rand+reset+2"

[[fault]]
name  = "map_start_at_input_beat"
patch = "tests/faults/r3/map_start_at_input_beat.patch"
fails = "bench:run/test=map_change"

[[fault]]
name  = "map_start_unstaged"
patch = "tests/faults/r3/map_start_unstaged.patch"
fails = "bench:run/test=map_change"
