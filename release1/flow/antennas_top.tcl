# -----------------------------------------------------------------------------
# antennas_top.tcl : design-rule margins and diodes at the lanes' edges
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# =============================================================================
# Design rules
# =============================================================================

# Repair before routing reads estimated wires, and extraction then found a
# few long nets just over the slew and load limits. The nets of ports under
# case analysis (test_mode, scan_en), which run to all four lanes, are
# buffered too, because repair leaves them alone by default.
estimate_parasitics -placement
repair_design -slew_margin $design_rule_margin -cap_margin $design_rule_margin -case_ports
detailed_placement

# =============================================================================
# Diodes
# =============================================================================

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
foreach mterm [$diode getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}

# The lane's abstract states no antenna values, so a check of the top sees
# neither the gates behind its inputs nor the drivers of its outputs. A
# diode goes beside each lane input and beside each gate that a lane drives.
set ::diodes 0
proc add_diode {block diode pin net x y} {
  set inst [odb::dbInst_create $block $diode lane_antenna_$::diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
  incr ::diodes
}

# The abstract gives each lane input's gate area on the layer where the
# lane's own wiring reaches the gate (Metal4), and the router then judges
# only the layers from there up. The sign-off check counts that gate from the
# pin's own layer, so the area is entered a second time without a layer, and
# the router's repair and check then count it as sign-off does.
set lane_master [[ord::get_db] findMaster xtc_lane]
set gate_pins 0
foreach mterm [$lane_master getMTerms] {
  if {![$mterm hasDefaultAntennaModel]} {
    continue
  }
  set model [$mterm getDefaultAntennaModel]
  set areas [$model getGateArea]
  if {[llength $areas] && [lsearch -index 1 -exact $areas NULL] < 0} {
    $model addGateAreaEntry [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 0}]]
    incr gate_pins
  }
}
puts "antennas: $gate_pins lane pins with a gate area on their own layer"

# =============================================================================
# Lane edges
# =============================================================================

set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "xtc_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $diode_pin $net [$box xMin] [expr {min([$box yMin], $rows_top) - $row_height}]
      continue
    }

    # Gates on a lane output net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $lane || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode $block $diode $diode_pin $net $x $y
    }
  }
}
puts "antennas: $::diodes diodes at the lanes' edges"

# =============================================================================
# Legal placement
# =============================================================================

global_connect
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
