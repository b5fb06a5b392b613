# -----------------------------------------------------------------------------
# xtc_lane.shift.sdc : lane partition, scan shift mode
# -----------------------------------------------------------------------------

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
# Shift: scan enable on, and the reset synchroniser bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/xtc_lane.common.sdc

# =============================================================================
# Port budgets
# =============================================================================
# Every port takes half of the shift period: the top's own 10 ns outside its
# pins, and up to 10 ns of the top's wire to the lane.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs  [get_ports {bc_* lane_id* scan_in*}]
set outputs [get_ports {rt_* scan_out*}]

set_input_delay  {*}$core -max 20.0 $inputs
set_input_delay  {*}$core -min 0.0  $inputs
set_output_delay {*}$core -max 20.0 $outputs
set_output_delay {*}$core -min 0.0  $outputs
