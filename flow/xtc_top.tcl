# -----------------------------------------------------------------------------
# xtc_top.tcl : layout settings of the top level
# -----------------------------------------------------------------------------

# =============================================================================
# Cells and views
# =============================================================================

set sram_cells     {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist}
set block_lefs     [list $::env(LANE_VIEWS)/xtc_lane.lef]
set block_libs     [list $::env(LANE_VIEWS)/xtc_lane.lib]
set dont_use_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Floorplan
# =============================================================================

# The die is 2:1 and just wide enough for four lanes and their channels.
set outline_rule     lanes
set core_margin      15.0
set lane_channel     30.0
set macro_halo       15.0

# Logic at the strip centre spans this width between the history SRAMs.
set centre_width     1000.0
set sram_gap         30.0

# =============================================================================
# Pins
# =============================================================================

set south_pin_layer  Metal2
set south_pin_pitch  2.88
set west_pin_layer   Metal3
set west_pin_pitch   2.52
set west_pin_start   100.0

# =============================================================================
# Power grid
# =============================================================================

set grid_pin_layers    {TopMetal2}
set rail_width         0.44
set strap_layer        TopMetal1
set strap_width        10.0
set strap_pitch        100.0
set cross_strap_layer  TopMetal2
set cross_strap_width  10.0
set cross_strap_pitch  100.0
set sram_strap_width   4.0
set sram_strap_pitch   40.0
set sram_strap_offset  10.0

# =============================================================================
# Placement and routing
# =============================================================================

set place_density  0.60
set signal_layers  Metal1-Metal5
set clock_layers   Metal2-Metal5

# =============================================================================
# Scan
# =============================================================================

# Chains by clock port, numbered as the scan_in bits; the lanes' bits pass
# through the RTL.
set scan_chains    {core_clk {0 1 2 3} ring_clk {4}}
set scan_masters   {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
