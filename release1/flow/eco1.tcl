# -----------------------------------------------------------------------------
# eco1.tcl : functional ECO on the released routed top
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set eco_build $::env(ECO_DIR)

# Cones of the changed registers, from the new synthesis
source $::env(ECO_EDITS)

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_antenna {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Only plain logic is swept: flip-flops, clock gates, macros and the clock
# tree stay whatever their loads.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![string match {sg13g2_*df*} [$master getName]] && ![string match {sg13g2_*gcp*} [$master getName]]
    && ![string match {sg13g2_dl*} [$master getName]] && ![is_antenna $inst]}]
}

# =============================================================================
# Start figures
# =============================================================================

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
set fill_before 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fill_before
  }
}
puts "eco1: start database [dict size $start_insts] cells, $fill_before of them fill"

remove_fillers

# Sizing, the legaliser and the router all move cells that are merely
# placed, so every start cell is held in place until the ECO is routed.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

global_route -start_incremental

# =============================================================================
# Old cones
# =============================================================================

# Each changed register input is cut from its old cone, and every gate that
# then drives nothing is removed, back to the registers and ports.
set touched_nets {}
set pending {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin_name new_net
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no register $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    lappend pending [$net getName]
    lappend touched_nets [$net getName]
  }
}

set removed {}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [real_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [output_iterm $net]
  if {$driver ne "" && ![sweepable [$driver getInst]]} {
    continue
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && $input_net ne $net} {
        lappend pending [$input_net getName]
        lappend touched_nets [$input_net getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco1: [llength $removed] cells of the old cones removed"
set report [open $eco_build/removed_cells.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $report [join $entry " "]
}
close $report

# =============================================================================
# New cones
# =============================================================================

# A port's cone starts behind its input buffer, as every other load does.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  set loads [real_loads $net]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

set nets [dict create]
foreach entry $eco_nets {
  lassign $entry name kind ref pin
  switch $kind {
    new {
      dict set nets $name [odb::dbNet_create $block $name]
      lappend touched_nets $name
    }
    pin {
      set inst [$block findInst $ref]
      if {$inst eq "NULL"} {
        error "eco1: no cell $ref for $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        [$inst findITerm $pin] connect $net
      }
      dict set nets $name $net
      lappend touched_nets [$net getName]
    }
    port {
      set net [port_net $ref]
      dict set nets $name $net
      lappend touched_nets [$net getName]
    }
  }
}

set ring_group [$block findGroup ring]
set added {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  if {$ring_group ne "NULL"} {
    $ring_group addInst $inst
  }
  lappend added $inst
}

foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [dict get $nets $net_name]
}
global_connect
puts "eco1: [llength $added] cells of the new cones added"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the mean of the placed cells on its nets, and the
# legaliser moves only new cells.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set located [dict create]
for {set round 0} {$round < 20 && [dict size $located] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $located [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [is_antenna $neighbour]} {
          continue
        }
        if {[lsearch -exact $added $neighbour] < 0 || [dict exists $located [$neighbour getName]]} {
          lassign [inst_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
if {[dict size $located] < [llength $added]} {
  error "eco1: [expr {[llength $added] - [dict size $located]}] new cells without a placed neighbour"
}

detailed_placement

# =============================================================================
# Repair of the new logic
# =============================================================================

# Every start cell is also kept from sizing, so that sizing and buffering
# work on the new cells and nets alone. The cells that the release already
# kept so stay kept.
set released_held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend released_held [$inst getName]
  } elseif {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design -slew_margin $eco_rule_margin -cap_margin $eco_rule_margin

# The leaf nets take their new loads with buffers above. Timing repair then
# keeps to the new cones' own nets, because it would also rebuild a leaf net
# with inverter pairs and put release loads, such as a scan link, behind
# new cells.
set released_held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend released_held_nets [$net getName]
  } elseif {![string match eco1_net* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The new logic is sized on placement estimates before it is routed, so it
# gets a larger setup margin than the release's repair. Hold keeps a small
# margin: the release's own margin of 0.15 ns would pad scan paths that
# sign-off passed at +0.13 ns, far from the change.
set eco1_setup_margin 0.30
set eco1_hold_margin  0.05

# The router's repair would also move cells off sagging rails and along
# late paths, start cells too, so cell moves are left out.
repair_timing -setup -setup_margin $eco1_setup_margin -skip_last_gasp -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco1_hold_margin -max_buffer_percent 5 -skip_cell_moves -skip_placing_again
detailed_placement

foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [lsearch -exact $released_held [$inst getName]] < 0} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [lsearch -exact $released_held_nets [$net getName]] < 0} {
    $net setDoNotTouch 0
  }
}
check_placement -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets [$net getName]
      }
    }
  }
}
puts "eco1: [llength $added] cells added after repair"

# =============================================================================
# Routing of the touched nets
# =============================================================================

set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco1: $rerouted nets routed again"

global_route -end_incremental

detailed_route \
  -output_drc $eco_build/logs/6_1_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route \
    -output_drc $eco_build/logs/6_1_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr rounds
}
check_antennas -report_file $eco_build/logs/6_1_eco_antennas.rpt
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

write_db $::env(OUTPUT_DB)

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_wires $eco_build/6_1_eco.spef
stage_figures eco1
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_nets -quiet eco1_net*]] -digits 3
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_nets -quiet eco1_net*]] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
