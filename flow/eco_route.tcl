# -----------------------------------------------------------------------------
# eco_route.tcl : routes listed nets, every other wire held
# -----------------------------------------------------------------------------

set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "xtc_top"}]
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

source [file dirname [info script]]/$level.tcl

# The router's detailed route and wiring check of this stage
source $::env(ECO_ROUTE_HOOKS)

file mkdir $build/logs

# =============================================================================
# Physical views and the patched design
# =============================================================================

# The patched design is read from DEF, because a routed database was seen
# to crash such a session on reading.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_cells {
  read_lef $platform/lef/$macro.lef
}
foreach view $block_lefs {
  read_lef $view
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]

# =============================================================================
# Nets to route
# =============================================================================

set routed_nets {}
set listed [open $::env(ECO_NETS)]
foreach line [split [read $listed] \n] {
  set name [string trim $line]
  if {$name ne "" && [lsearch -exact $routed_nets $name] < 0} {
    lappend routed_nets $name
  }
}
close $listed
if {![llength $routed_nets]} {
  error "eco_route: $::env(ECO_NETS) lists no net"
}

# A clock net routed again shifts its sinks, and the skew left on the top
# can't be won back in metal, so such a net stops the stage.
set refused {}
foreach name $routed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend refused "$name: no such net"
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    lappend refused "$name: supply or special net"
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend refused "$name: clock net"
  }
}
foreach reason $refused {
  puts "eco_route: FAIL $reason"
}
if {[llength $refused]} {
  error "eco_route: [llength $refused] listed nets refused"
}
puts "eco_route: [llength $routed_nets] nets to route"

# An open or a dead end on an unlisted net means that the list misses a net
# of the change. The wiring check skips special nets, so the listed nets are
# made special for this one check.
foreach name $routed_nets {
  [$block findNet $name] setSpecial
}
set unlisted_faults [eco_wiring_faults]
foreach name $routed_nets {
  [$block findNet $name] clearSpecial
}
if {$unlisted_faults} {
  error "eco_route: $unlisted_faults wiring faults on unlisted nets of the patched design"
}

set cells_before [llength [$block getInsts]]

# =============================================================================
# Held wiring
# =============================================================================

# The router moves sound wires of signal nets to make way, whatever their
# wire type or dont_touch. Each other net's wiring is copied into special
# wires, which it takes as fixed, and the net itself is made special so that
# it is not routed either.
proc hold_net {net} {
  set wire [$net getWire]
  set shapes 0
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $shapes
}

# Sum of the held shapes' coordinates, read before and after routing to
# show that the router left them alone.
proc held_signature {nets} {
  set boxes 0
  set sum 0
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr boxes
        set sum [expr {($sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]) % 1000000007}]
      }
    }
  }
  return "$boxes/$sum"
}

set held_nets {}
set held_shapes 0
set held_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $routed_nets [$net getName]] >= 0} {
    continue
  }
  incr held_shapes [hold_net $net]
  if {[$net getSigType] eq "CLOCK"} {
    incr held_clocks
  }
  lappend held_nets $net
}
set held_before [held_signature $held_nets]
puts "eco_route: held [llength $held_nets] nets ($held_clocks clock) with $held_shapes shapes"

# Listed nets are routed whole. Partial wiring of a changed net can still
# reach a pin that the edit moved to another net.
foreach name $routed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# =============================================================================
# Lane antenna areas
# =============================================================================

# The lane abstract gives each input's gate area on Metal4 only. It is
# entered again without a layer, as the top's own flow does, so that the
# check counts the gate from the pin's layer as sign-off does.
foreach view $block_lefs {
  set lane_master [[ord::get_db] findMaster [file rootname [file tail $view]]]
  if {$lane_master eq "NULL"} {
    continue
  }
  foreach mterm [$lane_master getMTerms] {
    if {![$mterm hasDefaultAntennaModel]} {
      continue
    }
    set model [$mterm getDefaultAntennaModel]
    set areas [$model getGateArea]
    if {[llength $areas] && [lsearch -index 1 -exact $areas NULL] < 0} {
      $model addGateAreaEntry [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 0}]]
    }
  }
}

# =============================================================================
# Global route
# =============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_report_file $build/logs/eco_route_congestion.rpt \
  -guide_file $build/logs/eco_route.guide \
  -verbose

# =============================================================================
# Detailed route
# =============================================================================

# The router's own options come from the hooks: the route runs without
# timing, and antennas are cured by metal alone, because a metal-only change
# can't take a new diode.
set drc_report $build/logs/eco_route_drc.rpt
eco_detailed_route $drc_report

# =============================================================================
# Checks
# =============================================================================

set faults {}

set drc_count 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[regexp -nocase {^\s*violation type} $line]} {
      incr drc_count
    }
  }
  close $report
}
puts "eco_route: router violations $drc_count"
if {$drc_count} {
  lappend faults "$drc_count router violations, see $drc_report"
}

set antenna_count 0
set antenna_report [open $build/logs/eco_route_antennas.rpt w]
foreach name $routed_nets {
  set count [check_antennas -net $name]
  puts $antenna_report "$name $count"
  incr antenna_count $count
}
close $antenna_report
puts "eco_route: antenna violations $antenna_count"
if {$antenna_count} {
  lappend faults "$antenna_count antenna violations"
}

foreach name $routed_nets {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend faults "$name left unrouted"
  }
}

# Every other net is special here, so the wiring check reads the listed
# nets alone.
set wiring_faults [eco_wiring_faults]
puts "eco_route: wiring faults $wiring_faults"
if {$wiring_faults} {
  lappend faults "$wiring_faults opens or dead ends on the listed nets"
}

set held_after [held_signature $held_nets]
puts "eco_route: held shapes before $held_before after $held_after"
if {$held_after ne $held_before} {
  lappend faults "the router changed held wiring"
}

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  lappend faults "cell count changed from $cells_before to $cells_after"
}

foreach fault $faults {
  puts "eco_route: FAIL $fault"
}
if {[llength $faults]} {
  error "eco_route: [llength $faults] checks failed"
}

# =============================================================================
# Routed design
# =============================================================================

# DEF can't carry the router's odd-sized patches as special wires, and only
# the listed nets' wiring is spliced into the patched DEF. The held wiring is
# therefore dropped here, and the held nets are written unrouted.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(OUTPUT_DEF)
