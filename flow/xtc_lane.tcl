# -----------------------------------------------------------------------------
# xtc_lane.tcl : layout settings of the lane partition
# -----------------------------------------------------------------------------

# =============================================================================
# Cells and views
# =============================================================================

set sram_cells     {RM_IHPSG13_1P_2048x64_c2_bm_bist}
set block_lefs     {}
set block_libs     {}
set dont_use_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Floorplan
# =============================================================================

# The width gives four lanes and three 30 um channels in the top's 5,400 um;
# the height follows from the starting utilisation.
set outline_rule     utilisation
set core_utilisation 0.52

# Outline fixed at RTL freeze: 1,299.84 x 1,905.12 um core from the frozen
# netlist at 52%, the same for all four instances.
set frozen_core_height 1905.12
set die_width        1320.0
set core_margin      10.0
set macro_halo       20.0

# =============================================================================
# Pins
# =============================================================================

set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_spacing_tracks    2

# =============================================================================
# Power grid
# =============================================================================

set grid_pin_layers    {TopMetal1}
set rail_width         0.44
set strap_layer        TopMetal1
set strap_width        10.0
set strap_pitch        100.0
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

# Chains by clock port, numbered as the scan_in bits.
set scan_chains    {core_clk {0 1}}
set scan_masters   {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# =============================================================================
# Clock tree
# =============================================================================

# The lane's flip-flops sit 1.5 ns behind its clock pin. The SRAM clock pins
# lead their mean by a small margin only: the read path meets the slow corner
# without a lead, and the lead serves the SRAM data inputs' hold at the fast
# corner, where hold repair covers the rest (the specification's clocking
# section gives the derivation). The target is set 0.1 ns above that at
# placement, because the routed tree comes out about 0.15 ns shorter than
# its placement estimate, and the budget's window starts at 1.35 ns.
set clock_port          core_clk
set clock_root_buffer   sg13g2_buf_16
set clock_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size  8
set clock_flop_latency  1.60
set clock_trunk_step    0.12
set sram_clock_buffer   sg13g2_buf_8
set sram_clock_lead     0.10

# =============================================================================
# Timing repair
# =============================================================================

set setup_margin    0.10
set hold_margin     0.10

# Hold repaired again on the routed and extracted wires
set eco_hold_margin 0.06

# Percent of the slew and load limits kept in hand on the extracted wires
set eco_rule_margin 20

# =============================================================================
# Routing
# =============================================================================

# Share of each layer's global routing capacity held back.
set routing_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
