# -----------------------------------------------------------------------------
# macros.tcl : macro placement, keep-outs and row cuts
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# =============================================================================
# Macros by cell
# =============================================================================

proc insts_of {block cell} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

source [file dirname [info script]]/macros_$level.tcl

# =============================================================================
# Keep-outs
# =============================================================================

# Every macro gets a hard placement blockage of the halo width, clipped to
# the core, and the rows under it are cut.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-6s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT_DB)
