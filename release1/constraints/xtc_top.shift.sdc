# -----------------------------------------------------------------------------
# xtc_top.shift.sdc : top level, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Shift: scan enable on, and every reset synchroniser bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/xtc_top.common.sdc

# =============================================================================
# Port budgets
# =============================================================================
# Every port takes a quarter of the shift period, from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set core_inputs  [get_ports {fft_* err_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set ring_inputs  [get_ports {ring_in* scan_in[4]}]
set ring_outputs [get_ports {ring_out* scan_out[4]}]

# Core clock ports
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# Ring clock ports
set_input_delay  {*}$ring -max 10.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs
