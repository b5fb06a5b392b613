# -----------------------------------------------------------------------------
# finish.tcl : fill cells, final database, DEF and netlist
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)

# =============================================================================
# Fill
# =============================================================================

# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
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
