// -----------------------------------------------------------------------------
// xtc_clear.sv : clear sequence address counter
// -----------------------------------------------------------------------------
module xtc_clear (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_start,
  input  logic        vec_valid,
  input  logic        bc_clear,
  input  logic        bc_clear_we,
  output logic        clear_we_next,
  output logic [10:0] clear_addr,
  output logic        clear_level_next,
  output logic        clear_busy,
  output logic        clear_flush
);

  logic running;

  // Clear writes in slots without a tone
  assign clear_we_next    = running && !vec_valid;
  assign clear_level_next = running || bc_clear_we;
  assign clear_busy       = running || bc_clear;
  assign clear_flush      = clear_start && !clear_busy;

  // The sequence starts by itself when the core reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b1;
      clear_addr <= 11'd0;
    end else if (clear_flush) begin
      running    <= 1'b1;
      clear_addr <= 11'd0;
    end else if (clear_we_next) begin
      clear_addr <= clear_addr + 11'd1;
      if (clear_addr == 11'd2047) begin
        running <= 1'b0;
      end
    end
  end

endmodule
