# -----------------------------------------------------------------------------
# xtc_top.common.sdc : top level, parts shared by both modes
# -----------------------------------------------------------------------------

# =============================================================================
# Drivers, loads and derates
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Ring clock and core clock crossings
# =============================================================================
# The clocks are asynchronous. Every crossing is a two-stage synchroniser or
# data held stable until a synchronised request or acknowledge qualifies it.
set crossing_bound 11.428

# Paths from the ring domain are bounded to one core period, so held data
# settles before the synchronised request takes it.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Paths from the core domain take the same bound, well inside the two ring
# periods that the synchronised acknowledge needs.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks ring_clk]

# No hold check into a synchroniser or held data from the ring domain.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# No hold check into a synchroniser or held data from the core domain.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# =============================================================================
# Resets
# =============================================================================
# Both resets are asserted asynchronously and released through a synchroniser
# in their own domain, and in each lane for core_rst_n.
set reset_ports [get_ports {core_rst_n ring_rst_n}]

# Raw reset pins are bounded so that every synchroniser sees the release
# within one core period of the others.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports

# Raw reset pins have no hold check against either clock.
set_false_path -hold -from $reset_ports
