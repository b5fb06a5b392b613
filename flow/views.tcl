# -----------------------------------------------------------------------------
# views.tcl : abstract and timing view of a placed level
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set views [file dirname $::env(OUTPUT_DB)]

estimate_parasitics -placement
write_abstract_lef $views/$level.lef
write_timing_model -library_name ${level}_slow $views/$level.lib

write_db $::env(OUTPUT_DB)
