# -----------------------------------------------------------------------------
# place_global.tcl : timing-driven global placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

source [file dirname [info script]]/checks.tcl

write_db $::env(OUTPUT_DB)
