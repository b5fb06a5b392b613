# -----------------------------------------------------------------------------
# regions_top.tcl : placement region of the top's ring side
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# =============================================================================
# Strip outline
# =============================================================================

set lane_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} {
    set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin])}]
  }
}
set strip_south [$core yMin]
set strip_north [expr {$lane_bottom - round($macro_halo * $dbu)}]
set strip_west  [$core xMin]

# =============================================================================
# Ring side
# =============================================================================

# The ring slave, its handshake and the registers stand at the west end,
# beside the ring pins. Cells may still share the region.
set box [list $strip_west $strip_south [expr {$strip_west + round($ring_region_width * $dbu)}] $strip_north]
set region [odb::dbRegion_create $block ring]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region ring]

set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring_slave|u_ring_bridge|u_regs)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "regions: no cell of the ring side found"
}
puts [format "region ring: %d cells in (%.2f %.2f) (%.2f %.2f) um" $members \
  {*}[lmap value $box {expr {$value / double($dbu)}}]]

write_db $::env(OUTPUT_DB)
