# -----------------------------------------------------------------------------
# report.tcl : figures that every stage after the tree prints
# -----------------------------------------------------------------------------

# Slack by scene, area, and the clock arrivals at flip-flops and SRAM pins.
proc stage_figures {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  foreach scene {slow fast} {
    puts [format "figure %s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "figure %s cells %d area %.0f um2 utilisation %.2f%%" $stage $cells $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  foreach {scene property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [clock_arrivals $property] flops flop_low flop_mean flop_high srams sram_low sram_high
    puts [format "figure %s %s clock flops %d %.3f..%.3f mean %.3f skew %.3f srams %d %.3f..%.3f lead %.3f..%.3f" \
      $stage $scene $flops $flop_low $flop_high $flop_mean [expr {$flop_high - $flop_low}] \
      $srams $sram_low $sram_high [expr {$flop_mean - $sram_high}] [expr {$flop_mean - $sram_low}]]
  }
}

# Clock arrivals at flip-flops and SRAM clock pins. Clock gates are left
# out, because their output is a clock, and so are hardened blocks. The late
# arrival is the slow scene's and the early one the fast scene's, derates
# included.
proc clock_arrivals {{property arrival_max_rise}} {
  set block [ord::get_db_block]
  set flops {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[$block findInst [get_full_name $cell]] getMaster]
    if {[string match sg13g2_*gcp* [$master getName]] || [$master isBlock]} {
      continue
    }
    lappend flops [get_property $pin $property]
  }
  set srams {}
  foreach pin [sram_clock_pins] {
    lappend srams [get_property $pin $property]
  }
  set sum 0.0
  foreach arrival $flops {
    set sum [expr {$sum + $arrival}]
  }
  if {![llength $srams]} {
    set srams {0.0}
  }
  return [list [llength $flops] [tcl::mathfunc::min {*}$flops] [expr {$sum / [llength $flops]}] \
    [tcl::mathfunc::max {*}$flops] [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}

proc sram_clock_pins {} {
  set pins {}
  foreach macro $::sram_cells {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
      lappend pins [get_pins -of_objects $cell -filter "name == A_CLK"]
    }
  }
  return $pins
}

# Extraction of the routed wires into SPEF, read back for timing. The
# platform's RC script writes its estimation values over the cut layers'
# resistance in the database (0.002 where the technology LEF gives 20 ohms),
# and the extraction reads that field, so the technology LEF's values are set
# back first. The wires then extract with the rules and via resistances of
# the sign-off extraction.
proc extract_wires {spef} {
  set handle [open $::platform/lef/sg13g2_tech.lef]
  set text [read $handle]
  close $handle
  set layer ""
  set cut 0
  set restored {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      lappend restored $layer $ohms
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  if {[llength $restored] < 12} {
    error "extraction: only [expr {[llength $restored] / 2}] cut resistances read from the technology LEF"
  }
  puts "extraction: cut resistances $restored"
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
