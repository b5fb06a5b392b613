# -----------------------------------------------------------------------------
# xtc_top.capture.sdc : top level, scan capture mode
# -----------------------------------------------------------------------------
# The stuck-at capture cycle of Crewel-XTC integration notes, section 7.2: the
# chains are loaded, scan_en falls, one clock domain gives one capture pulse
# while the other clock is held, and scan_en rises ahead of the first unload
# edge, all with test_mode = 1 and the tester's 40 ns period.

# =============================================================================
# Clocks
# =============================================================================
# Both clocks are defined, because either domain may be the one pulsed. They
# keep no clock groups: the crossings between them keep the bound of the
# common constraints (integration notes, section 7.2: the other domain's
# launch is the last shift edge, a tester period or more before the capture
# pulse).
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
# Capture: every reset synchroniser bypassed as in shift. scan_en is left
# free, so that its tree to every scan enable and clock gate test enable, in
# the top and in the lanes, is timed from the protocol's lead (integration
# notes, section 7.2).
set_case_analysis 1 [get_ports test_mode]

source constraints/xtc_top.common.sdc

# =============================================================================
# Port budgets
# =============================================================================
# Every port takes a quarter of the tester period, from the mean clock
# arrival, as in shift. scan_en changes at most 10 ns after a clock edge of
# either domain and so leads the capture edge and the first unload edge by
# 30 ns less the uncertainty.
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

# Scan enable, timed against both domains
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0  [get_ports scan_en]
set_input_delay {*}$ring -max 10.0 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0.0  [get_ports scan_en] -add_delay

# scan_en is no crossing, but each of its two input delays reaches the other
# domain's flip-flops under the crossing bound above. Both clocks shift on
# the tester's edges, so either domain's capture edge comes one tester period
# after scan_en's last change: it is bounded by that period less the setup
# uncertainty, from either clock.
set_max_delay 39.66 -from [get_ports scan_en]
