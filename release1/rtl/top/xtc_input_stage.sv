// -----------------------------------------------------------------------------
// xtc_input_stage.sv : FFT and error-sign pin registers
// -----------------------------------------------------------------------------
module xtc_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fft_valid,
  input  logic         fft_first,
  input  logic [10:0]  fft_tone,
  input  logic [127:0] fft_data,
  input  logic         err_valid,
  input  logic [10:0]  err_tone,
  input  logic [7:0]   err_sign,
  output logic         in_valid,
  output logic         in_first,
  output logic [10:0]  in_tone,
  output logic [127:0] in_data,
  output logic         sign_valid,
  output logic [10:0]  sign_tone,
  output logic [7:0]   sign_data
);

  // ---------------------------------------------------------------------------
  // Qualifiers
  // ---------------------------------------------------------------------------
  // The synchronised reset is still low at the first two edges after the pin
  // rises, so beats presented there are never taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      sign_valid <= 1'b0;
    end else begin
      in_valid   <= fft_valid;
      sign_valid <= err_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Data (E0)
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    in_first  <= fft_first;
    in_tone   <= fft_tone;
    in_data   <= fft_data;
    sign_tone <= err_tone;
    sign_data <= err_sign;
  end

endmodule
