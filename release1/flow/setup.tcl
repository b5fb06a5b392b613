# -----------------------------------------------------------------------------
# setup.tcl : libraries, level settings and the previous database
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set pdk      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

source [file dirname [info script]]/$level.tcl

# =============================================================================
# Physical and timing views
# =============================================================================

# The platform's LEF views name the top via rules as the sign-off DEF reader
# expects them, so the grid's vias read back.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_cells {
  read_lef $platform/lef/$macro.lef
}
foreach view $block_lefs {
  read_lef $view
}

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_cells {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $block_libs {
  read_liberty $view
}

# =============================================================================
# Design
# =============================================================================

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $build/synth.v
  link_design $level
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
