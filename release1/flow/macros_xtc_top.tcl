# -----------------------------------------------------------------------------
# macros_xtc_top.tcl : lanes along the north, SRAMs in the strip
# -----------------------------------------------------------------------------

# =============================================================================
# Lanes
# =============================================================================

# Lanes 2 and 3 are mirrored so that their pins face the strip centre.
set lanes [insts_of $block xtc_lane]
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set lane_bottom [expr {$core_ury - $lane_height}]
set lane_step   [expr {floor(($lane_width + $lane_channel) / 0.48) * 0.48}]
foreach lane $lanes orient {R0 R0 MY MY} index {0 1 2 3} {
  place_macro -macro_name [$lane getName] -orientation $orient \
    -location [list [expr {$core_llx + $index * $lane_step}] $lane_bottom]
}

# =============================================================================
# Strip SRAMs
# =============================================================================

# The history SRAMs stand either side of the centre logic at the north of
# the strip, pins down; the west one is mirrored so that both pin rows run
# alike from the centre.
set centre [expr {($core_llx + $core_urx) / 2}]
lassign [insts_of $block RM_IHPSG13_1P_2048x64_c2_bm_bist] history0 history1
lassign [size_of $history0] history_width history_height
set history_y [expr {$lane_bottom - $lane_channel - $history_height}]
place_macro -macro_name [$history0 getName] -orientation MY \
  -location [list [expr {$centre - $centre_width / 2 - $history_width}] $history_y]
place_macro -macro_name [$history1 getName] -orientation R0 \
  -location [list [expr {$centre + $centre_width / 2}] $history_y]

# The error-sign SRAM sits over the shared fields east of core_clk, where
# err_valid and err_tone enter.
set error_store [lindex [insts_of $block RM_IHPSG13_1P_1024x16_c2_bm_bist] 0]
lassign [size_of $error_store] error_width error_height
place_macro -macro_name [$error_store getName] -orientation R0 \
  -location [list [expr {$centre + $sram_gap}] [expr {$lane_bottom - $lane_channel - $error_height}]]
