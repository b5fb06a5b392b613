// -----------------------------------------------------------------------------
// xtc_band.sv : step shift of a tone from the band table
// -----------------------------------------------------------------------------
module xtc_band (
  input  logic        clk,
  input  logic        enable,
  input  logic [10:0] tone,
  input  logic [87:0] band_edge,
  input  logic [31:0] band_shift,
  output logic [3:0]  shift
);

  logic [3:0] lookup;

  always_comb begin
    lookup = band_shift[31:28];
    for (int b = 6; b >= 0; b--) begin
      if (tone <= band_edge[11*b +: 11]) begin
        lookup = band_shift[4*b +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      shift <= lookup;
    end
  end

endmodule
