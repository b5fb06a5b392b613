# -----------------------------------------------------------------------------
# spares_xtc_lane.tcl : spare cluster grid and mix of the lane
# -----------------------------------------------------------------------------

# =============================================================================
# Grid
# =============================================================================

# A logic cell must lie within 250 um, Manhattan, of a full cluster. A tile
# of w x h puts every cell within w/2 + h/2 of its centre, so the tiles keep
# that sum to 225 um and leave 25 um for the cluster's own half width
# (about 15 um) and for legalisation. The lane's cells stand in the east
# column (495 x 1905 um) and in the band between the banks (805 x 612 um).
# The column takes 2 tiles across (248 um), so its rows are at most
# 2 x (225 - 124) = 202 um high: 10 rows of 191 um. The band takes 3 rows of
# 204 um and then 4 columns of 201 um. That gives 32 tiles, of which the
# empty north end of the east column leaves 28 with a cluster.
set spare_reach       225.0
set spare_min_region  40.0

# =============================================================================
# Mix
# =============================================================================

# The lane's logic is mostly inverters, NAND2, NOR2, AOI and OAI gates and
# XOR2 (about 2,300, 1,500, 1,700, 1,400, 1,900 and 1,900 of 25,600 placed
# cells), and its hold repair adds about 500 delay cells, most of them at the
# SRAM inputs. Each cluster holds 14 spares, two of them delay cells, and 4
# tie cells of at most 8 pins each: 18 cells and 223 um2. The 28 clusters
# make 504 cells, about 2.0% of the placed cells and 1.9% of the routed ones.
set spare_mix {
  inv    sg13g2_inv_1          2
  buf    sg13g2_buf_2          1
  nand2  sg13g2_nand2_1        2
  nor2   sg13g2_nor2_1         1
  aoi21  sg13g2_a21oi_1        1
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
