// -----------------------------------------------------------------------------
// xtc_top.sv : crosstalk canceller top level
// -----------------------------------------------------------------------------
module xtc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fft_valid,
  input  logic         fft_first,
  input  logic [10:0]  fft_tone,
  input  logic [127:0] fft_data,
  output logic         out_valid,
  output logic [10:0]  out_tone,
  output logic [127:0] out_data,
  input  logic         err_valid,
  input  logic [10:0]  err_tone,
  input  logic [7:0]   err_sign,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0]  scan_out
);

  // The top's own chains are stitched after placement. Lane chains pass through.
  assign scan_out[4:0] = 5'd0;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic rst_n;

  xtc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // The reset net is kept off data paths, so the ready level has its own flop.
  logic core_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_address;
  logic [31:0] ring_req_data;
  logic        ring_ack;
  logic        ring_busy;
  logic        ring_resp_error;
  logic [31:0] ring_resp_data;

  xtc_ring_slave u_ring_slave (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .core_ready  (core_ready),
    .req         (ring_req),
    .req_write   (ring_req_write),
    .req_address (ring_req_address),
    .req_data    (ring_req_data),
    .ack         (ring_ack),
    .busy        (ring_busy),
    .resp_error  (ring_resp_error),
    .resp_data   (ring_resp_data)
  );

  logic        host_req;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_rdata;

  xtc_ring_bridge u_ring_bridge (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .req          (ring_req),
    .req_write    (ring_req_write),
    .req_address  (ring_req_address),
    .req_data     (ring_req_data),
    .ack          (ring_ack),
    .busy         (ring_busy),
    .resp_error   (ring_resp_error),
    .resp_data    (ring_resp_data),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_address (host_address),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [3:0]   adapt;
  logic         clear_start;
  logic         clear_busy;
  logic [7:0]   port_map;
  logic         map_pending;
  logic [19:0]  skew;
  logic         skew_pending;
  logic [87:0]  band_edge;
  logic [31:0]  band_shift;
  logic [3:0]   coef_req;
  logic         coef_write;
  logic [1:0]   coef_col;
  logic [10:0]  coef_tone;
  logic [31:0]  coef_wdata;
  logic [3:0]   coef_ack;
  logic [127:0] coef_rdata;
  logic [3:0]   skip_pulse;
  logic         err_drop;

  xtc_regs u_regs (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .scan_en      (scan_en),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_address (host_address),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .adapt        (adapt),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .port_map     (port_map),
    .map_pending  (map_pending),
    .skew         (skew),
    .skew_pending (skew_pending),
    .band_edge    (band_edge),
    .band_shift   (band_shift),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_col     (coef_col),
    .coef_tone    (coef_tone),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .skip_pulse   (skip_pulse),
    .err_drop     (err_drop)
  );

  // ---------------------------------------------------------------------------
  // Input pin registers (E0)
  // ---------------------------------------------------------------------------
  logic         in_valid;
  logic         in_first;
  logic [10:0]  in_tone;
  logic [127:0] in_data;
  logic         sign_valid;
  logic [10:0]  sign_tone;
  logic [7:0]   sign_data;

  xtc_input_stage u_input_stage (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_tone   (fft_tone),
    .fft_data   (fft_data),
    .err_valid  (err_valid),
    .err_tone   (err_tone),
    .err_sign   (err_sign),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_tone    (in_tone),
    .in_data    (in_data),
    .sign_valid (sign_valid),
    .sign_tone  (sign_tone),
    .sign_data  (sign_data)
  );

  // ---------------------------------------------------------------------------
  // Alignment and map (E1)
  // ---------------------------------------------------------------------------
  logic         vec_valid;
  logic [10:0]  vec_tone;
  logic [127:0] vec_data;
  logic [7:0]   vec_map;
  logic         vec_map_start;

  xtc_align u_align (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_tone      (in_tone),
    .in_data      (in_data),
    .skew         (skew),
    .port_map     (port_map),
    .skew_pending (skew_pending),
    .map_pending  (map_pending),
    .vec_valid    (vec_valid),
    .vec_tone     (vec_tone),
    .vec_data     (vec_data),
    .vec_map      (vec_map),
    .vec_map_start (vec_map_start)
  );

  // ---------------------------------------------------------------------------
  // Clear sequence
  // ---------------------------------------------------------------------------
  logic        clear_we_next;
  logic [10:0] clear_addr;
  logic        clear_level_next;
  logic        clear_flush;
  logic        bc_clear;
  logic        bc_clear_we;
  logic [10:0] bc_clear_addr;

  xtc_clear u_clear (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .clear_start      (clear_start),
    .vec_valid        (vec_valid),
    .bc_clear         (bc_clear),
    .bc_clear_we      (bc_clear_we),
    .clear_we_next    (clear_we_next),
    .clear_addr       (clear_addr),
    .clear_level_next (clear_level_next),
    .clear_busy       (clear_busy),
    .clear_flush      (clear_flush)
  );

  // ---------------------------------------------------------------------------
  // Broadcast station (E2)
  // ---------------------------------------------------------------------------
  logic         bc_valid;
  logic [10:0]  bc_tone;
  logic [127:0] bc_data;
  logic [7:0]   bc_map;
  logic         bc_hold;
  logic         bc_map_start;
  logic         bc_upd_valid;
  logic [3:0]   bc_upd_fresh;
  logic [7:0]   bc_upd_sign;
  logic [3:0]   bc_upd_shift;
  logic [127:0] bc_upd_data;
  logic [3:0]   bc_adapt;
  logic [3:0]   bc_coef_req;
  logic         bc_coef_write;
  logic [1:0]   bc_coef_col;
  logic [10:0]  bc_coef_tone;
  logic [31:0]  bc_coef_wdata;

  logic         valid_e12;
  logic         upper_e12;
  logic [7:0]   map_e12;
  logic         hold_e12;
  logic         upd_flag;
  logic         upd_read;
  logic [7:0]   upd_sign;
  logic [3:0]   upd_shift;
  logic [127:0] prev_data;

  xtc_broadcast u_broadcast (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .vec_valid        (vec_valid),
    .vec_tone         (vec_tone),
    .vec_data         (vec_data),
    .vec_map          (vec_map),
    .vec_map_start    (vec_map_start),
    .clear_level_next (clear_level_next),
    .clear_we_next    (clear_we_next),
    .clear_addr       (clear_addr),
    .clear_busy       (clear_busy),
    .upd_valid        (valid_e12),
    .upd_map          (map_e12),
    .upd_hold         (hold_e12),
    .upd_flag         (upd_flag),
    .upd_read         (upd_read),
    .upd_sign         (upd_sign),
    .upd_shift        (upd_shift),
    .upd_data         (prev_data),
    .adapt            (adapt),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_col         (coef_col),
    .coef_tone        (coef_tone),
    .coef_wdata       (coef_wdata),
    .bc_valid         (bc_valid),
    .bc_tone          (bc_tone),
    .bc_data          (bc_data),
    .bc_map           (bc_map),
    .bc_hold          (bc_hold),
    .bc_map_start     (bc_map_start),
    .bc_clear         (bc_clear),
    .bc_clear_we      (bc_clear_we),
    .bc_clear_addr    (bc_clear_addr),
    .bc_upd_valid     (bc_upd_valid),
    .bc_upd_fresh     (bc_upd_fresh),
    .bc_upd_sign      (bc_upd_sign),
    .bc_upd_shift     (bc_upd_shift),
    .bc_upd_data      (bc_upd_data),
    .bc_adapt         (bc_adapt),
    .bc_coef_req      (bc_coef_req),
    .bc_coef_write    (bc_coef_write),
    .bc_coef_col      (bc_coef_col),
    .bc_coef_tone     (bc_coef_tone),
    .bc_coef_wdata    (bc_coef_wdata)
  );

  // ---------------------------------------------------------------------------
  // Pass tags (E3 to E12)
  // ---------------------------------------------------------------------------
  logic        valid_e3;
  logic        valid_e10;
  logic [10:0] tone_e10;
  logic [7:0]  map_e10;
  logic        valid_e11;
  logic [10:0] tone_e11;
  logic        start_e11;

  xtc_pass_pipe u_pass_pipe (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_tone   (bc_tone),
    .bc_map    (bc_map),
    .bc_hold   (bc_hold),
    .bc_start  (bc_map_start),
    .valid_e3  (valid_e3),
    .valid_e10 (valid_e10),
    .tone_e10  (tone_e10),
    .map_e10   (map_e10),
    .valid_e11 (valid_e11),
    .tone_e11  (tone_e11),
    .start_e11 (start_e11),
    .valid_e12 (valid_e12),
    .upper_e12 (upper_e12),
    .map_e12   (map_e12),
    .hold_e12  (hold_e12)
  );

  // ---------------------------------------------------------------------------
  // History store
  // ---------------------------------------------------------------------------
  xtc_history u_history (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .vec_valid        (vec_valid),
    .vec_tone         (vec_tone),
    .clear_level_next (clear_level_next),
    .bc_valid         (bc_valid),
    .bc_tone          (bc_tone),
    .bc_data          (bc_data),
    .bc_clear_we      (bc_clear_we),
    .bc_clear_addr    (bc_clear_addr),
    .push             (valid_e3),
    .pop              (valid_e12),
    .prev_data        (prev_data)
  );

  // ---------------------------------------------------------------------------
  // Error-sign store
  // ---------------------------------------------------------------------------
  xtc_error_store u_error_store (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sign_valid    (sign_valid),
    .sign_tone     (sign_tone),
    .sign_data     (sign_data),
    .clear_busy    (clear_busy),
    .clear_flush   (clear_flush),
    .bc_clear_we   (bc_clear_we),
    .bc_clear_addr (bc_clear_addr),
    .read_valid    (valid_e10),
    .read_word     (tone_e10[10:1]),
    .use_valid     (valid_e11),
    .use_tone      (tone_e11),
    .use_map_start (start_e11),
    .use_upper     (upper_e12),
    .err_drop      (err_drop),
    .upd_flag      (upd_flag),
    .upd_read      (upd_read),
    .upd_sign      (upd_sign)
  );

  // ---------------------------------------------------------------------------
  // Step shift
  // ---------------------------------------------------------------------------
  xtc_band u_band (
    .clk        (core_clk),
    .enable     (valid_e11),
    .tone       (tone_e11),
    .band_edge  (band_edge),
    .band_shift (band_shift),
    .shift      (upd_shift)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [3:0]   rt_valid;
  logic [127:0] rt_data;
  logic [3:0]   rt_coef_ack;
  logic [3:0]   rt_skip;

  xtc_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (2'd0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[6:5]),
    .scan_out      (scan_out[6:5]),
    .bc_valid      (bc_valid),
    .bc_tone       (bc_tone),
    .bc_data       (bc_data),
    .bc_clear      (bc_clear),
    .bc_clear_we   (bc_clear_we),
    .bc_clear_addr (bc_clear_addr),
    .bc_upd_valid  (bc_upd_valid),
    .bc_upd_fresh  (bc_upd_fresh[0]),
    .bc_upd_sign   (bc_upd_sign[1:0]),
    .bc_upd_shift  (bc_upd_shift),
    .bc_upd_data   (bc_upd_data),
    .bc_adapt      (bc_adapt[0]),
    .bc_coef_req   (bc_coef_req[0]),
    .bc_coef_write (bc_coef_write),
    .bc_coef_col   (bc_coef_col),
    .bc_coef_tone  (bc_coef_tone),
    .bc_coef_wdata (bc_coef_wdata),
    .rt_valid      (rt_valid[0]),
    .rt_data       (rt_data[31:0]),
    .rt_coef_ack   (rt_coef_ack[0]),
    .rt_skip       (rt_skip[0])
  );

  xtc_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (2'd1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8:7]),
    .scan_out      (scan_out[8:7]),
    .bc_valid      (bc_valid),
    .bc_tone       (bc_tone),
    .bc_data       (bc_data),
    .bc_clear      (bc_clear),
    .bc_clear_we   (bc_clear_we),
    .bc_clear_addr (bc_clear_addr),
    .bc_upd_valid  (bc_upd_valid),
    .bc_upd_fresh  (bc_upd_fresh[1]),
    .bc_upd_sign   (bc_upd_sign[3:2]),
    .bc_upd_shift  (bc_upd_shift),
    .bc_upd_data   (bc_upd_data),
    .bc_adapt      (bc_adapt[1]),
    .bc_coef_req   (bc_coef_req[1]),
    .bc_coef_write (bc_coef_write),
    .bc_coef_col   (bc_coef_col),
    .bc_coef_tone  (bc_coef_tone),
    .bc_coef_wdata (bc_coef_wdata),
    .rt_valid      (rt_valid[1]),
    .rt_data       (rt_data[63:32]),
    .rt_coef_ack   (rt_coef_ack[1]),
    .rt_skip       (rt_skip[1])
  );

  xtc_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (2'd2),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[10:9]),
    .scan_out      (scan_out[10:9]),
    .bc_valid      (bc_valid),
    .bc_tone       (bc_tone),
    .bc_data       (bc_data),
    .bc_clear      (bc_clear),
    .bc_clear_we   (bc_clear_we),
    .bc_clear_addr (bc_clear_addr),
    .bc_upd_valid  (bc_upd_valid),
    .bc_upd_fresh  (bc_upd_fresh[2]),
    .bc_upd_sign   (bc_upd_sign[5:4]),
    .bc_upd_shift  (bc_upd_shift),
    .bc_upd_data   (bc_upd_data),
    .bc_adapt      (bc_adapt[2]),
    .bc_coef_req   (bc_coef_req[2]),
    .bc_coef_write (bc_coef_write),
    .bc_coef_col   (bc_coef_col),
    .bc_coef_tone  (bc_coef_tone),
    .bc_coef_wdata (bc_coef_wdata),
    .rt_valid      (rt_valid[2]),
    .rt_data       (rt_data[95:64]),
    .rt_coef_ack   (rt_coef_ack[2]),
    .rt_skip       (rt_skip[2])
  );

  xtc_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (2'd3),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[12:11]),
    .scan_out      (scan_out[12:11]),
    .bc_valid      (bc_valid),
    .bc_tone       (bc_tone),
    .bc_data       (bc_data),
    .bc_clear      (bc_clear),
    .bc_clear_we   (bc_clear_we),
    .bc_clear_addr (bc_clear_addr),
    .bc_upd_valid  (bc_upd_valid),
    .bc_upd_fresh  (bc_upd_fresh[3]),
    .bc_upd_sign   (bc_upd_sign[7:6]),
    .bc_upd_shift  (bc_upd_shift),
    .bc_upd_data   (bc_upd_data),
    .bc_adapt      (bc_adapt[3]),
    .bc_coef_req   (bc_coef_req[3]),
    .bc_coef_write (bc_coef_write),
    .bc_coef_col   (bc_coef_col),
    .bc_coef_tone  (bc_coef_tone),
    .bc_coef_wdata (bc_coef_wdata),
    .rt_valid      (rt_valid[3]),
    .rt_data       (rt_data[127:96]),
    .rt_coef_ack   (rt_coef_ack[3]),
    .rt_skip       (rt_skip[3])
  );

  // ---------------------------------------------------------------------------
  // Return and output pins (E10, E11)
  // ---------------------------------------------------------------------------
  xtc_return u_return (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rt_valid    (rt_valid),
    .rt_data     (rt_data),
    .rt_coef_ack (rt_coef_ack),
    .rt_skip     (rt_skip),
    .pass_valid  (valid_e10),
    .pass_tone   (tone_e10),
    .pass_map    (map_e10),
    .out_valid   (out_valid),
    .out_tone    (out_tone),
    .out_data    (out_data),
    .coef_ack    (coef_ack),
    .coef_rdata  (coef_rdata),
    .skip_pulse  (skip_pulse)
  );

endmodule
