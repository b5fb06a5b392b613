// -----------------------------------------------------------------------------
// xtc_reset_sync.sv : reset synchroniser with scan bypass
// -----------------------------------------------------------------------------
module xtc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan and test take the reset pin directly, so the synchronised release
  // never depends on shifted data.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
