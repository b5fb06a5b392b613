// -----------------------------------------------------------------------------
// xtc_lane.sv : lane partition, one line's canceller row
// -----------------------------------------------------------------------------
module xtc_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   lane_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         bc_valid,
  input  logic [10:0]  bc_tone,
  input  logic [127:0] bc_data,
  input  logic         bc_clear,
  input  logic         bc_clear_we,
  input  logic [10:0]  bc_clear_addr,
  input  logic         bc_upd_valid,
  input  logic         bc_upd_fresh,
  input  logic [1:0]   bc_upd_sign,
  input  logic [3:0]   bc_upd_shift,
  input  logic [127:0] bc_upd_data,
  input  logic         bc_adapt,
  input  logic         bc_coef_req,
  input  logic         bc_coef_write,
  input  logic [1:0]   bc_coef_col,
  input  logic [10:0]  bc_coef_tone,
  input  logic [31:0]  bc_coef_wdata,
  output logic         rt_valid,
  output logic [31:0]  rt_data,
  output logic         rt_coef_ack,
  output logic         rt_skip
);

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst_n;

  xtc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Input register (E3)
  // ---------------------------------------------------------------------------
  logic         valid_e3;
  logic         clear_e3;
  logic         clear_write_e3;
  logic         bundle_valid_e3;
  logic         bundle_fresh_e3;
  logic         adapt_e3;
  logic         coef_request_e3;
  logic [10:0]  tone_e3;
  logic [127:0] sample_e3;
  logic [10:0]  clear_address_e3;
  logic [1:0]   bundle_sign_e3;
  logic [3:0]   bundle_shift_e3;
  logic [127:0] bundle_data_e3;
  logic         coef_write_e3;
  logic [1:0]   coef_column_e3;
  logic [10:0]  coef_tone_e3;
  logic [31:0]  coef_data_e3;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3        <= 1'b0;
      clear_e3        <= 1'b0;
      clear_write_e3  <= 1'b0;
      bundle_valid_e3 <= 1'b0;
      bundle_fresh_e3 <= 1'b0;
      adapt_e3        <= 1'b0;
      coef_request_e3 <= 1'b0;
    end else begin
      valid_e3        <= bc_valid;
      clear_e3        <= bc_clear;
      clear_write_e3  <= bc_clear_we;
      bundle_valid_e3 <= bc_upd_valid;
      bundle_fresh_e3 <= bc_upd_fresh;
      adapt_e3        <= bc_adapt;
      coef_request_e3 <= bc_coef_req;
    end
  end

  always_ff @(posedge core_clk) begin
    tone_e3          <= bc_tone;
    sample_e3        <= bc_data;
    clear_address_e3 <= bc_clear_addr;
    bundle_sign_e3   <= bc_upd_sign;
    bundle_shift_e3  <= bc_upd_shift;
    bundle_data_e3   <= bc_upd_data;
    coef_write_e3    <= bc_coef_write;
    coef_column_e3   <= bc_coef_col;
    coef_tone_e3     <= bc_coef_tone;
    coef_data_e3     <= bc_coef_wdata;
  end

  // ---------------------------------------------------------------------------
  // Identity row of this lane
  // ---------------------------------------------------------------------------
  logic [127:0] identity_row;

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      identity_row[32*line +: 32] = (lane_id == 2'(line)) ? 32'h4000_0000 : 32'h0000_0000;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass pipeline control
  // ---------------------------------------------------------------------------
  logic valid_e4;
  logic valid_e5;
  logic valid_e6;
  logic valid_e7;
  logic valid_e8;
  logic identity_e4;
  logic identity_e5;
  logic operation_read_e4;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e4    <= 1'b0;
      valid_e5    <= 1'b0;
      valid_e6    <= 1'b0;
      valid_e7    <= 1'b0;
      valid_e8    <= 1'b0;
      identity_e4 <= 1'b0;
      identity_e5 <= 1'b0;
    end else begin
      valid_e4    <= valid_e3;
      valid_e5    <= valid_e4;
      valid_e6    <= valid_e5;
      valid_e7    <= valid_e6;
      valid_e8    <= valid_e7;
      identity_e4 <= clear_e3;
      identity_e5 <= identity_e4;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample and tone to the address stage (E4)
  // ---------------------------------------------------------------------------
  logic         sample_clk;
  logic [127:0] sample_e4;
  logic [10:0]  tone_e4;

  xtc_clock_gate u_gate_sample (
    .clk         (core_clk),
    .enable      (valid_e3),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_e4 <= sample_e3;
    tone_e4   <= tone_e3;
  end

  // ---------------------------------------------------------------------------
  // Coefficient access
  // ---------------------------------------------------------------------------
  logic         write_hit_e5;
  logic         operation;
  logic         operation_read;
  logic         access_write;
  logic [1:0]   access_column;
  logic [10:0]  access_tone;
  logic [31:0]  access_data;
  logic         ack_ready;
  logic         ack_send;
  logic         ring_written;
  logic         idle_cycle;
  logic [127:0] row_used_e5;

  assign idle_cycle = ~valid_e3 & ~clear_write_e3;
  assign ack_send   = ack_ready & ~valid_e8;

  xtc_lane_access u_access (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request        (coef_request_e3),
    .request_write  (coef_write_e3),
    .request_column (coef_column_e3),
    .request_tone   (coef_tone_e3),
    .request_data   (coef_data_e3),
    .pass_valid     (valid_e4),
    .pass_tone      (tone_e4),
    .idle_cycle     (idle_cycle),
    .row            (row_used_e5),
    .ring_written   (ring_written),
    .ack_taken      (ack_send),
    .write_hit      (write_hit_e5),
    .operation      (operation),
    .operation_read (operation_read),
    .access_write   (access_write),
    .access_column  (access_column),
    .access_tone    (access_tone),
    .access_data    (access_data),
    .ack_ready      (ack_ready)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_read_e4 <= 1'b0;
    end else begin
      operation_read_e4 <= operation_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient bank port
  // ---------------------------------------------------------------------------
  // Reads never wait. Clear writes, the timed-out access and queued
  // write-backs share the cycles without a read, in that order.
  logic         queue_request;
  logic [10:0]  queue_tone;
  logic [127:0] queue_row;
  logic [3:0]   queue_mask;
  logic         queue_write;
  logic         clear_cycle;
  logic         skip;
  logic [10:0]  bank_address;
  logic [127:0] write_row;
  logic [3:0]   write_mask;
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [63:0]  bank0_data;
  logic [63:0]  bank1_data;

  assign clear_cycle = clear_write_e3 & ~valid_e3;
  assign queue_write = queue_request & idle_cycle & ~operation;
  assign skip        = operation & queue_request;

  always_comb begin
    if (valid_e3) begin
      bank_address = tone_e3;
    end else if (clear_cycle) begin
      bank_address = clear_address_e3;
    end else if (operation) begin
      bank_address = access_tone;
    end else begin
      bank_address = queue_tone;
    end
  end

  always_comb begin
    if (clear_cycle) begin
      write_row  = identity_row;
      write_mask = 4'b1111;
    end else if (operation && access_write) begin
      write_row  = {4{access_data}};
      write_mask = 4'b0001 << access_column;
    end else if (queue_write) begin
      write_row  = queue_row;
      write_mask = queue_mask;
    end else begin
      write_row  = queue_row;
      write_mask = 4'b0000;
    end
  end

  assign bank_read[0]  = valid_e3 | (operation_read & ~access_column[1]);
  assign bank_read[1]  = valid_e3 | (operation_read & access_column[1]);
  assign bank_write[0] = |write_mask[1:0];
  assign bank_write[1] = |write_mask[3:2];

  // Bank 0 holds coefficients 0 and 1, bank 1 coefficients 2 and 3, the lower
  // line in the upper half of each word.
  xtc_sram_2048x64 u_bank0 (
    .clk        (core_clk),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address),
    .write_data ({write_row[31:0], write_row[63:32]}),
    .write_mask ({{32{write_mask[0]}}, {32{write_mask[1]}}}),
    .read_data  (bank0_data)
  );

  xtc_sram_2048x64 u_bank1 (
    .clk        (core_clk),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address),
    .write_data ({write_row[95:64], write_row[127:96]}),
    .write_mask ({{32{write_mask[2]}}, {32{write_mask[3]}}}),
    .read_data  (bank1_data)
  );

  // ---------------------------------------------------------------------------
  // Read register at the bank pins (E5)
  // ---------------------------------------------------------------------------
  logic         read_clk;
  logic [63:0]  read_bank0;
  logic [63:0]  read_bank1;
  logic [10:0]  tone_e5;
  logic [127:0] row_e5;

  xtc_clock_gate u_gate_read (
    .clk         (core_clk),
    .enable      (valid_e4 | operation_read_e4),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank0 <= bank0_data;
    read_bank1 <= bank1_data;
    tone_e5    <= tone_e4;
  end

  assign row_e5 = {read_bank1[31:0], read_bank1[63:32], read_bank0[31:0], read_bank0[63:32]};

  // The banks hold unknown data until the clear has passed, so rows read while
  // it runs are replaced here, behind the register, by a select that is always
  // known.
  assign row_used_e5 = identity_e5 ? identity_row : row_e5;

  // ---------------------------------------------------------------------------
  // Complex multiply-accumulate (E6 to E8)
  // ---------------------------------------------------------------------------
  logic [31:0] corrected;

  xtc_lane_mac u_mac (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_e4     (valid_e4),
    .valid_e5     (valid_e5),
    .valid_e6     (valid_e6),
    .valid_e7     (valid_e7),
    .identity_e4  (identity_e4),
    .row          (row_e5),
    .identity_row (identity_row),
    .sample       (sample_e4),
    .corrected    (corrected)
  );

  // ---------------------------------------------------------------------------
  // Row FIFO and update
  // ---------------------------------------------------------------------------
  logic [140:0] held_entry;

  xtc_lane_row_fifo #(
    .DEPTH (8),
    .WIDTH (141)
  ) u_row_fifo (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (valid_e5),
    .push_data ({write_hit_e5, identity_e5, tone_e5, row_e5}),
    .pop       (bundle_valid_e3),
    .head_data (held_entry)
  );

  xtc_lane_update u_update (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .adapt         (adapt_e3),
    .clear         (clear_e3),
    .bundle_valid  (bundle_valid_e3),
    .bundle_fresh  (bundle_fresh_e3),
    .bundle_sign   (bundle_sign_e3),
    .bundle_shift  (bundle_shift_e3),
    .bundle_data   (bundle_data_e3),
    .held_row      (held_entry[127:0]),
    .held_tone     (held_entry[138:128]),
    .held_identity (held_entry[139]),
    .held_ring     (held_entry[140]),
    .identity_row  (identity_row),
    .ring_column   (access_column),
    .ring_data     (access_data),
    .write_slot    (idle_cycle & ~operation),
    .write_drop    (operation),
    .write_request (queue_request),
    .write_tone    (queue_tone),
    .write_data    (queue_row),
    .write_mask    (queue_mask),
    .write_ring    (ring_written)
  );

  // ---------------------------------------------------------------------------
  // Output register (E9)
  // ---------------------------------------------------------------------------
  logic output_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid    <= 1'b0;
      rt_coef_ack <= 1'b0;
      rt_skip     <= 1'b0;
    end else begin
      rt_valid    <= valid_e8;
      rt_coef_ack <= ack_send;
      rt_skip     <= skip;
    end
  end

  xtc_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (valid_e8 | ack_send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rt_data <= valid_e8 ? corrected : access_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  tone_spacing : assert property (@(posedge core_clk) disable iff (!rst_n) valid_e3 |-> !valid_e4);
  clear_without_tone : assert property (@(posedge core_clk) disable iff (!rst_n) clear_write_e3 |-> !valid_e3);
  no_access_in_clear : assert property (@(posedge core_clk) disable iff (!rst_n) coef_request_e3 |-> !clear_e3);

endmodule
