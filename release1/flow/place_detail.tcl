# -----------------------------------------------------------------------------
# place_detail.tcl : design repair and legal placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design

# =============================================================================
# Legal placement
# =============================================================================

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Repair buffers need their supplies.
global_connect
source [file dirname [info script]]/checks.tcl

# =============================================================================
# Results
# =============================================================================

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -digits 3
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
