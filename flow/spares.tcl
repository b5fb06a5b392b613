# -----------------------------------------------------------------------------
# spares.tcl : spare cell clusters over the standard-cell area
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spares_$level.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================================
# Standard-cell area
# =============================================================================

# Every macro and hardened block keeps out its halo. The core is cut along
# the edges of these keep-outs, and the free pieces are joined into upright
# runs and then into rectangles of equal height.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  foreach x [list $x0 $x1] {
    if {$x > [$core xMin] && $x < [$core xMax]} {
      lappend xs $x
    }
  }
  foreach y [list $y0 $y1] {
    if {$y > [$core yMin] && $y < [$core yMax]} {
      lappend ys $y
    }
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]

proc is_free {x y} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

set runs {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  set start ""
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set free [is_free [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$free && $start eq ""} {
      set start $y0
    } elseif {!$free && $start ne ""} {
      lappend runs [list $x0 $start $x1 $y0]
      set start ""
    }
  }
  if {$start ne ""} {
    lappend runs [list $x0 $start $x1 [lindex $ys end]]
  }
}

set regions {}
foreach run [lsort -integer -index 0 [lsort -integer -index 3 [lsort -integer -index 1 $runs]]] {
  lassign $run x0 y0 x1 y1
  set joined 0
  for {set i 0} {$i < [llength $regions]} {incr i} {
    lassign [lindex $regions $i] rx0 ry0 rx1 ry1
    if {$rx1 == $x0 && $ry0 == $y0 && $ry1 == $y1} {
      lset regions $i [list $rx0 $ry0 $x1 $ry1]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend regions $run
  }
}

# Slivers narrower than a cluster hold no logic worth a spare.
set min_side [expr {round($spare_min_region * $dbu)}]
set regions [lmap region $regions {
  lassign $region x0 y0 x1 y1
  if {$x1 - $x0 < $min_side || $y1 - $y0 < $min_side} {
    continue
  }
  set region
}]
set regions [lsort -integer -index 0 [lsort -integer -index 1 $regions]]

# =============================================================================
# Grid
# =============================================================================

# Each region is cut into equal tiles, as few as keep a tile's half width
# plus half height within the reach, and a cluster stands at each tile's
# centre. A cell is then within the reach of its own tile's cluster.
set tiles {}
set grids [dict create]
set region_index 0
foreach region $regions {
  lassign [lmap value $region {microns $value}] x0 y0 x1 y1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best ""
  for {set rows 1} {$rows <= 100} {incr rows} {
    set tile_height [expr {$height / $rows}]
    if {$tile_height / 2 >= $spare_reach} {
      continue
    }
    set columns [expr {int(ceil($width / (2 * ($spare_reach - $tile_height / 2))))}]
    set count [expr {$rows * $columns}]
    set reach [expr {$width / $columns / 2 + $tile_height / 2}]
    if {$best eq "" || $count < [lindex $best 2] || ($count == [lindex $best 2] && $reach < [lindex $best 3])} {
      set best [list $rows $columns $count $reach]
    }
  }
  lassign $best rows columns count reach
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]
  puts [format "spares: region %d (%.1f %.1f) (%.1f %.1f) um, %d x %d clusters at %.1f x %.1f um, reach %.1f um" \
    $region_index $x0 $y0 $x1 $y1 $columns $rows $pitch_x $pitch_y $reach]
  dict set grids $region_index [list $x0 $y0 $pitch_x $pitch_y $columns $rows]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend tiles [list ${region_index}_${column}_${row} \
        [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
    }
  }
  incr region_index
}

# A tile gets its cluster when it or a tile beside it holds logic after
# global placement. The east end of the top's strip holds none, and a cluster
# there would only raise the spares' share.
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  lassign [lmap value [$inst getLocation] {microns $value}] x y
  dict for {region grid} $grids {
    lassign $grid x0 y0 pitch_x pitch_y columns rows
    set column [expr {int(floor(($x - $x0) / $pitch_x))}]
    set row [expr {int(floor(($y - $y0) / $pitch_y))}]
    if {$column >= 0 && $column < $columns && $row >= 0 && $row < $rows} {
      dict set occupied ${region}_${column}_${row} 1
    }
  }
}
set kept {}
foreach tile $tiles {
  lassign [split [lindex $tile 0] _] region column row
  set near 0
  foreach dc {-1 0 1} {
    foreach dr {-1 0 1} {
      if {[dict exists $occupied ${region}_[expr {$column + $dc}]_[expr {$row + $dr}]]} {
        set near 1
      }
    }
  }
  if {$near} {
    lappend kept $tile
  }
}
puts "spares: [llength $kept] of [llength $tiles] tiles hold logic or lie beside it"
set tiles $kept
if {![llength $tiles]} {
  error "spares: no standard-cell area found"
}

# The ring-domain flip-flop goes to the cluster nearest the ring slave.
set ring_cluster ""
if {[info exists spare_ring_cells]} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $spare_ring_cells [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no cell matches $spare_ring_cells"
  }
  set ring_x [expr {$sum_x / $count}]
  set ring_y [expr {$sum_y / $count}]
  set nearest 1e12
  foreach tile $tiles {
    lassign $tile name x y
    set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set ring_cluster $name
    }
  }
  puts [format "spares: ring slave centre (%.1f %.1f) um, ring flip-flop in cluster %s" $ring_x $ring_y $ring_cluster]
}

# =============================================================================
# Rows
# =============================================================================

set rows_by_y [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  dict lappend rows_by_y $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient] $site_width]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Row segment at height y that holds x0 to x1, or "".
proc row_segment {y x0 x1} {
  foreach segment [dict get $::rows_by_y $y] {
    lassign $segment start end
    if {$start <= $x0 && $x1 <= $end} {
      return $segment
    }
  }
  return ""
}

# =============================================================================
# Clusters
# =============================================================================

# Global placement has buffered scan_en into a tree of buffers and
# inverters by now. Each spare flip-flop joins the nearest net of that tree
# that carries scan_en's own polarity and has a load to spare, so that no
# scan enable hangs on the port's own net.
set scan_en [[$block findBTerm scan_en] getNet]
set enable_nets {}
set pending [list [list $scan_en 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend pending [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  if {$net eq $scan_en || $inverted} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend enable_nets [list $net $x $y $loads]
    }
  }
}
puts "spares: [llength $enable_nets] nets in the scan_en tree"

proc enable_net {x y} {
  set best ""
  set nearest 1e18
  for {set i 0} {$i < [llength $::enable_nets]} {incr i} {
    lassign [lindex $::enable_nets $i] net net_x net_y loads
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$loads < $::spare_max_fanout && $distance < $nearest} {
      set best $i
      set nearest $distance
    }
  }
  if {$best eq ""} {
    return $::scan_en
  }
  lset ::enable_nets $best 3 [expr {[lindex $::enable_nets $best 3] + 1}]
  return [lindex $::enable_nets $best 0]
}
set spare_clock_nets [dict create flop [[$block findBTerm $clock_port] getNet]]
if {[info exists spare_ring_clock]} {
  dict set spare_clock_nets ringflop [[$block findBTerm $spare_ring_clock] getNet]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cells of one cluster are laid in rows about its centre, on sites, and held
# FIRM so that legalisation moves the logic around them. The pins to tie are
# collected as {instance pin level}.
proc build_cluster {name centre_x centre_y kinds} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set cells {}
  set gates {}
  set ties  {}
  foreach {kind master count} $kinds {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$i]
      lappend cells $inst
      if {$kind eq "flop" || $kind eq "ringflop"} {
        set q [odb::dbNet_create $block spare_${name}_${kind}_${i}_q]
        [$inst findITerm Q] connect $q
        [$inst findITerm SCD] connect $q
        [$inst findITerm SCE] connect [enable_net [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]]
        [$inst findITerm CLK] connect [dict get $::spare_clock_nets $kind]
        lappend ties [list $inst RESET_B 1] [list $inst D 0]
      } else {
        lappend gates $inst
        foreach pin [input_pins $inst] {
          lappend ties [list $inst $pin 0]
        }
      }
    }
  }

  # One tie cell for each group of up to eight pins; the resets and the
  # gate pins that share their tie read high.
  set high [lsearch -all -inline -index 2 $ties 1]
  set low  [lsearch -all -inline -index 2 $ties 0]
  set high_count [expr {int(ceil([llength $high] / double($::spare_max_fanout)))}]
  set groups {}
  set pins [concat $high $low]
  for {set start 0; set index 0} {$start < [llength $pins]} {incr start $::spare_max_fanout; incr index} {
    set group [lrange $pins $start [expr {$start + $::spare_max_fanout - 1}]]
    set value [expr {$index < $high_count ? "hi" : "lo"}]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$value] spare_${name}_tie${value}_$index]
    set net [odb::dbNet_create $block spare_${name}_tie${value}_${index}_net]
    [$tie findITerm [expr {$value eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    foreach entry $group {
      lassign $entry inst pin
      [$inst findITerm $pin] connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend cells $tie
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }

  # Rows of about equal width, centred on the tile
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set row_count $::spare_rows
  set row_width [expr {$total / $row_count}]
  set lines {}
  set line {}
  set width 0
  foreach inst $cells {
    lappend line $inst
    incr width [[$inst getMaster] getWidth]
    if {$width >= $row_width && [llength $lines] < $row_count - 1} {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
  }
  if {[llength $line]} {
    lappend lines [list $width $line]
  }

  set first_y [expr {round($centre_y * $dbu) - [llength $lines] * $::row_height / 2}]
  set y_index 0
  for {set i 0} {$i < [llength $::row_ys]} {incr i} {
    if {abs([lindex $::row_ys $i] - $first_y) < abs([lindex $::row_ys $y_index] - $first_y)} {
      set y_index $i
    }
  }
  foreach entry $lines {
    lassign $entry width line
    set y [lindex $::row_ys $y_index]
    set x0 [expr {round($centre_x * $dbu) - $width / 2}]
    set segment [row_segment $y $x0 [expr {$x0 + $width}]]
    if {$segment eq ""} {
      error "spares: cluster $name finds no row at y [expr {$y / double($dbu)}] um"
    }
    lassign $segment start end orient site
    set x [expr {$start + round(double($x0 - $start) / $site) * $site}]
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr y_index
  }
  return [llength $cells]
}

set spare_count 0
foreach tile $tiles {
  lassign $tile name x y
  set kinds $spare_mix
  if {$name eq $ring_cluster} {
    lappend kinds ringflop $spare_flop_master 1
  }
  incr spare_count [build_cluster $name $x $y $kinds]
}

global_connect

# =============================================================================
# Results
# =============================================================================

set cells 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    continue
  }
  incr cells
  if {[string match spare_* [$inst getName]]} {
    dict incr by_master $master
  }
}
dict for {master count} $by_master {
  puts [format "spares: %5d %s" $count $master]
}
puts [format "spares: %d clusters, %d cells, %.2f%% of %d standard cells after global placement" \
  [llength $tiles] $spare_count [expr {100.0 * $spare_count / $cells}] $cells]

source [file dirname [info script]]/checks.tcl

write_db $::env(OUTPUT_DB)
