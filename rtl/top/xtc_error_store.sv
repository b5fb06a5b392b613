// -----------------------------------------------------------------------------
// xtc_error_store.sv : error-sign store, write buffer and flags
// -----------------------------------------------------------------------------
module xtc_error_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sign_valid,
  input  logic [10:0] sign_tone,
  input  logic [7:0]  sign_data,
  input  logic        clear_busy,
  input  logic        clear_flush,
  input  logic        bc_clear_we,
  input  logic [10:0] bc_clear_addr,
  input  logic        read_valid,
  input  logic [9:0]  read_word,
  input  logic        use_valid,
  input  logic [10:0] use_tone,
  input  logic        use_map_start,
  input  logic        use_upper,
  output logic        err_drop,
  output logic        upd_flag,
  output logic        upd_read,
  output logic [7:0]  upd_sign
);

  // ---------------------------------------------------------------------------
  // SRAM schedule
  // ---------------------------------------------------------------------------
  // Word w holds tone 2w in [7:0] and tone 2w+1 in [15:8]. A pass reads at
  // E11. Clear writes land one edge after their clear slot, when no read can
  // be made, and buffered writes take the remaining free edges.
  logic        buffer_valid [2];
  logic [10:0] buffer_tone  [2];
  logic [7:0]  buffer_sign  [2];

  logic        sram_read;
  logic        sram_write;
  logic        clear_write;
  logic        drain;
  logic [9:0]  sram_address;
  logic [15:0] sram_write_data;
  logic [15:0] sram_write_mask;
  logic [15:0] sram_read_data;
  logic        write_upper;

  assign sram_read   = read_valid && !clear_busy;
  assign clear_write = bc_clear_we;
  assign drain       = buffer_valid[0] && !sram_read && !clear_write;
  assign sram_write  = clear_write || drain;

  always_comb begin
    if (sram_read) begin
      sram_address = read_word;
    end else if (clear_write) begin
      sram_address = bc_clear_addr[10:1];
    end else begin
      sram_address = buffer_tone[0][10:1];
    end
  end

  assign write_upper     = clear_write ? bc_clear_addr[0] : buffer_tone[0][0];
  assign sram_write_mask = write_upper ? 16'hFF00 : 16'h00FF;
  assign sram_write_data = clear_write ? 16'd0 : {buffer_sign[0], buffer_sign[0]};

  xtc_sram_1024x16 u_sram (
    .clk        (clk),
    .read       (sram_read),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask (sram_write_mask),
    .read_data  (sram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------
  // Entry 0 is the oldest. A return that finds no entry free after this
  // edge's drain is dropped and counted.
  logic       offered;
  logic       accept;
  logic       drop;
  logic [1:0] kept;

  assign offered = sign_valid && !clear_busy;
  assign accept  = offered && (!buffer_valid[1] || drain);
  assign drop    = offered && !accept;
  assign kept    = 2'(buffer_valid[0]) + 2'(buffer_valid[1]) - 2'(drain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
      err_drop        <= 1'b0;
    end else begin
      err_drop <= drop;
      if (clear_flush) begin
        buffer_valid[0] <= 1'b0;
        buffer_valid[1] <= 1'b0;
      end else begin
        buffer_valid[0] <= (kept != 2'd0) || accept;
        buffer_valid[1] <= (kept == 2'd2) || (accept && (kept == 2'd1));
      end
    end
  end

  logic buffer_clk;

  xtc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (accept || drain),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (drain) begin
      buffer_tone[0] <= buffer_tone[1];
      buffer_sign[0] <= buffer_sign[1];
    end
    if (accept && (kept == 2'd0)) begin
      buffer_tone[0] <= sign_tone;
      buffer_sign[0] <= sign_data;
    end
    if (accept && (kept == 2'd1)) begin
      buffer_tone[1] <= sign_tone;
      buffer_sign[1] <= sign_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Sign-received and map flags
  // ---------------------------------------------------------------------------
  logic stored_flag;
  logic same_map;

  xtc_sign_flags u_flags (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear_all     (clear_flush),
    .set_valid     (accept),
    .set_tone      (sign_tone),
    .use_valid     (use_valid),
    .use_tone      (use_tone),
    .use_map_start (use_map_start),
    .use_flag      (stored_flag),
    .use_same_map  (same_map)
  );

  // ---------------------------------------------------------------------------
  // Forwarding (E11 to E12)
  // ---------------------------------------------------------------------------
  // The read at E11 misses what is still buffered and the return captured at
  // E11 itself, which meets the deadline. The newest of these wins.
  logic       hit_pin;
  logic       hit_newer;
  logic       hit_older;
  logic       forward_hit;
  logic [7:0] forward_sign;

  assign hit_pin     = accept && (sign_tone == use_tone);
  assign hit_newer   = buffer_valid[1] && (buffer_tone[1] == use_tone);
  assign hit_older   = buffer_valid[0] && (buffer_tone[0] == use_tone);
  assign forward_hit = hit_pin || hit_newer || hit_older;

  always_comb begin
    if (hit_pin) begin
      forward_sign = sign_data;
    end else if (hit_newer) begin
      forward_sign = buffer_sign[1];
    end else begin
      forward_sign = buffer_sign[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read register (E12)
  // ---------------------------------------------------------------------------
  logic        read_done;
  logic        use_clk;
  logic        flag_q;
  logic        read_q;
  logic        forward_hit_q;
  logic [7:0]  forward_sign_q;
  logic [15:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_read;
    end
  end

  xtc_clock_gate u_use_gate (
    .clk         (clk),
    .enable      (use_valid),
    .test_enable (scan_en),
    .gated_clk   (use_clk)
  );

  always_ff @(posedge use_clk) begin
    flag_q         <= (stored_flag || hit_pin) && same_map;
    read_q         <= read_done;
    forward_hit_q  <= forward_hit;
    forward_sign_q <= forward_sign;
    read_data_q    <= sram_read_data;
  end

  assign upd_flag = flag_q;
  assign upd_read = read_q;
  assign upd_sign = forward_hit_q ? forward_sign_q : (use_upper ? read_data_q[15:8] : read_data_q[7:0]);

endmodule
