# -----------------------------------------------------------------------------
# xtc_lane.func.sdc : lane partition, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 11.428 [get_ports core_clk]

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Functional mode: scan enable off, and the reset synchroniser in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/xtc_lane.common.sdc

# =============================================================================
# Port budgets
# =============================================================================
# Port delays count from the mean clock arrival at the registers. The top's
# broadcast station and return station keep 6.0 ns of each cycle for their
# clock-to-output, wire and setup, and the lane keeps the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Broadcast from the top
set_input_delay {*}$core -max 6.0 [get_ports {bc_* lane_id*}]
set_input_delay {*}$core -min 0.0 [get_ports {bc_* lane_id*}]

# Return to the top
set_output_delay {*}$core -max 6.0 [get_ports rt_*]
set_output_delay {*}$core -min 0.0 [get_ports rt_*]

# Scan chains carry no functional data, and a nominal budget keeps them timed.
set_input_delay  {*}$core -max 1.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
