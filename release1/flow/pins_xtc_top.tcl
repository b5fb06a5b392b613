# -----------------------------------------------------------------------------
# pins_xtc_top.tcl : south-edge interfaces and west-edge ring and test pins
# -----------------------------------------------------------------------------

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# =============================================================================
# South edge
# =============================================================================

# Port-interleaved groups west to east: input sample, corrected output and
# error sign of each port, with the shared fields between ports 1 and 2.
proc port_group {port} {
  set low [expr {32 * $port}]
  return [concat \
    [bus fft_data $low [expr {$low + 31}]] \
    [bus out_data $low [expr {$low + 31}]] \
    [bus err_sign [expr {2 * $port}] [expr {2 * $port + 1}]]]
}
set shared_west [concat fft_valid fft_first [bus fft_tone 0 10] err_valid [bus err_tone 0 10]]
set shared_east [concat core_rst_n out_valid [bus out_tone 0 10]]
set south [concat [port_group 0] [port_group 1] $shared_west core_clk $shared_east [port_group 2] [port_group 3]]

set clock_index [lsearch -exact $south core_clk]
set centre [expr {$die_width / 2}]
foreach name $south index [lsearch -all $south *] {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  place_pin -pin_name $name -layer $south_pin_layer -force_to_die_boundary \
    -location [list [expr {$centre + ($index - $clock_index) * $south_pin_pitch}] 0]
}

# =============================================================================
# West edge
# =============================================================================

set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ring_|scan_|test_mode)} $name] && [[$bterm getNet] getSigType] ne "POWER"} {
    lappend west $name
  }
}
set west [lsort -dictionary $west]
foreach name $west index [lsearch -all $west *] {
  place_pin -pin_name $name -layer $west_pin_layer -force_to_die_boundary \
    -location [list 0 [expr {$west_pin_start + $index * $west_pin_pitch}]]
}

# Every port must be on one of the two lists.
set placed [llength [concat $south $west]]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports placed"
}
puts "pins: [llength $south] on the south edge, [llength $west] on the west edge"
