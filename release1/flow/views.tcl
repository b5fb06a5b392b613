# -----------------------------------------------------------------------------
# views.tcl : abstract and timing view of a level
# -----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, so the
# views are written with the ports' driving cells left out.
proc set_driving_cell {args} {}

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]

# Views of the routed level time the built tree.
set routed [[ord::get_db_block] designIsRouted]
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# =============================================================================
# Corner
# =============================================================================

# One corner a session, so that no other corner's delays reach the view.
set corner_files {
  typ  {sg13g2_stdcell_typ_1p20V_25C  typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {$corner ne "slow"} {
  lassign [dict get $corner_files $corner] cell_library sram_corner
  set libraries [list $pdk/sg13g2_stdcell/lib/$cell_library.lib]
  foreach macro $sram_cells {
    lappend libraries $pdk/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
  define_scene $corner -liberty $libraries
}

# =============================================================================
# Reset input
# =============================================================================

# The raw reset only has a bound in the level's own constraints, which gives
# the view no check at the pin. Clocked here, the reset synchroniser's
# recovery and removal checks reach the view, and the top's bound on its
# reset wire ends on them.
if {[llength [get_ports -quiet core_rst_n]]} {
  unset_path_exceptions -from [get_ports core_rst_n]
  set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
}

# =============================================================================
# Views
# =============================================================================

if {$routed} {
  extract_wires [file rootname $::env(OUTPUT_DB)].spef
} else {
  estimate_parasitics -placement
}

# Edits a written view in place.
proc edit_view {file script} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set text [apply [list text $script] $text]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

set lef_file [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : ""}]
set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : ""}]
if {$lef_file eq "" && $lib_file eq ""} {
  error "views: neither VIEW_LEF nor VIEW_LIB is set"
}

if {$lef_file ne ""} {
  write_abstract_lef $lef_file

  # Lanes 2 and 3 are placed mirrored at the top, which the abstract must allow.
  edit_view $lef_file {
    regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n"
  }
}

if {$lib_file ne ""} {
  write_timing_model -library_name ${level}_$corner $lib_file

  # The reset pin's checks are the synchroniser's recovery and removal. Named
  # as setup and hold, a top that bounds its reset wire by set_max_delay
  # finds no check there and reports the pin as unconstrained.
  edit_view $lib_file {
    set start [string first {pin("core_rst_n")} $text]
    set end   [string first {pin(} $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
      error "views: no core_rst_n pin in the view"
    }
    set pin [string map {setup_rising recovery_rising hold_rising removal_rising} \
      [string range $text $start [expr {$end - 1}]]]
    string replace $text $start [expr {$end - 1}] $pin
  }
}

write_db $::env(OUTPUT_DB)
