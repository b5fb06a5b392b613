# -----------------------------------------------------------------------------
# corners.tcl : slow and fast timing scenes
# -----------------------------------------------------------------------------

# The slow views are read by the setup already; the fast ones join them, and
# each scene times with its own set only.
set slow_libraries {}
foreach library [get_libs *] {
  lappend slow_libraries [get_name $library]
}

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_cells {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach view [expr {[info exists block_fast_libs] ? $block_fast_libs : {}}] {
  read_liberty $view
}

set fast_libraries {}
foreach library [get_libs *] {
  if {[lsearch -exact $slow_libraries [get_name $library]] < 0} {
    lappend fast_libraries [get_name $library]
  }
}

define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
set_scene slow
