# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_cells {}
foreach {plain scan} $scan_masters {
  lappend scan_cells $scan
}

# =============================================================================
# Clock of each flop
# =============================================================================

# A clock pin is traced back through buffers, inverters and clock gates to
# its port; any other driver leaves the flop without a chain.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# =============================================================================
# Units
# =============================================================================

# A synchroniser's first stage goes straight before the flop that it feeds,
# so that its output reaches nothing new and no chain ends on it.
set first_stages {}
set followers [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[regexp {(^|[./])meta(\$|\[|$)} [$inst getName]]} {
    lappend first_stages $inst
  }
}
foreach first $first_stages {
  set q [[$first findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $scan_cells [[$inst getMaster] getName]] >= 0} {
      dict set followers [$first getName] $inst
    }
  }
}

set units [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set name [$inst getName]
  set is_follower 0
  dict for {first follower} $followers {
    if {$follower eq $inst} {
      set is_follower 1
    }
  }
  if {$is_follower} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set members [list $inst]
  if {[dict exists $followers $name]} {
    lappend members [dict get $followers $name]
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}

# =============================================================================
# Chains
# =============================================================================

# Units run in a serpentine over bands 40 um high, and each clock's run is cut
# into its chains in equal parts, so every chain covers one region.
set band 40.0
set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
dict for {clock chains} $scan_chains {
  if {![dict exists $units $clock]} {
    error "scan: no flops on clock $clock"
  }
  set keyed {}
  foreach unit [dict get $units $clock] {
    lassign $unit x y members
    set row [expr {int($y / $band)}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $across $members]
  }
  set ordered {}
  foreach unit [lsort -real -index 1 $keyed] {
    lappend ordered $unit
  }
  set ordered [lsort -integer -index 0 $ordered]

  set flops {}
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 2]
  }
  set count [llength $flops]
  set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]

  set start 0
  foreach index $chains {
    set members [lrange $flops $start [expr {$start + $per_chain - 1}]]
    set start [expr {$start + $per_chain}]
    # A pair must not be split across two chains.
    while {[llength $members] && [dict exists $followers [[lindex $members end] getName]]} {
      lappend members [lindex $flops $start]
      incr start
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $net
    }
    foreach flop $members {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [[$flop findITerm Q] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out connect $net
    if {$tied ne "NULL" && $tied ne $net} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts $report [format "chain %2d  clock %-10s  flops %6d  first %s  last %s" $index $clock \
      [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
puts [read [open $::env(BUILD_DIR)/scan_chains.rpt]]

source [file dirname [info script]]/checks.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog [file rootname $::env(OUTPUT_DB)].v
