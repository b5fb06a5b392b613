# -----------------------------------------------------------------------------
# eco2.tcl : scan enable port buffer on ECO 1's routed top
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set eco_build $::env(ECO_DIR)

# The port buffering of the first placement skipped scan_en, because the
# functional constraints hold it by case analysis. In scan capture it
# switches, and one flip-flop's scan enable hangs on the port's own net.
set eco2_port        scan_en
set eco2_buffer_cell sg13g2_buf_2

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc is_antenna {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Start
# =============================================================================

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
puts "eco2: start database [dict size $start_insts] cells"

remove_fillers

# Every start cell is held in place until the ECO is routed, so that the
# legaliser moves the new buffer alone.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

global_route -start_incremental

# =============================================================================
# Port buffer
# =============================================================================

set bterm [$block findBTerm $eco2_port]
if {$bterm eq "NULL"} {
  error "eco2: no port $eco2_port"
}
set port_net [$bterm getNet]

set bare {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![is_buffer $inst] && ![is_antenna $inst]} {
    lappend bare $iterm
  }
}
if {![llength $bare]} {
  error "eco2: every load of $eco2_port is already a buffer"
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco2_buffer_cell] eco2_${eco2_port}_buffer]
set buffered_net [odb::dbNet_create $block eco2_net_${eco2_port}]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered_net
foreach iterm $bare {
  puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind the new buffer"
  $iterm disconnect
  $iterm connect $buffered_net
}

# The ring domain's cells stand in their own region.
foreach iterm $bare {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
    break
  }
}
global_connect

# The buffer starts at the mean of its loads and the port's first buffer, so
# that the port net stays short.
set xs {}
set ys {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $buffer && ![is_antenna $inst]} {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
foreach iterm $bare {
  lassign [inst_centre [$iterm getInst]] x y
  lappend xs $x
  lappend ys $y
}
$buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
$buffer setPlacementStatus PLACED

detailed_placement
check_placement -verbose
lassign [inst_centre $buffer] x y
puts "eco2: $eco2_buffer_cell eco2_${eco2_port}_buffer at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"

# =============================================================================
# Routing of the two nets
# =============================================================================

foreach net [list $port_net $buffered_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "eco2: [llength $added] cells added: [lsort $added]"

write_db $::env(OUTPUT_DB)

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_wires $eco_build/6_1_eco.spef
stage_figures eco2
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
