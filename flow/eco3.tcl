# -----------------------------------------------------------------------------
# eco3.tcl : drop flag and version 0x04 in spare cells
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set ::block   [ord::get_db_block]
set ::dbu     [$::block getDbUnitsPerMicron]
set block     $::block
set eco_build $::env(ECO_DIR)

# Read term of STATUS bit 3: "qualified" puts the flag ahead of the gate that
# qualifies every read data bit as a read, "unqualified" after it. The second
# is only a trial that equivalence must refuse, so it writes a netlist alone.
set read_term qualified
if {[info exists ::env(ECO3_READ_TERM)]} {
  set read_term $::env(ECO3_READ_TERM)
}
if {$read_term ni {qualified unqualified}} {
  error "eco3: read term $read_term is neither qualified nor unqualified"
}

# =============================================================================
# Release 2.0 netlist points
# =============================================================================

# Read from release 2.0's final netlist, which is frozen. Each is checked
# below for its cell and pin before anything is changed.
#   rdata3_flop     read data bit 3 of the register file
#   rdata3_gate     its a21o: A1 the bit's read value, A2 the read qualifier
#                   (request, register address, no write), B1 the
#                   coefficient read
#   status_select   address decode of STATUS, which selects bits 0 to 2
#   dropped_write_n low on a register write to ERR_DROPPED
#   write_data_31   bit 31 of the held write data
#   drop_event      ERR_DROPPED's count enable, one core cycle a drop
set rdata3_flop     {u_regs.host_rdata[3]$_DFF_P_}
set rdata3_gate     _14318_
set status_select   _02478_
set dropped_write_n _03191_
set write_data_31   {u_ring_bridge.host_wdata[31]}
set drop_event      {u_error_store.err_drop}

# The top's worst func path runs through two size-1 gates that each drive a
# single load 500 to 640 um away (net14176 and net14178). A spare buffer
# beside each driver, given here as ECO3_LONG_NETS, raised the sign-off func
# setup from +0.336 to +0.450 ns, but the new wires' coupling moved the
# latest clock arrival and the flat skew by 0.001 ns, so the release leaves
# them out (run 020).
set long_nets {}
if {[info exists ::env(ECO3_LONG_NETS)]} {
  set long_nets $::env(ECO3_LONG_NETS)
}

# Version 0x03 to 0x04: bits 0 and 1 go low, bit 2 goes high.
set strap_bits {0 1 2}

set max_fanout 8

# =============================================================================
# Helpers
# =============================================================================

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc find_inst {name {master ""}} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco3: no cell $name"
  }
  if {$master ne "" && [[$inst getMaster] getName] ne $master} {
    error "eco3: $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco3: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco3: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  error "eco3: net [$net getName] has no driving cell"
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Every connection change goes through here, so that the nets to route are
# the nets whose pins changed.
set changed_nets [dict create]

proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

# Spares are dont_touch until used, and stay so once wired.
# Spares and their tie nets are dont_touch, and stay so once wired.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    mark $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  mark $net
  $inst setDoNotTouch $held
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco3: net $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  mark $net
  return $net
}

# =============================================================================
# Spare cells
# =============================================================================

# Spares are named spare_<cluster>_<kind>_<index>, with a tie-high and two
# tie-low cells a cluster.
set spares_used {}

proc spare_cluster {inst} {
  regexp {^spare_(\d+_\d+_\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc take_spare {kind x y purpose} {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\\d+_\\d+_\\d+_${kind}_\\d+\$" [$inst getName]]} {
      continue
    }
    if {[lsearch -exact $::spares_used [$inst getName]] >= 0} {
      continue
    }
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco3: no free spare $kind"
  }
  lappend ::spares_used [$best getName]
  puts [format "eco3: spare %-28s %-18s cluster %-6s %6.1f um from (%.1f, %.1f) for %s" [$best getName] \
    [[$best getMaster] getName] [spare_cluster $best] $best_distance $x $y $purpose]
  return $best
}

# A gate comes from the cluster nearest the median of its input drivers.
proc take_gate {kind inputs purpose} {
  set xs {}
  set ys {}
  foreach point $inputs {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [take_spare $kind [median $xs] [median $ys] $purpose]
}

proc tie_high {inst} {
  return [find_net spare_[spare_cluster $inst]_tiehi_0_net]
}

# =============================================================================
# Checks of the start points
# =============================================================================

set rdata3     [find_inst $rdata3_flop sg13g2_sdfrbpq_1]
set read_gate  [find_inst $rdata3_gate sg13g2_a21o_1]
if {[[pin_net $rdata3 D] getName] ne [[pin_net $read_gate X] getName]} {
  error "eco3: $rdata3_gate does not drive $rdata3_flop/D"
}
set rdata3_value [pin_net $read_gate A1]
set rdata3_next  [pin_net $rdata3 D]

set status_net   [find_net $status_select]
set write_n_net  [find_net $dropped_write_n]
set data_31_net  [find_net $write_data_31]
set drop_net     [find_net $drop_event]
find_inst "$write_data_31\$_DFFE_PP_" sg13g2_sdfrbpq_1
find_inst "$drop_event\$_DFF_PP0_" sg13g2_sdfrbpq_1

# =============================================================================
# Flag flip-flop
# =============================================================================

# The spare flip-flop nearest the register file's flip-flops. Its clock and
# scan pins stay as routed, so the chains keep their length and order.
set xs {}
set ys {}
set register_flops {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
    lappend register_flops $inst
  }
}
set register_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set register_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "eco3: register file %d flip-flops, centre (%.1f, %.1f)" [llength $register_flops] $register_x $register_y]

set flag [take_spare flop $register_x $register_y drop_seen]
set flag_register u_regs.drop_seen
set flag_q [pin_net $flag Q]
lassign [inst_centre $flag] flag_x flag_y

# Reset from the register file flip-flop nearest the flag whose reset net
# has room under the fanout limit
set reset_net ""
set reset_distance 1e30
foreach inst $register_flops {
  set net [pin_net $inst RESET_B]
  if {[llength [$net getITerms]] - 1 >= $max_fanout} {
    continue
  }
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
    set reset_from [$inst getName]
  }
}
if {$reset_net eq ""} {
  error "eco3: no register file reset net with room"
}
puts [format "eco3: reset of %s from net %s (%s, %.1f um)" [$flag getName] [$reset_net getName] $reset_from $reset_distance]

# =============================================================================
# Flag logic
# =============================================================================

# keep_n = !(write to ERR_DROPPED with bit 31), as a mux on bit 31
# next   = drop | (flag & keep_n), as an a21oi and an inverter
set keep_mux [take_gate mux2 [list [driver_centre $write_n_net] [driver_centre $data_31_net]] "drop_seen keep"]
set keep_net [new_net eco3_drop_seen_keep]
connect $keep_mux A0 [tie_high $keep_mux]
connect $keep_mux A1 $write_n_net
connect $keep_mux S  $data_31_net
connect $keep_mux X  $keep_net

set next_gate [take_gate aoi21 [list [list $flag_x $flag_y] [inst_centre $keep_mux] [driver_centre $drop_net]] "drop_seen next"]
set next_n_net [new_net eco3_drop_seen_next_n]
connect $next_gate A1 $flag_q
connect $next_gate A2 $keep_net
connect $next_gate B1 $drop_net
connect $next_gate Y  $next_n_net

set next_inv [take_gate inv [list [inst_centre $next_gate]] "drop_seen next"]
set next_net [new_net eco3_drop_seen_next]
connect $next_inv A $next_n_net
connect $next_inv Y $next_net

connect $flag D       $next_net
connect $flag RESET_B $reset_net

# =============================================================================
# STATUS bit 3
# =============================================================================

# bit 3 = value | (status_select & flag), ahead of the read qualifier. The
# select is the address decode alone, so the qualifier keeps a STATUS write
# from loading the flag.
set term_gate [take_gate aoi21 [list [driver_centre $status_net] [list $flag_x $flag_y] [driver_centre $rdata3_value]] "status bit 3"]
set term_inv  [take_gate inv [list [inst_centre $term_gate]] "status bit 3"]
set term_n_net [new_net eco3_status_bit3_n]
set term_net   [new_net eco3_status_bit3]
connect $term_gate A1 $status_net
connect $term_gate A2 $flag_q
connect $term_gate Y  $term_n_net
connect $term_inv  A  $term_n_net
connect $term_inv  Y  $term_net

if {$read_term eq "qualified"} {
  connect $term_gate B1 $rdata3_value
  connect $read_gate A1 $term_net
} else {
  connect $term_gate B1 $rdata3_next
  connect $rdata3 D $term_net
}

# =============================================================================
# Version straps
# =============================================================================

foreach bit $strap_bits {
  set cell  [find_inst "u_regs.u_version_straps/strap\[$bit\].tie.u_cell"]
  set other [find_inst "u_regs.u_version_straps/strap\[$bit\].tie.u_other"]
  set cell_pin  [expr {[string match *tiehi [[$cell getMaster] getName]] ? "L_HI" : "L_LO"}]
  set other_pin [expr {[string match *tiehi [[$other getMaster] getName]] ? "L_HI" : "L_LO"}]
  set net [pin_net $cell $cell_pin]
  if {$net eq "NULL" || [pin_net $other $other_pin] ne "NULL"} {
    error "eco3: strap $bit is not on its placed cell"
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $cell setDoNotTouch 0
  mark $net
  [$cell findITerm $cell_pin] disconnect
  connect $other $other_pin $net
  $net setDoNotTouch $net_held
  puts "eco3: version bit $bit from [[$cell getMaster] getName] to [[$other getMaster] getName]"
}

# =============================================================================
# Buffers on the worst func path
# =============================================================================

foreach name $long_nets {
  set net [find_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "eco3: $name has [llength $loads] loads, not one"
  }
  set buffer [take_gate buf [list [driver_centre $net]] "long net $name"]
  set near_net [new_net eco3_${name}_near]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [$driver getInst]
  set driver_pin  [[$driver getMTerm] getName]
  connect $driver_inst $driver_pin $near_net
  connect $buffer A $near_net
  connect $buffer X $net
}

# =============================================================================
# Checks of the change
# =============================================================================

# Changed nets within the kit's fanout limit
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    error "eco3: net $name has $loads loads, over $max_fanout"
  }
}

# No clock net may change: a metal-only fix can't resize a clock buffer to
# win back the skew that a rerouted clock wire costs.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
    error "eco3: clock net $name would be rerouted"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      error "eco3: net $name reaches clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

puts "eco3: [llength $spares_used] spares used, [dict size $changed_nets] nets changed"

# =============================================================================
# Outputs
# =============================================================================

# The register that each used spare flip-flop becomes, for the proof
set register_map [open $eco_build/register_map.txt w]
puts $register_map "[$flag getName] $flag_register"
close $register_map

if {$read_term eq "unqualified"} {
  write_verilog -remove_cells $fill_cells $eco_build/6_1_unqualified.v
  exit
}

# The changed nets lose their wires here and are routed by the next stage
# with every other wire held.
set net_list [open $eco_build/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $net_list $name
}
close $net_list

set spare_list [open $eco_build/spares_used.txt w]
foreach name $spares_used {
  set inst [$block findInst $name]
  puts $spare_list [format "%s %s %s" [spare_cluster $inst] $name [[$inst getMaster] getName]]
}
close $spare_list

write_verilog -remove_cells $fill_cells $eco_build/6_1_netlist.v
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
