// -----------------------------------------------------------------------------
// xtc_broadcast.sv : broadcast station to the four lanes (E2)
// -----------------------------------------------------------------------------
module xtc_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         vec_valid,
  input  logic [10:0]  vec_tone,
  input  logic [127:0] vec_data,
  input  logic [7:0]   vec_map,
  input  logic         vec_map_start,
  input  logic         clear_level_next,
  input  logic         clear_we_next,
  input  logic [10:0]  clear_addr,
  input  logic         clear_busy,
  input  logic         upd_valid,
  input  logic [7:0]   upd_map,
  input  logic         upd_hold,
  input  logic         upd_flag,
  input  logic         upd_read,
  input  logic [7:0]   upd_sign,
  input  logic [3:0]   upd_shift,
  input  logic [127:0] upd_data,
  input  logic [3:0]   adapt,
  input  logic [3:0]   coef_req,
  input  logic         coef_write,
  input  logic [1:0]   coef_col,
  input  logic [10:0]  coef_tone,
  input  logic [31:0]  coef_wdata,
  output logic         bc_valid,
  output logic [10:0]  bc_tone,
  output logic [127:0] bc_data,
  output logic [7:0]   bc_map,
  output logic         bc_hold,
  output logic         bc_map_start,
  output logic         bc_clear,
  output logic         bc_clear_we,
  output logic [10:0]  bc_clear_addr,
  output logic         bc_upd_valid,
  output logic [3:0]   bc_upd_fresh,
  output logic [7:0]   bc_upd_sign,
  output logic [3:0]   bc_upd_shift,
  output logic [127:0] bc_upd_data,
  output logic [3:0]   bc_adapt,
  output logic [3:0]   bc_coef_req,
  output logic         bc_coef_write,
  output logic [1:0]   bc_coef_col,
  output logic [10:0]  bc_coef_tone,
  output logic [31:0]  bc_coef_wdata
);

  // ---------------------------------------------------------------------------
  // Update bundle
  // ---------------------------------------------------------------------------
  // Signs are stored in port order and put in line order by the map that the
  // pass was sent with. A pass under a clear, or one whose bundle meets a
  // running clear, updates nothing; nor does a tone's first pass under a
  // changed map, whose sign flag the error store withholds.
  logic       upd_applies;
  logic [3:0] upd_fresh;
  logic [7:0] upd_line_sign;

  assign upd_applies = upd_valid && upd_flag && upd_read && !upd_hold && !clear_busy;
  assign upd_fresh   = {4{upd_applies}} & adapt;

  xtc_crossbar #(
    .WIDTH   (2),
    .INVERSE (1'b0)
  ) u_sign_crossbar (
    .port_map (upd_map),
    .in_data  (upd_sign),
    .out_data (upd_line_sign)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid      <= 1'b0;
      bc_clear      <= 1'b1;
      bc_clear_we   <= 1'b0;
      bc_clear_addr <= 11'd0;
      bc_upd_valid  <= 1'b0;
      bc_upd_fresh  <= 4'd0;
      bc_adapt      <= 4'd0;
      bc_coef_req   <= 4'd0;
    end else begin
      bc_valid      <= vec_valid;
      bc_clear      <= clear_level_next;
      bc_clear_we   <= clear_we_next;
      bc_clear_addr <= clear_addr;
      bc_upd_valid  <= upd_valid;
      bc_upd_fresh  <= upd_fresh;
      bc_adapt      <= adapt;
      bc_coef_req   <= coef_req;
    end
  end

  // ---------------------------------------------------------------------------
  // Current vector
  // ---------------------------------------------------------------------------
  logic vector_clk;

  xtc_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vec_valid),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    bc_tone <= vec_tone;
    bc_data <= vec_data;
    bc_map  <= vec_map;
    bc_hold      <= clear_level_next;
    bc_map_start <= vec_map_start;
  end

  // ---------------------------------------------------------------------------
  // Update data
  // ---------------------------------------------------------------------------
  logic update_clk;

  xtc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    bc_upd_sign  <= upd_line_sign;
    bc_upd_shift <= upd_shift;
    bc_upd_data  <= upd_data;
  end

  // ---------------------------------------------------------------------------
  // Coefficient access
  // ---------------------------------------------------------------------------
  logic access_clk;

  xtc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (|coef_req),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    bc_coef_write <= coef_write;
    bc_coef_col   <= coef_col;
    bc_coef_tone  <= coef_tone;
    bc_coef_wdata <= coef_wdata;
  end

endmodule
