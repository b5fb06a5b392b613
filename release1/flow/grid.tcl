# -----------------------------------------------------------------------------
# grid.tcl : power grid
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Metal1 rails under the rows, joined to vertical TopMetal1 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# The top adds east-west TopMetal2 over the whole die.
if {[info exists cross_strap_layer]} {
  add_pdn_stripe -grid core_grid -layer $cross_strap_layer -width $cross_strap_width \
    -pitch $cross_strap_pitch -offset [expr {$cross_strap_pitch / 4}] -extend_to_boundary
  add_pdn_connect -grid core_grid -layers [list $strap_layer $cross_strap_layer]
}

# =============================================================================
# SRAM grids
# =============================================================================

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross every
# macro and join the TopMetal1 straps above it. The offset and pitch put a
# VDD strap over the short VDD! pins at either end of the macro.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_.*} \
  -voltage_domains CORE -grid_over_boundary -halo 0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $strap_layer]

# =============================================================================
# Lane grids
# =============================================================================

# Each lane's supply pins are its TopMetal1 straps, joined from the top's
# TopMetal2 straps by vias alone.
if {[info exists cross_strap_layer]} {
  define_pdn_grid -macro -name lane_grid -cells {xtc_lane} \
    -voltage_domains CORE -grid_over_boundary -halo 0
  add_pdn_connect -grid lane_grid -layers [list $strap_layer $cross_strap_layer]
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
