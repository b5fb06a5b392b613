# -----------------------------------------------------------------------------
# xtc_lane.capture.sdc : lane partition, scan capture mode
# -----------------------------------------------------------------------------
# The stuck-at capture cycle of Crewel-XTC integration notes, section 7.2: the
# chains are loaded, scan_en falls, the core clock gives one capture pulse,
# and scan_en rises ahead of the first unload edge, all with test_mode = 1
# and the tester's 40 ns period.

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Capture: the reset synchroniser bypassed as in shift. scan_en is left free,
# so that its tree to every scan enable and clock gate test enable is timed
# from the protocol's lead (integration notes, section 7.2).
set_case_analysis 1 [get_ports test_mode]

source constraints/xtc_lane.common.sdc

# =============================================================================
# Port budgets
# =============================================================================
# Every port takes half of the tester period, as in shift: the top's own
# 10 ns outside its pins, and up to 10 ns of the top's wire to the lane.
# scan_en changes at most 10 ns after a clock edge at the top's pins and so
# reaches the lane pin within 20 ns of the edge; it leads the capture edge
# and the first unload edge by the rest of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs  [get_ports {bc_* lane_id* scan_in* scan_en}]
set outputs [get_ports {rt_* scan_out*}]

set_input_delay  {*}$core -max 20.0 $inputs
set_input_delay  {*}$core -min 0.0  $inputs
set_output_delay {*}$core -max 20.0 $outputs
set_output_delay {*}$core -min 0.0  $outputs
