// -----------------------------------------------------------------------------
// xtc_return.sv : return station, inverse crossbar, output pins
// -----------------------------------------------------------------------------
module xtc_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   rt_valid,
  input  logic [127:0] rt_data,
  input  logic [3:0]   rt_coef_ack,
  input  logic [3:0]   rt_skip,
  input  logic         pass_valid,
  input  logic [10:0]  pass_tone,
  input  logic [7:0]   pass_map,
  output logic         out_valid,
  output logic [10:0]  out_tone,
  output logic [127:0] out_data,
  output logic [3:0]   coef_ack,
  output logic [127:0] coef_rdata,
  output logic [3:0]   skip_pulse
);

  // ---------------------------------------------------------------------------
  // Return station (E10)
  // ---------------------------------------------------------------------------
  logic [127:0] return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ack   <= 4'd0;
      skip_pulse <= 4'd0;
    end else begin
      coef_ack   <= rt_coef_ack;
      skip_pulse <= rt_skip;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_lane
    logic        lane_clk;
    logic [31:0] data_q;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rt_valid[v] || rt_coef_ack[v]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= rt_data[32*v +: 32];
    end

    assign return_data[32*v +: 32] = data_q;
  end

  assign coef_rdata = return_data;

  // ---------------------------------------------------------------------------
  // Output pin register (E11)
  // ---------------------------------------------------------------------------
  // Each vector returns to port order under the map that it was sent with.
  logic [127:0] port_data;

  xtc_crossbar #(
    .WIDTH   (32),
    .INVERSE (1'b1)
  ) u_inverse_crossbar (
    .port_map (pass_map),
    .in_data  (return_data),
    .out_data (port_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pass_valid;
    end
  end

  logic output_clk;

  xtc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_tone <= pass_tone;
    out_data <= port_data;
  end

endmodule
