# -----------------------------------------------------------------------------
# handoff.tcl : one hand-off view of a routed level
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set pdk      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

source [file dirname [info script]]/$level.tcl
source [file dirname [info script]]/report.tcl

set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]

# =============================================================================
# Physical views
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_cells {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $block_lefs {
  read_lef $abstract
}

# =============================================================================
# Timing views of one corner
# =============================================================================

# Only this corner's libraries are read, so that no other corner's delays
# reach the view. A block's Liberty of each corner lies beside its abstract.
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_library sram_corner

read_liberty $pdk/sg13g2_stdcell/lib/$cell_library.lib
foreach macro $sram_cells {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach abstract $block_lefs {
  read_liberty [file rootname $abstract]_$corner.lib
}

# =============================================================================
# Design and constraints
# =============================================================================

read_db $::env(INPUT_DB)
if {![[ord::get_db_block] designIsRouted]} {
  error "handoff: $::env(INPUT_DB) is not routed"
}

# write_timing_model counts an input's driving cell into every arc, so the
# timing view is written without the ports' driving cells.
if {$view eq "lib"} {
  proc set_driving_cell {args} {}
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
source $platform/setRC.tcl

# =============================================================================
# Abstract
# =============================================================================

# Reads back the layers of a written abstract's obstructions and supply pins.
proc abstract_layers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set obstructions {}
  set supplies {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section $pin
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      dict set supplies $section {}
    } elseif {[regexp {^\s*END\s*$} $line] && $section eq "OBS"} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$section eq "OBS"} {
        if {$layer ni $obstructions} {
          lappend obstructions $layer
        }
      } elseif {[dict exists $supplies $section] && $layer ni [dict get $supplies $section]} {
        dict lappend supplies $section $layer
      }
    }
  }
  return [list $obstructions $supplies]
}

if {$view eq "lef"} {
  write_abstract_lef $output

  # Supply pins and obstructed layers
  lassign [abstract_layers $output] obstructions supplies
  puts "abstract: obstructions on $obstructions"
  dict for {pin layers} $supplies {
    puts "abstract: supply pin $pin on $layers"
  }
  set faults {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $obstructions} {
      lappend faults "no obstruction on $layer"
    }
  }
  # The straps' ends at the die edge are pins in the database too, so a supply
  # pin may have layers besides the grid's pin layers.
  foreach pin {VDD VSS} {
    if {![dict exists $supplies $pin]} {
      lappend faults "no supply pin $pin"
    } else {
      foreach layer $grid_pin_layers {
        if {$layer ni [dict get $supplies $pin]} {
          lappend faults "$pin not on $layer"
        }
      }
    }
  }
  if {[llength $faults]} {
    file delete $output
    error "handoff: abstract [join $faults {, }]"
  }
}

# =============================================================================
# Timing model
# =============================================================================

if {$view eq "lib"} {

  # Reset inputs clocked, as in the lane's own view, so that the reset
  # synchronisers' recovery and removal checks reach the pins.
  set reset_clocks {}
  foreach {port clock} {core_rst_n core_clk ring_rst_n ring_clk} {
    if {[llength [get_ports -quiet $port]]} {
      unset_path_exceptions -from [get_ports $port]
      set_input_delay 0.0 -clock $clock [get_ports $port]
      lappend reset_clocks $port
    }
  }

  extract_wires [file rootname $::env(OUTPUT_DB)].spef
  write_timing_model -library_name ${level}_$corner $output

  # Checks at a reset pin are named as recovery and removal, because a top
  # that bounds its reset wire by set_max_delay finds no setup or hold there.
  set handle [open $output]
  set text [read $handle]
  close $handle
  foreach port $reset_clocks {
    set start [string first "pin(\"$port\")" $text]
    set end   [string first {pin(} $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
      file delete $output
      error "handoff: no $port pin in the timing model"
    }
    set pin [string map {setup_rising recovery_rising hold_rising removal_rising} \
      [string range $text $start [expr {$end - 1}]]]
    set text [string replace $text $start [expr {$end - 1}] $pin]
  }
  set handle [open $output w]
  puts -nonewline $handle $text
  close $handle
}

# =============================================================================
# Constraints
# =============================================================================

# The written file must stand alone, so a command that reads another file or
# a path among its names makes the view fail.
if {$view eq "sdc"} {
  extract_wires [file rootname $::env(OUTPUT_DB)].spef
  write_sdc -digits 4 $output

  set handle [open $output]
  set text [read $handle]
  close $handle
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(source|read_\w+|include)\M} $line]} {
      lappend faults $line
    } elseif {[regexp {(^|[\s\{\[\"])(/|\.\.?/|[\w.-]+/)[\w./-]*\.(sdc|tcl|lib|lef|v|spef|def|db|odb|gds)\M} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    file delete $output
    error "handoff: the written constraints read or name a file:\n[join [lrange $faults 0 4] \n]"
  }
  puts "constraints: [llength [split [string trim $text] \n]] lines, no file read or named"
}
