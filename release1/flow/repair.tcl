# -----------------------------------------------------------------------------
# repair.tcl : setup and hold repair behind the clock tree
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Shift mode bypasses the reset synchronisers, and the reset pin's bound
# (Crewel-XTC specification, section 6) then spans the pin, the bypass and
# the whole reset tree. Only the functional constraints are read here, so
# test_mode is left free, and repair sees that path as well.
unset_case_analysis [get_ports test_mode]

# =============================================================================
# Repair at both corners
# =============================================================================

# Every switching port gets a buffer of its own, and setup repair keeps them.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# The top bounds its own part of every lane input to the lane's budget.
if {[info exists lane_input_budget]} {
  source [file dirname [info script]]/lane_budgets.tcl
  bound_lane_inputs
  report_lane_inputs cts_bounds
}

# SRAM inputs ask for more hold than the flip-flops' own checks show, so hold
# is repaired with a margin at both corners.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# =============================================================================
# Legal placement and results
# =============================================================================

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists lane_input_budget]} {
  report_lane_inputs cts
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
stage_figures cts

write_db $::env(OUTPUT_DB)
