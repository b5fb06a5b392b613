# -----------------------------------------------------------------------------
# clock_top.tcl : core clock trunk and branches of the top
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set core_box [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_location {iterm {dy 0.0}} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[microns [$box yMin]] + $dy}]]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Every new clock cell is legalised at once, so that each arrival is read
# where the cell will stay.
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# =============================================================================
# Sinks
# =============================================================================

set root_net [[$block findBTerm $clock_port] getNet]
set lane_pins {}
set sram_pins {}
set top_pins  {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "xtc_lane"} {
    lappend lane_pins $iterm
  } elseif {[lsearch -exact $sram_cells [$master getName]] >= 0} {
    lappend sram_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
if {[llength $lane_pins] != 4} {
  error "clock: [llength $lane_pins] lane clock pins on $clock_port, not 4"
}
puts [format "clock: %d lane pins, %d SRAM pins, %d top clock pins on %s" \
  [llength $lane_pins] [llength $sram_pins] [llength $top_pins] [$root_net getName]]

proc pin_names {iterms} {
  return [lmap iterm $iterms {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# The lane's own tree, as its timing view states it for a sharp edge at its
# clock pin, sets how early that pin is clocked.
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
puts [format "clock: lane tree %.3f ns" $lane_latency]

# =============================================================================
# Register trees
# =============================================================================

# The lane and SRAM clock pins are taken off while the tree builder balances
# the flip-flops and clock gates, and get branches of their own afterwards,
# each from the clock pin.
foreach iterm [concat $lane_pins $sram_pins] {
  $iterm disconnect
}

# Clusters of 8 keep every clock buffer within the kit's fanout limit.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew \
  -apply_ndr none \
  -no_inverters

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# =============================================================================
# Spare flip-flops
# =============================================================================

# Each spare flip-flop must hang on a leaf net of the new tree, within the
# kit's fanout limit of 8, so that a fix that uses it gets a balanced clock.
set spare_flops 0
set widest 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match spare_* [$inst getName]] || $clock_pin eq "NULL"} {
    continue
  }
  incr spare_flops
  set net [$clock_pin getNet]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[lsearch -exact [concat $clock_buffers $clock_root_buffer] $driver] < 0 || $loads > $clock_cluster_size} {
    error "clock: spare flip-flop [$inst getName] on [$net getName], driven by '$driver' with $loads loads"
  }
  set widest [expr {max($widest, $loads)}]
}
puts "clock: $spare_flops spare flip-flops on leaf nets of at most $widest loads"

# =============================================================================
# Trunk
# =============================================================================

# The root buffer stands just inside the clock pin at mid-south, and the
# branches to the lanes and SRAMs start in the middle of the strip.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set centre_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set strip_top [microns [$core_box yMax]]
foreach iterm $lane_pins {
  set strip_top [expr {min($strip_top, [microns [[[$iterm getInst] getBBox] yMin]])}]
}
set strip_top [expr {$strip_top - $macro_halo}]
set branch_y [expr {([microns [$core_box yMin]] + $strip_top) / 2}]

set root [get_name [insert_buffer -net [$root_net getName] -buffer_cell $clock_root_buffer \
  -location [list $centre_x [expr {[microns [$core_box yMin]] + 5.0}]] \
  -buffer_name clock_root -net_name clock_trunk]]

# Lane branch: one driver in the middle, a buffer under each lane's pin.
foreach iterm $lane_pins {
  $iterm connect $root_net
}
set lanes_driver [get_name [insert_buffer -load_pins [pin_names $lane_pins] -buffer_cell $clock_root_buffer \
  -location [list $centre_x $branch_y] -buffer_name clock_lanes -net_name clock_lanes]]
set lane_buffers {}
foreach iterm $lane_pins {
  set lane [[$iterm getInst] getName]
  lassign [pin_location $iterm] x y
  set buffer [insert_buffer -load_pins [list $lane/[[$iterm getMTerm] getName]] \
    -buffer_cell $clock_root_buffer -location [list $x [expr {$strip_top - 5.0}]] \
    -buffer_name clock_$lane -net_name clock_$lane]
  lappend lane_buffers [get_name $buffer]
}

# The two western and the two eastern lanes share a buffer halfway between
# their lane buffers, so that the four branches have the same length of
# wire from the driver in the middle, and the wires' delay, whatever the
# extraction and delay calculation make of it, is the same in all four.
set by_x [lsort -real -index 1 [lmap buffer $lane_buffers iterm $lane_pins \
  {list $buffer [lindex [pin_location $iterm] 0]}]]
foreach {west east} $by_x side {west east} {
  set x [expr {([lindex $west 1] + [lindex $east 1]) / 2.0}]
  insert_buffer -load_pins [list [lindex $west 0]/A [lindex $east 0]/A] -buffer_cell $clock_root_buffer \
    -location [list $x [expr {$strip_top - 15.0}]] -buffer_name clock_pair_$side -net_name clock_pair_$side
}

# SRAM branch: one feed in the middle, a buffer beside each clock pin.
foreach iterm $sram_pins {
  $iterm connect $root_net
}
set sram_feed [get_name [insert_buffer -load_pins [pin_names $sram_pins] -buffer_cell $sram_clock_buffer \
  -location [list $centre_x [expr {$branch_y - 40.0}]] -buffer_name clock_srams -net_name clock_srams]]
set sram_buffers {}
foreach iterm $sram_pins {
  set buffer [insert_buffer -load_pins [pin_names [list $iterm]] -buffer_cell $sram_clock_buffer \
    -location [pin_location $iterm -5.0] -buffer_name clock_sram -net_name clock_sram]
  lappend sram_buffers [get_name $buffer]
}

# =============================================================================
# Branch delays
# =============================================================================

# A branch is lengthened by buffers placed right before its head, and keeps
# the count that brings the mean arrival at its sinks nearest its target.
proc lengthen {head pins target} {
  set heads [list $head]
  settle
  set before [mean [lmap pin $pins {arrival $pin}]]
  set now $before
  while {$now < $target} {
    set input [[[ord::get_db_block] findInst [lindex $heads end]] findITerm A]
    set buffer [insert_buffer -load_pins [list [lindex $heads end]/A] -buffer_cell $::clock_delay_buffer \
      -location [pin_location $input] -buffer_name clock_delay -net_name clock_delay]
    lappend heads [get_name $buffer]
    settle
    set before $now
    set now [mean [lmap pin $pins {arrival $pin}]]
    if {[llength $heads] > 40} {
      error "clock: [lindex $heads 0] still at $now ns after 40 buffers"
    }
  }
  if {[llength $heads] > 1 && $now - $target > $target - $before} {
    remove_buffers [list [lindex $heads end]]
    set heads [lrange $heads 0 end-1]
    settle
    set now [mean [lmap pin $pins {arrival $pin}]]
  }
  return [list [lindex $heads end] $now [expr {[llength $heads] - 1}]]
}

proc top_flop_pins {} {
  set pins {}
  foreach pin [all_registers -clock $::clock_port -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*gcp* $master] || $master eq "xtc_lane" || [lsearch -exact $::sram_cells $master] >= 0} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Top flip-flops: delay between the clock pin and the root buffer.
set flop_pins [top_flop_pins]
lassign [lengthen $root $flop_pins $clock_flop_latency] root_head flop_mean added
puts [format "clock: top flip-flops mean %.3f ns with %d delay buffers" $flop_mean $added]

# The other branches follow the mean that the flip-flops reached.
set lane_target [expr {$flop_mean - $lane_latency}]
set sram_target [expr {$flop_mean - $sram_clock_lead}]

# SRAM pins: the common part first, then each pin on its own.
set sram_pin_names [pin_names $sram_pins]
set sram_arrivals [lmap pin $sram_pin_names {arrival $pin}]
set common_target [expr {$sram_target - ([tcl::mathfunc::max {*}$sram_arrivals] - [mean $sram_arrivals])}]
lassign [lengthen $sram_feed $sram_pin_names $common_target] head now added
puts [format "clock: SRAM pins mean %.3f ns with %d common delay buffers" $now $added]
foreach buffer $sram_buffers pin $sram_pin_names {
  lassign [lengthen $buffer [list $pin] $sram_target] head now added
  puts [format "clock: %s at %.3f ns with %d delay buffers" $pin $now $added]
}

# Lane pins: each lane first to the latest of them, then the four together.
set lane_pin_names [pin_names $lane_pins]
set latest [tcl::mathfunc::max {*}[lmap pin $lane_pin_names {arrival $pin}]]
set lane_heads {}
foreach buffer $lane_buffers pin $lane_pin_names {
  lassign [lengthen $buffer [list $pin] $latest] head now added
  lappend lane_heads $head
}

# The first delay buffer of each lane is sized to bring the four together.
foreach head $lane_heads buffer $lane_buffers pin $lane_pin_names {
  if {$head eq $buffer} {
    continue
  }
  set inst [$block findInst $head]
  set best [[$inst getMaster] getName]
  set best_error [expr {abs([arrival $pin] - $latest)}]
  foreach size $clock_delay_sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    settle
    if {abs([arrival $pin] - $latest) < $best_error} {
      set best $size
      set best_error [expr {abs([arrival $pin] - $latest)}]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
}

lassign [lengthen $lanes_driver $lane_pin_names $lane_target] lanes_head lane_mean added
puts [format "clock: lane pins mean %.3f ns with %d common delay buffers" $lane_mean $added]
foreach pin $lane_pin_names {
  puts [format "clock: %s at %.3f ns" $pin [arrival $pin]]
}

# The designed cells keep their size and place through repair.
set_dont_touch [get_cells {clock_root* clock_lanes* clock_pair* clock_u_lane* clock_sram* clock_delay*}]

# =============================================================================
# Legal placement and results
# =============================================================================

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach scene {slow fast} {
  set_scene $scene
  set property [expr {$scene eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set flops [lmap pin $flop_pins {get_property [get_pins $pin] $property}]
  set lanes [lmap pin $lane_pin_names {get_property [get_pins $pin] $property}]
  set srams [lmap pin [pin_names $sram_pins] {get_property [get_pins $pin] $property}]
  puts [format "figure tree %s flops %d %.3f..%.3f mean %.3f lanes %.3f..%.3f srams %.3f..%.3f" $scene \
    [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops] \
    [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}
set_scene slow
report_clock_skew

write_db $::env(OUTPUT_DB)
