# -----------------------------------------------------------------------------
# macros_xtc_lane.tcl : coefficient banks in the lane's west column
# -----------------------------------------------------------------------------

# Bank 0 sits at the north of the west column with its pins down, bank 1 at
# the south mirrored so that its pins face up; the logic band lies between.
lassign [insts_of $block RM_IHPSG13_1P_2048x64_c2_bm_bist] bank0 bank1
lassign [size_of $bank0] sram_width sram_height

place_macro -macro_name [$bank0 getName] -orientation R0 \
  -location [list $core_llx [expr {$core_ury - $sram_height}]]
place_macro -macro_name [$bank1 getName] -orientation MX \
  -location [list $core_llx $core_lly]
