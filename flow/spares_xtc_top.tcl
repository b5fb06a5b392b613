# -----------------------------------------------------------------------------
# spares_xtc_top.tcl : spare cluster grid and mix of the top
# -----------------------------------------------------------------------------

# =============================================================================
# Grid
# =============================================================================

# As in the lane, tiles keep half width plus half height to 225 um, which
# leaves 25 um of the 250 um reach for the cluster and legalisation. The
# top's own cells stand in the strip (5,369 x 726 um) around the history
# SRAMs and the error-sign SRAM. The full-height parts of the strip take 3
# rows of 242 um and columns of at most 2 x (225 - 121) = 208 um, so the
# west and east ends (1,386 um each) take 7 columns. The 69 um bands under
# the history SRAMs take one row of 3 tiles of 272 um. That gives 61 tiles
# over the strip, of which about 55 get a cluster.
set spare_reach       225.0
set spare_min_region  40.0

# =============================================================================
# Mix
# =============================================================================

# The top's logic is mostly buffers, AOI and NAND gates on the broadcast and
# return paths and in the flag arrays' write logic, and its repair adds
# delay cells and antenna diodes, so hold and antenna fixes and the flags'
# gates are the likeliest. The top's cells are spread thinner than the
# lane's, and its placed share counts before repair adds a fifth more cells.
# Each cluster holds two inverters, buffers, NAND2, AOI21 and delay cells and
# one of each other spare: 16 spares and their tie cells, about 2% of the
# routed cells.
set spare_mix {
  inv    sg13g2_inv_1          2
  buf    sg13g2_buf_2          2
  nand2  sg13g2_nand2_1        2
  nor2   sg13g2_nor2_1         1
  aoi21  sg13g2_a21oi_1        2
  oai21  sg13g2_o21ai_1        1
  mux2   sg13g2_mux2_1         1
  xor2   sg13g2_xor2_1         1
  delay  sg13g2_dlygate4sd3_1  2
  diode  sg13g2_antennanp      1
  flop   sg13g2_sdfrbpq_1      1
}
set spare_flop_master sg13g2_sdfrbpq_1
# The kit's fanout limit binds each tie cell and each scan enable leaf.
set spare_max_fanout  8
set spare_rows        2

# =============================================================================
# Ring domain
# =============================================================================

# The cluster nearest the ring slave also gets a flip-flop on ring_clk.
set spare_ring_clock  ring_clk
set spare_ring_cells  u_ring_slave.*
