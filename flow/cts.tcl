# -----------------------------------------------------------------------------
# cts.tcl : clock tree with early SRAM clock pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set root_net [$block findNet [get_name [get_nets -of_objects [get_ports $clock_port]]]]

# =============================================================================
# SRAM clock pins off the register tree
# =============================================================================

# The tree builder would balance the SRAM clock pins with the flip-flops.
# They are taken off here and hung earlier on the finished tree.
set sram_iterms {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$root_net getName]} {
    $iterm disconnect
    lappend sram_iterms $iterm
  }
}
puts "tree: [llength $sram_iterms] SRAM clock pins taken off [$root_net getName]"

# =============================================================================
# Register tree
# =============================================================================

# Clusters of 8 keep every clock buffer within the kit's fanout limit.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -apply_ndr none

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
lassign [clock_arrivals] flops low mean high
puts [format "tree: %d flip-flops, mean arrival %.3f ns" $flops $mean]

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
    error "tree: spare flip-flop [$inst getName] on [$net getName], driven by '$driver' with $loads loads"
  }
  set widest [expr {max($widest, $loads)}]
}
puts "tree: $spare_flops spare flip-flops on leaf nets of at most $widest loads"

# =============================================================================
# Trunk delay
# =============================================================================

# The partition's budget puts its flip-flops a fixed time behind the clock
# pin, so the tree is lengthened at its root where it came out shorter.
set trunk 0
while {$mean < $clock_flop_latency - $clock_trunk_step / 2} {
  set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set location [list [expr {[$port_box xMin] / 1000.0}] [expr {[$port_box yMax] / 1000.0 + 20.0}]]
  insert_buffer -net [$root_net getName] -buffer_cell $clock_root_buffer \
    -location $location -buffer_name clock_trunk -net_name clock_trunk
  incr trunk
  estimate_parasitics -placement
  lassign [clock_arrivals] flops low mean high
  puts [format "tree: trunk buffer %d, mean arrival %.3f ns" $trunk $mean]
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# Nets of the tree ahead of any clock gate, from the port through buffers.
proc ungated_tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      set buffers [concat $::clock_buffers $::clock_root_buffer]
      if {[$iterm isInputSignal] && [lsearch -exact $buffers [$master getName]] >= 0} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0.0
}

# Each SRAM gets a buffer of its own beside its clock pin. Its input is tried
# on every tree net that can feed it, and the net that brings the pin
# nearest the target lead over the flip-flops is kept. The long wire to the
# buffer also delays the other loads of its net, so a trial that makes the
# latest flip-flop later pays twice that delay.
set target [expr {$mean - $sram_clock_lead}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
foreach iterm $sram_iterms {
  set inst [$iterm getInst]
  set name [string map {. _} [$inst getName]]_clock
  set pin_name [$inst getName]/A_CLK

  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set box [$iterm getBBox]
  set gap [$block micronsToDbu 5.0]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $gap}]
  } else {
    set y [expr {[$box yMin] - $gap - [$buffer_master getHeight]}]
  }
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  set input [$buffer findITerm A]

  set best ""
  set best_error 1e9
  foreach net [ungated_tree_nets $root_net] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set guess [expr {[driver_arrival $net] + 0.15}]
    if {$net eq $sram_net || $loads >= $clock_cluster_size || $guess > $target + 0.15 || $guess < $target - 0.4} {
      continue
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set latest [lindex [clock_arrivals] 3]
    $input disconnect
    set error [expr {abs($arrival - $target) + 2.0 * max(0.0, $latest - $high)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "tree: no tree net can feed $pin_name"
  }

  $input connect $best
  lappend sram_buffers ${name}_buffer
  puts [format "tree: %s from %s, trial cost %.3f ns" $pin_name [$best getName] $best_error]
}

# The hand-placed clock cells keep their size and place through repair.
if {$trunk} {
  set_dont_touch [get_cells clock_trunk*]
}
set_dont_touch [get_cells $sram_buffers]

# =============================================================================
# Legal placement and results
# =============================================================================

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
stage_figures tree

write_db $::env(OUTPUT_DB)
