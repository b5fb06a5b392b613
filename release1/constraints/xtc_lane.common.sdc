# -----------------------------------------------------------------------------
# xtc_lane.common.sdc : lane partition, parts shared by both modes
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
# Reset
# =============================================================================
# The lane's part of the 10 ns reset bound at the top is 6 ns, which leaves
# 4 ns for the top's wire to the farthest lane.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports core_rst_n]

# The raw reset has no hold check, because the lane's own synchroniser
# releases it.
set_false_path -hold -from [get_ports core_rst_n]
