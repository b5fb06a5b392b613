# -----------------------------------------------------------------------------
# xtc_top_eco1.toml : sign-off of ECO 1 on the released top
# -----------------------------------------------------------------------------
include = "signoff/xtc_top.limits.toml"
name    = "xtc_top-eco1"
design  = "build/r1/eco1/design.json"

# A 14.6 mm2 die with 11 macros outlasts the checks' default time-outs.
patience = 3

# The patched copy's synthesis and the ECO's final layout
[files]
synth = "build/r1/eco1/xtc_top/synth.v"
def   = "build/r1/eco1/xtc_top/final.def"
gds   = "build/r1/eco1/xtc_top/final.gds"

# =============================================================================
# Frozen release
# =============================================================================
# The ECO starts from release 1.0's routed top. Every start cell stays where
# it was, except the gates of the old fan-in cones of the 35 changed register
# inputs, which the ECO sweeps once those inputs take their new cones.
[frozen]
start  = "build/r1/xtc_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "gates of the replaced next-state cones of SKIPPED, ERR_DROPPED, the access error flag and read data bits 0 and 1"
except = [
  # Synthesis gates of the old cones: the counters' increment and
  # saturation, the write error decode and the ID bits of the read mux
  "_12364_", "_13207_", "_13212_", "_13213_", "_13215_", "_13218_",
  "_13224_", "_13226_", "_13232_", "_13234_", "_13236_", "_13237_",
  "_13238_", "_13242_", "_13247_", "_13248_", "_13249_", "_13250_",
  "_13251_", "_13270_", "_13271_", "_13274_", "_13277_", "_13278_",
  "_13281_", "_13284_", "_13285_", "_13286_", "_13287_", "_13289_",
  "_13290_", "_13291_", "_13292_", "_13559_", "_13560_", "_13561_",
  "_13562_", "_13563_", "_13564_", "_13565_", "_13566_", "_13567_",
  "_13568_", "_13569_", "_13570_", "_13571_", "_13572_", "_13573_",
  "_13574_", "_13575_", "_13798_", "_13799_", "_13800_", "_13801_",
  "_13802_", "_13803_", "_13804_", "_13805_", "_13806_", "_13807_",
  "_13808_", "_13809_", "_13810_", "_13811_", "_13812_", "_13813_",
  "_13814_", "_13815_", "_13816_", "_13817_", "_13818_", "_13819_",
  "_13820_", "_13821_", "_13822_", "_13823_", "_13824_", "_13825_",
  "_13826_", "_13827_", "_13828_", "_13829_", "_13830_", "_13831_",
  "_13832_", "_13833_", "_13834_", "_13835_", "_13836_", "_13837_",
  "_13838_", "_13839_", "_13840_", "_13841_", "_13842_", "_13843_",
  "_13844_", "_13845_", "_13846_", "_13847_", "_13848_", "_13849_",
  "_13850_", "_13851_", "_13852_", "_13853_", "_13868_", "_13869_",
  "_13870_", "_13871_", "_13872_", "_13873_", "_13874_", "_13875_",
  "_13876_", "_13877_", "_13878_", "_13879_", "_13880_", "_13881_",
  "_13882_", "_13883_", "_13884_", "_13885_", "_13886_", "_13887_",
  "_13888_", "_13889_", "_13890_", "_13891_", "_13892_", "_13893_",
  "_13894_", "_13895_", "_13896_", "_13897_", "_13898_", "_13899_",
  "_23237_", "_23238_", "_23239_", "_23240_", "_23241_", "_23242_",
  # Buffers that the release's timing repair put on the same cones
  "rebuffer6578", "rebuffer6579", "rebuffer8928", "rebuffer9337", "rebuffer9338", "rebuffer9340",
  "rebuffer9341",
]

# Bounds of the change, from the patch. The patched synthesis gives the 35
# changed register inputs cones of 451 cells over 575 nets, 124 of them
# leaves that stay. Repair may add one buffer to each leaf net and a quarter
# of the cone again for setup and hold (451 + 124 + 113 = 688). The
# release's synthesis gave the same inputs cones of 282 cells, and only
# those that feed nothing else can go, with the few buffers that the
# release's repair put into them. A rerouted net is a cone net, two nets of
# each repair cell or three nets of each removed cell
# (575 + 2 x 237 + 3 x 300 = 1,949).
[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 2000

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["release1/constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["release1/constraints/xtc_top.shift.sdc"]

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
lef  = "build/r1/xtc_lane/xtc_lane.lef"
gds  = "build/r1/xtc_lane/final.gds"
lib  = { slow = "build/r1/xtc_lane/xtc_lane_slow.lib", typical = "build/r1/xtc_lane/xtc_lane_typ.lib", fast = "build/r1/xtc_lane/xtc_lane_fast.lib" }
report = "build/r1/signoff/xtc_lane/report.json"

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
# Faults of the counter writes
# =============================================================================
# The changed counter logic exists only in the patched copy, so each fault
# makes that copy first and then plants its mutant there.
[[fault]]
name  = "skipped_write_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_write_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_write_stuck_1"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_write_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_write_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_write_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_write_stuck_1"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_write_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_write_refused"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_write_refused.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_write_refused"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_write_refused.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_floor_inverted"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_floor_inverted.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_floor_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_floor_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_floor_inverted"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_floor_inverted.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_floor_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_floor_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_write_saturation_stuck_1"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_write_saturation_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_write_saturation_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_write_saturation_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_write_saturation_stuck_1"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_write_saturation_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_increment_saturation_stuck_1"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_increment_saturation_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_increment_saturation_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_increment_saturation_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_data_bit_1_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_data_bit_1_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_data_bit_3_stuck_1"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_data_bit_3_stuck_1.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "skipped_data_bit_15_stuck_0"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_data_bit_15_stuck_0.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_data_bit_0_inverted"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_data_bit_0_inverted.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_data_bit_15_inverted"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_data_bit_15_inverted.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "dropped_write_without_drop"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/dropped_write_without_drop.patch"
fails = "bench:run/test=ring_traffic,counters,cases="

[[fault]]
name  = "id_bit_0_inverted"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/id_bit_0_inverted.patch"
fails = "bench:run/test=first_cycles,verilator+rand+reset+2,cases="

[[fault]]
name  = "id_bit_1_inverted"
build = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/id_bit_1_inverted.patch"
fails = "bench:run/test=first_cycles,verilator+rand+reset+2,cases="

# SKIPPED saturates only after 65,535 timed-out coefficient accesses, about
# 268 million core cycles of the top's bench, so the register file's own
# bench drives its skips directly.
[[fault]]
name    = "skipped_increment_saturation_stuck_0"
build   = "make -C release1 eco1-src && patch -s -p1 -d build/r1/eco1/src < release1/tests/faults/eco1/skipped_increment_saturation_stuck_0.patch"
command = "make -C release1 counter-saturation-eco1"
says    = "four skips from 0xFFFC: SKIPPED reads 00000000"

# Two mutants of the SKIPPED write survive both benches and have no entry:
# the write's saturation stuck at 0, and the skips of the write's own edge
# left out of its difference. Each differs only where a skip meets a SKIPPED
# write, which cannot happen (interface notes, section 7.3) and which the
# register file's assertion skip_apart_from_write rejects.
