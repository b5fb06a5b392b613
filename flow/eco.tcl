# -----------------------------------------------------------------------------
# eco.tcl : clock balance and hold repair on the routed, extracted database
# -----------------------------------------------------------------------------
# Reads the detailed route, extracts it with the kit's rules (the same rules
# and via resistances as the sign-off extraction), and then
#  - at the top only: brings the four lane clock pins together again;
#  - at both levels: repairs hold at both corners on the extracted wires;
# and routes the touched nets again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Shift mode bypasses the reset synchronisers, and the reset pin's bound
# (Crewel-XTC specification, section 6) then spans the pin, the bypass and
# the whole reset tree. Only the functional constraints are read here, so
# test_mode is left free, and repair sees that path as well.
unset_case_analysis [get_ports test_mode]
read_spef $build/4_route.spef
set_scene slow

set block [ord::get_db_block]

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_figures {when} {
  lassign [clock_arrivals] flops low flop_mean high srams sram_low sram_high
  puts [format "figure eco %s clock flops %d %.3f..%.3f mean %.3f srams %.3f..%.3f" $when \
    $flops $low $high $flop_mean $sram_low $sram_high]
}

clock_figures before

# =============================================================================
# Cells before the changes
# =============================================================================

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# =============================================================================
# Lane clock pins (top)
# =============================================================================

# The lane pins drift apart once their branches are routed. Each lane's
# buffer is sized, and where sizing is not enough a pad goes ahead of it,
# so that its pin comes nearest the latest lane pin, read on the extracted
# wires. The few microns of new wire are read without parasitics.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} {
    lappend lane_pins [$inst getName]/$clock_port
  }
}
set lane_pins [lsort $lane_pins]

# A pad is taken out again by odb, because the resizer keeps buffers on
# clock nets.
proc unpad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

if {[llength $lane_pins]} {

  # Sign-off times the slow corner with every capacitance of this extraction
  # scaled up (the kit's maximum), which slows the long branch to the western
  # lanes more than the one to the eastern lanes. The slow scene therefore
  # reads a copy of the extraction with that scale.
  set nominal [open $build/4_route.spef]
  set scaled [open $build/4_route_slow.spef w]
  set unit_found 0
  while {!$unit_found && [gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $clock_cap_scale PF"
      set unit_found 1
    }
    puts $scaled $line
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  if {!$unit_found} {
    error "eco: no *C_UNIT 1 PF line in $build/4_route.spef"
  }
  read_spef -corner slow $build/4_route_slow.spef

  foreach pin $lane_pins {
    puts [format "eco: %s at %.3f ns before" $pin [arrival $pin]]
  }

  # The lane's own tree, from its timing view
  set lane_latency 0.0
  foreach view $block_libs {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set start [string first max_clock_tree_path $text]
    if {$start >= 0 && [regexp -start $start {values\("([0-9.]+)} $text match value]} {
      set lane_latency [expr {max($lane_latency, $value)}]
    }
  }

  # Routing can slow the common branch to the lanes, so that the latest lane
  # pin, which the others are padded to, ends later than the flip-flops' mean
  # less the lane's own tree. The branch's delay chain is then shortened by
  # whole buffers, the last one ahead of the lanes' driver first.
  lassign [clock_arrivals] flops low flop_mean
  set lane_goal [expr {$flop_mean - $lane_latency}]
  set shortened 0
  while {[tcl::mathfunc::max {*}[lmap pin $lane_pins {arrival $pin}]] - $lane_goal > $clock_chain_step / 2.0
         && $shortened < 3} {
    set lanes_driver [lindex [lsort [get_full_name [get_cells -quiet clock_lanes*]]] 0]
    if {$lanes_driver eq ""} {
      break
    }
    set feed [get_nets -of_objects [get_pins $lanes_driver/A]]
    set chain_end ""
    foreach pin [get_pins -quiet -of_objects $feed] {
      if {[get_property $pin direction] eq "output"} {
        set chain_end [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {![string match clock_delay* $chain_end]} {
      break
    }
    unset_dont_touch [get_cells [list $chain_end $lanes_driver]]
    unpad [$block findInst $chain_end]
    set_dont_touch [get_cells $lanes_driver]
    incr shortened
  }
  puts [format "eco: lane goal %.3f ns (flip-flop mean %.3f, lane tree %.3f), branch shortened by %d buffers" \
    $lane_goal $flop_mean $lane_latency $shortened]

  set lane_target [tcl::mathfunc::max {*}[lmap pin $lane_pins {arrival $pin}]]

  foreach pin $lane_pins {
    set driver [$block findInst [get_full_name [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]]]
    unset_dont_touch [get_cells [$driver getName]]
    set pads 0
    while {$lane_target - [arrival $pin] > $clock_lane_window && $pads < 3} {
      set start_size [[$driver getMaster] getName]
      set best [list [expr {abs($lane_target - [arrival $pin])}] $start_size ""]
      foreach size $clock_buffers {
        $driver swapMaster [[ord::get_db] findMaster $size]
        set error [expr {abs($lane_target - [arrival $pin])}]
        if {$error < [lindex $best 0]} {
          set best [list $error $size ""]
        }
      }

      lassign [$driver getLocation] x y
      set x [expr {$x / double([$block getDbUnitsPerMicron])}]
      set y [expr {$y / double([$block getDbUnitsPerMicron]) - 5.0}]
      set pad [$block findInst [get_name [insert_buffer -load_pins [list [$driver getName]/A] \
        -buffer_cell [lindex $clock_pad_cells 0] -location [list $x $y] -buffer_name clock_pad -net_name clock_pad]]]
      foreach pad_size $clock_pad_cells {
        $pad swapMaster [[ord::get_db] findMaster $pad_size]
        foreach size $clock_buffers {
          $driver swapMaster [[ord::get_db] findMaster $size]
          set error [expr {abs($lane_target - [arrival $pin])}]
          if {$error < [lindex $best 0]} {
            set best [list $error $size $pad_size]
          }
        }
      }

      lassign $best error size pad_size
      $driver swapMaster [[ord::get_db] findMaster $size]
      if {$pad_size eq ""} {
        unpad $pad
        break
      }
      $pad swapMaster [[ord::get_db] findMaster $pad_size]
      set driver $pad
      incr pads
    }
    puts [format "eco: %s at %.3f ns with %d pads" $pin [arrival $pin] $pads]
  }
  set_dont_touch [get_cells -quiet {clock_u_lane* clock_pad*}]
}

# =============================================================================
# Latest flip-flops (top)
# =============================================================================

# The latest top leaves are left as routed. Upsizing a leaf buffer here moves
# its input pin, so the long net of the clock gate above it is routed again
# after hold repair, and that new route cost more than the sizing gained:
# the top's latest flip-flop went from 3.749 to 3.861 ns (release 2.0 record
# run, run 018) and from 3.798 to 3.916 ns (its lane-tree trial), while the
# same build without the step ends at 3.801 ns.

clock_figures balanced

# =============================================================================
# Setup (top)
# =============================================================================

# The top's worst func paths end at the clock-gate enables of the flag
# arrays, which the nominal extraction reads faster than sign-off's slow
# corner does. The slow scene reads the scaled copy here, so setup is
# repaired on it, with cells kept in place and the clock tree left alone.
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
}

# =============================================================================
# Slew, load and fanout
# =============================================================================

# The extraction is nominal and sign-off's slow corner reads 12% more
# capacitance, so the limits are repaired with that and more in hand.
repair_design -slew_margin $eco_rule_margin -cap_margin $eco_rule_margin

# =============================================================================
# Hold
# =============================================================================

# The wires are extracted here, so the margin only covers what the touched
# nets' new wires and the other level's view leave unknown.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

# =============================================================================
# Legal placement of new and resized cells
# =============================================================================

# Cells that kept their size stay where they are.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "eco: [llength $touched] cells new or resized"

# Wires of every net on a touched cell are routed again.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets routed again"
global_route -end_incremental

# =============================================================================
# Detailed route and antennas
# =============================================================================

detailed_route \
  -output_drc $build/logs/4_2_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route \
    -output_drc $build/logs/4_2_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr rounds
}
check_antennas -report_file $build/logs/4_2_eco_antennas.rpt

# The extraction below drops the router's patches, so the database is
# written first.
write_db $::env(OUTPUT_DB)

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_wires $build/4_2_eco.spef
stage_figures eco
clock_figures routed
foreach pin $lane_pins {
  puts [format "figure eco lane %s %.3f" $pin [arrival $pin]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
