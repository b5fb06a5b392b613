# -----------------------------------------------------------------------------
# pins_xtc_lane.tcl : lane signal pins on the south edge
# -----------------------------------------------------------------------------

# The pins take the south edge east of the coefficient banks and their
# keep-out, facing the top's strip.
set span_start 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set span_start [expr {max($span_start, [[$inst getBBox] xMax] / double($dbu) + $macro_halo)}]
  }
}
set span_end [expr {$die_width - $macro_halo}]

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" || [[$bterm getNet] getSigType] eq "CLOCK"} {
    lappend signal_ports [$bterm getName]
  }
}
puts [format "pins: %d signal ports on the south edge from %.1f to %.1f um" \
  [llength $signal_ports] $span_start $span_end]

set_io_pin_constraint -pin_names $signal_ports -region bottom:$span_start-$span_end
place_pins \
  -hor_layers $pin_layers_horizontal \
  -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$span_start
