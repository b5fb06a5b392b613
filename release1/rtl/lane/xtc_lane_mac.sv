// -----------------------------------------------------------------------------
// xtc_lane_mac.sv : two complex multipliers, product sum, rounding
// -----------------------------------------------------------------------------
module xtc_lane_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_e4,
  input  logic         valid_e5,
  input  logic         valid_e6,
  input  logic         valid_e7,
  input  logic         identity_e4,
  input  logic [127:0] row,
  input  logic [127:0] identity_row,
  input  logic [127:0] sample,
  output logic [31:0]  corrected
);

  // ---------------------------------------------------------------------------
  // Saturation to 16 bits
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] saturate (input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Operand selects
  // ---------------------------------------------------------------------------
  // The coefficient operand is one AND-OR level behind registered one-hot
  // selects, because the read register feeds the multipliers directly.
  logic take_read;
  logic take_identity;
  logic take_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_read     <= 1'b0;
      take_identity <= 1'b0;
      take_upper    <= 1'b0;
    end else begin
      take_read     <= valid_e4 & ~identity_e4;
      take_identity <= valid_e4 & identity_e4;
      take_upper    <= valid_e5;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficients of pair (2,3)
  // ---------------------------------------------------------------------------
  logic        upper_clk;
  logic [63:0] upper_row;

  xtc_clock_gate u_gate_upper (
    .clk         (clk),
    .enable      (valid_e5),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_row <= take_identity ? identity_row[127:64] : row[127:64];
  end

  // ---------------------------------------------------------------------------
  // Sample operand, lines 0 and 1 then lines 2 and 3
  // ---------------------------------------------------------------------------
  logic        operand_clk;
  logic [63:0] operand_sample;

  xtc_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (valid_e4 | valid_e5),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_sample <= valid_e4 ? sample[63:0] : sample[127:64];
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 1: real products
  // ---------------------------------------------------------------------------
  logic               product_clk;
  logic [63:0]        operand_row;
  logic signed [31:0] product_ii [2];
  logic signed [31:0] product_qq [2];
  logic signed [31:0] product_iq [2];
  logic signed [31:0] product_qi [2];

  assign operand_row = ({64{take_read}} & row[63:0]) | ({64{take_identity}} & identity_row[63:0]) | ({64{take_upper}} & upper_row);

  xtc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_e5 | valid_e6),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    logic signed [15:0] coef_i;
    logic signed [15:0] coef_q;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    assign coef_i   = operand_row[32*m+31 -: 16];
    assign coef_q   = operand_row[32*m+15 -: 16];
    assign sample_i = operand_sample[32*m+31 -: 16];
    assign sample_q = operand_sample[32*m+15 -: 16];

    always_ff @(posedge product_clk) begin
      product_ii[m] <= coef_i * sample_i;
      product_qq[m] <= coef_q * sample_q;
      product_iq[m] <= coef_i * sample_q;
      product_qi[m] <= coef_q * sample_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 2: complex products summed over the pair
  // ---------------------------------------------------------------------------
  logic               pair_clk;
  logic signed [33:0] pair_sum_i;
  logic signed [33:0] pair_sum_q;
  logic signed [33:0] pair_next_i;
  logic signed [33:0] pair_next_q;

  assign pair_next_i = 34'(product_ii[0]) - 34'(product_qq[0]) + 34'(product_ii[1]) - 34'(product_qq[1]);
  assign pair_next_q = 34'(product_iq[0]) + 34'(product_qi[0]) + 34'(product_iq[1]) + 34'(product_qi[1]);

  xtc_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (valid_e6 | valid_e7),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum_i <= pair_next_i;
    pair_sum_q <= pair_next_q;
  end

  // ---------------------------------------------------------------------------
  // Pair (0,1) held while pair (2,3) completes
  // ---------------------------------------------------------------------------
  logic               first_clk;
  logic signed [33:0] first_sum_i;
  logic signed [33:0] first_sum_q;

  xtc_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (valid_e7),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_sum_i <= pair_sum_i;
    first_sum_q <= pair_sum_q;
  end

  // ---------------------------------------------------------------------------
  // Round half up and saturate
  // ---------------------------------------------------------------------------
  logic signed [34:0] total_i;
  logic signed [34:0] total_q;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;

  assign total_i   = 35'(first_sum_i) + 35'(pair_sum_i) + 35'sd8192;
  assign total_q   = 35'(first_sum_q) + 35'(pair_sum_q) + 35'sd8192;
  assign rounded_i = 21'(total_i >>> 14);
  assign rounded_q = 21'(total_q >>> 14);

  assign corrected = {saturate(rounded_i), saturate(rounded_q)};

endmodule
