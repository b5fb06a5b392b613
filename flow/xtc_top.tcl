# -----------------------------------------------------------------------------
# xtc_top.tcl : layout settings of the top level
# -----------------------------------------------------------------------------

# =============================================================================
# Cells and views
# =============================================================================

set sram_cells      {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist}
set block_lefs      [list $::env(LANE_VIEWS)/xtc_lane.lef]
set block_libs      [list $::env(LANE_VIEWS)/xtc_lane_slow.lib]
set block_fast_libs [list $::env(LANE_VIEWS)/xtc_lane_fast.lib]
set dont_use_cells  {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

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

# The ring slave and the registers keep to a region at the west end.
set ring_region_width 250.0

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

# =============================================================================
# Clock tree
# =============================================================================

# Top flip-flops and the lanes' flip-flops meet at one mean arrival. The lane
# clock pins come earlier by the lane's own tree, as its timing view gives it,
# and the SRAM clock pins lead the flip-flops' mean.
set clock_port          core_clk
set clock_root_buffer   sg13g2_buf_16
set clock_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_delay_buffer  sg13g2_buf_2
set clock_delay_sizes   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set clock_cluster_size  8
set clock_max_skew      0.25
set clock_flop_latency  3.50
set sram_clock_buffer   sg13g2_buf_8
set sram_clock_lead     0.30

# Routed balance: the lanes' delay chain shortened a buffer at a time while
# the latest lane pin is late, then the lane pins brought to within the
# window of the latest lane, read with the capacitance of sign-off's slow
# corner.
set clock_pad_cells     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set clock_lane_window   0.02
set clock_chain_step    0.10
set clock_cap_scale     1.12

# =============================================================================
# Timing repair
# =============================================================================

# The SRAM data inputs need about 1 ns of hold at the slow corner, and their
# clock branch shares only the clock pin with the flip-flops, so hold is
# repaired with 0.15 ns in hand. A margin of 0.08 ns left one SRAM input
# 19 ps short after extraction.
set setup_margin     0.10
set hold_margin      0.15

# The top's own part of each lane input (Crewel-XTC specification, section
# 7.2): the input budget after the lane's flip-flops, which the top places at
# the lane clock pin plus the lower edge of the lane's tree latency budget
# (1.50 - 0.15 ns). Repair before routing works to these bounds.
set lane_input_budget 6.0
set lane_tree_floor   1.35

# Setup and hold repaired again on the routed and extracted wires
set eco_hold_margin  0.06
set eco_setup_margin 0.40

# Percent of the slew and load limits kept in hand on the extracted wires
set eco_rule_margin 20

# Percent of the slew and load limits kept in hand before routing.
set design_rule_margin 20

# =============================================================================
# Routing
# =============================================================================

# Share of each layer's global routing capacity held back.
set routing_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
