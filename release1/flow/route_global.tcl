# -----------------------------------------------------------------------------
# route_global.tcl : global route, antennas and timing on its wires
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Shift mode bypasses the reset synchronisers, and the reset pin's bound
# (Crewel-XTC specification, section 6) then spans the pin, the bypass and
# the whole reset tree. Only the functional constraints are read here, so
# test_mode is left free, and repair sees that path as well.
unset_case_analysis [get_ports test_mode]

# =============================================================================
# Global route
# =============================================================================

# Lower layers give up more of their capacity to pin access and the rails,
# which keeps detailed routing short.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_report_file $build/logs/4_1_congestion.rpt \
  -congestion_iterations 100 \
  -verbose

# =============================================================================
# Antennas
# =============================================================================

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $build/logs/4_1_antennas.rpt

# =============================================================================
# Timing on the global routes
# =============================================================================

estimate_parasitics -global_routing

# The top bounds its own part of every lane input to the lane's budget.
if {[info exists lane_input_budget]} {
  source [file dirname [info script]]/lane_budgets.tcl
  bound_lane_inputs
  report_lane_inputs global
}
stage_figures global

# A miss here is repaired on the global routes, and the touched nets are
# routed again.
if {[worst_slack -max -scene slow] < 0 || [worst_slack -min -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental
  global_connect
  estimate_parasitics -global_routing
  stage_figures global_repaired
  if {[info exists lane_input_budget]} {
    report_lane_inputs global_repaired
  }
}

report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
