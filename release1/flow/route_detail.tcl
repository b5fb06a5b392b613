# -----------------------------------------------------------------------------
# route_detail.tcl : detailed route
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -output_drc $build/logs/4_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $build/logs/4_route_antennas.rpt

# The extraction below drops the router's patches, so the database is
# written first.
write_db $::env(OUTPUT_DB)

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_wires $build/4_route.spef
stage_figures route
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
