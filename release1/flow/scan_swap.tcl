# -----------------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by their scan twins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set twins [dict create]
foreach {plain scan} $scan_masters {
  dict set twins $plain [$db findMaster $scan]
}

# =============================================================================
# Swap
# =============================================================================

# Each flop is rebuilt under its own name on the scan master, with scan_en on
# SCE and its own Q on SCD until the chains are stitched.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [dict get $twins $plain] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation {*}$location
  $flop setOrient $orient
  $flop setPlacementStatus $status

  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect $q
  }
  [$flop findITerm SCD] connect $q
  [$flop findITerm SCE] connect $scan_en
  dict incr swapped $plain
}

dict for {plain count} $swapped {
  puts [format "scan swap: %6d %s" $count $plain]
}

write_db $::env(OUTPUT_DB)
