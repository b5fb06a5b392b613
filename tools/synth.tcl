# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------

set level     $::env(LEVEL)
set out_dir   $::env(OUT_DIR)
set stdcell   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# =============================================================================
# Libraries
# =============================================================================

# The standard cells come first because the first Liberty sets the units.
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF replaces the library's wire-load model.
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, and the clock gates come
# only from the RTL wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Design rules
# =============================================================================

set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# =============================================================================
# Sources
# =============================================================================

set files [split [string trim [read [open $::env(FILE_LIST)]]] "\n"]
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$files

# A kept module still lets its constant outputs through to their readers, so
# the straps are kept with -ports, which lets nothing cross the border, and
# their nets are dont_touch. The read multiplexer then reads the strap nets.
set straps [expr {[lsearch -glob $files */xtc_version_straps.sv] >= 0}]
if {$straps} {
  set_keep_hierarchy -ports xtc_version_straps
}

link_design $level

read_sdc -read_dir /opt/signoff $::env(SDC)

if {$straps} {
  set_dont_touch [get_nets {u_regs.version[*]}]
}

# =============================================================================
# Synthesis and results
# =============================================================================

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v

set report [open $out_dir/synth_cells.rpt w]
puts $report [report_cell_usage]
close $report
report_design_area
report_wns -max
report_tns -max
