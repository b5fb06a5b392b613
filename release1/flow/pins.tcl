# -----------------------------------------------------------------------------
# pins.tcl : pin placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

source [file dirname [info script]]/pins_$level.tcl

write_db $::env(OUTPUT_DB)
