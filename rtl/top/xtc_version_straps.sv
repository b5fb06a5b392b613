// -----------------------------------------------------------------------------
// xtc_version_straps.sv : version byte of the ID register
// -----------------------------------------------------------------------------
module xtc_version_straps (
  output logic [7:0] version
);

  localparam logic [7:0] VERSION = 8'h05;

  // One tie cell a bit, under the same instance name whatever its value, so
  // that a metal-only release moves the bit's net to the tie cell of the
  // other value that the layout places beside it.
  for (genvar b = 0; b < 8; b++) begin : strap
    if (VERSION[b]) begin : tie
      sg13g2_tiehi u_cell (
        .L_HI (version[b])
      );
    end else begin : tie
      sg13g2_tielo u_cell (
        .L_LO (version[b])
      );
    end
  end

endmodule
