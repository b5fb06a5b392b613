# -----------------------------------------------------------------------------
# eco3_finish.tcl : final database and views of the ECO top
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set pdk      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

source [file dirname [info script]]/$level.tcl

# =============================================================================
# Views and the routed DEF
# =============================================================================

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

# The routed DEF holds release 2.0's cells, fill and wires, with the changed
# nets routed anew. Nothing is placed or filled here.
read_def $::env(INPUT_DEF)

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

check_placement -verbose

# =============================================================================
# Final views
# =============================================================================

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $fill_cells $build/final.v
write_sdc $build/final.sdc

extract_wires $build/final.spef
stage_figures final
report_clock_skew
