# -----------------------------------------------------------------------------
# floorplan.tcl : outline, rows and routing tracks
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Margins are whole sites across and whole rows up.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

if {$outline_rule eq "utilisation"} {
  # Core from the netlist: (cell area + macro area) / core area.
  set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {($cell_area + $macro_area) / $core_utilisation / $core_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]

  # From RTL freeze on, the outline stays where the frozen netlist put it.
  if {[info exists frozen_core_height]} {
    set core_height $frozen_core_height
  }
  set die_height  [expr {$core_height + 2 * $margin_y}]
} else {
  # Die from the lane outline: lanes in a row along the north, 2:1 overall.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xtc_lane"} {
      set lane_master [$inst getMaster]
    }
  }
  set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
  set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
  set lane_step   [expr {floor(($lane_width + $lane_channel) / $site_width) * $site_width}]
  set die_width   [expr {3 * $lane_step + $lane_width + 2 * $margin_x}]
  set die_width   [expr {ceil($die_width / 2 / $site_width) * 2 * $site_width}]
  set die_height  [expr {$die_width / 2}]
  set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      CoreSite

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "outline: cell area %.0f um2, macro area %.0f um2, utilisation %.2f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# =============================================================================
# Tracks
# =============================================================================

# Tracks follow the cell grid, 0.48 um across and 0.42 um up, on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# =============================================================================
# Version straps
# =============================================================================

# The ID register's version byte comes from one tie cell a bit in the top's
# straps module. Each gets a tie cell of the other value beside it, with its
# output open, so that a metal-only release changes a bit by moving its net
# to the other cell.
set straps {}
foreach inst [$block getInsts] {
  if {[regexp {u_version_straps/strap\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    lappend straps [list $bit [$inst getName] $inst]
  }
}
set straps [lsort -integer -index 0 $straps]
if {$level eq "xtc_top" && [llength $straps] != 8} {
  error "straps: [llength $straps] strap cells found, 8 expected"
}

# The pairs stand in two rows of four near the west end of the strip, inside
# the ring side's region and clear of the spare cluster grid. They are FIRM
# from here on, so that global placement keeps each pair together. Rows that
# hold a placed cell are not cut under the macros later, so the pairs keep
# to rows below the history SRAMs and their halo (about 69 um above the
# core's lower edge).
set strap_x    [expr {[$core xMin] + round(200.0 * $dbu)}]
set strap_y    [expr {[$core yMin] + round(30.0 * $dbu)}]
set pair_pitch [expr {round(7.68 * $dbu)}]

set strap_rows {}
foreach row [$block getRows] {
  lappend strap_rows [list [[$row getBBox] yMin] $row]
}
set strap_rows [lsort -integer -index 0 $strap_rows]
set first_row 0
for {set i 0} {$i < [llength $strap_rows]} {incr i} {
  if {abs([lindex $strap_rows $i 0] - $strap_y) < abs([lindex $strap_rows $first_row 0] - $strap_y)} {
    set first_row $i
  }
}

foreach entry $straps {
  lassign $entry bit name strap
  set master [[$strap getMaster] getName]
  set other  [expr {$master eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set row    [lindex $strap_rows [expr {$first_row + $bit / 4}] 1]
  set site   [[$row getSite] getWidth]
  set x      [expr {$strap_x + ($bit % 4) * $pair_pitch}]
  set x      [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
  set y      [[$row getBBox] yMin]
  set orient [$row getOrient]

  set partner [regsub {u_cell$} $name u_other]
  place_inst -name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -status FIRM
  place_inst -name $partner -cell $other -orientation $orient -status FIRM \
    -location [list [expr {($x + [[$strap getMaster] getWidth]) / double($dbu)}] [expr {$y / double($dbu)}]]

  $strap setDoNotTouch 1
  [$block findInst $partner] setDoNotTouch 1
  foreach iterm [$strap getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
      puts "straps: bit $bit $master on [[$iterm getNet] getName], $other beside it"
    }
  }
}

# =============================================================================
# Tie cells
# =============================================================================

# Tie cells under dont_touch, the straps among them, keep their nets whole.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

write_db $::env(OUTPUT_DB)
