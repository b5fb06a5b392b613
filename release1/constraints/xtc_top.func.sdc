# -----------------------------------------------------------------------------
# xtc_top.func.sdc : top level, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 11.428 [get_ports core_clk]
create_clock -name ring_clk -period 40.0   [get_ports ring_clk]

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Functional mode: scan enable off, and the reset synchronisers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/xtc_top.common.sdc

# =============================================================================
# Port budgets
# =============================================================================
# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# FFT input, south edge
set_input_delay {*}$core -max 4.6 [get_ports fft_*]
set_input_delay {*}$core -min 0.0 [get_ports fft_*]

# Error-sign return, south edge
set_input_delay {*}$core -max 5.7 [get_ports err_*]
set_input_delay {*}$core -min 0.0 [get_ports err_*]

# Corrected output, south edge
set_output_delay {*}$core -max 5.1 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# Register ring, west edge
set_input_delay  {*}$ring -max 20.0 [get_ports ring_in*]
set_input_delay  {*}$ring -min 0.0  [get_ports ring_in*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out*]
set_output_delay {*}$ring -min 0.0  [get_ports ring_out*]

# Scan chains: bit 4 is the ring domain's chain, the others are core chains.
# The ports carry no functional data, and a nominal budget keeps them timed.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]

set_input_delay  {*}$core -max 1.0 $scan_core_in
set_input_delay  {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 1.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay  {*}$ring -max 1.0 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 1.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]
