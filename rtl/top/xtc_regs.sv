// -----------------------------------------------------------------------------
// xtc_regs.sv : control registers and coefficient access sequencing
// -----------------------------------------------------------------------------
module xtc_regs (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:0]  host_address,
  input  logic [31:0]  host_wdata,
  output logic         host_done,
  output logic         host_error,
  output logic [31:0]  host_rdata,
  output logic [3:0]   adapt,
  output logic         clear_start,
  input  logic         clear_busy,
  output logic [7:0]   port_map,
  input  logic         map_pending,
  output logic [19:0]  skew,
  input  logic         skew_pending,
  output logic [87:0]  band_edge,
  output logic [31:0]  band_shift,
  output logic [3:0]   coef_req,
  output logic         coef_write,
  output logic [1:0]   coef_col,
  output logic [10:0]  coef_tone,
  output logic [31:0]  coef_wdata,
  input  logic [3:0]   coef_ack,
  input  logic [127:0] coef_rdata,
  input  logic [3:0]   skip_pulse,
  input  logic         err_drop
);

  // ===========================================================================
  // Address map
  // ===========================================================================
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_PORT_MAP    = 16'h000C;
  localparam logic [15:0] ADDR_SKEW        = 16'h0010;
  localparam logic [15:0] ADDR_SKIPPED     = 16'h0040;
  localparam logic [15:0] ADDR_ERR_DROPPED = 16'h0044;

  localparam logic [23:0] ID_PREFIX        = 24'h585443;
  localparam logic [7:0]  PORT_MAP_RESET   = 8'hE4;
  localparam logic [10:0] BAND_EDGE_RESET  = 11'd2047;
  localparam logic [3:0]  BAND_SHIFT_RESET = 4'd8;

  // ===========================================================================
  // Decode
  // ===========================================================================
  logic       is_id;
  logic       is_control;
  logic       is_status;
  logic       is_port_map;
  logic       is_skew;
  logic       is_band;
  logic       is_skipped;
  logic       is_dropped;
  logic       is_coef;
  logic [2:0] band_index;

  assign is_id       = (host_address == ADDR_ID);
  assign is_control  = (host_address == ADDR_CONTROL);
  assign is_status   = (host_address == ADDR_STATUS);
  assign is_port_map = (host_address == ADDR_PORT_MAP);
  assign is_skew     = (host_address == ADDR_SKEW);
  assign is_band     = (host_address[15:5] == 11'd1) && (host_address[1:0] == 2'd0);
  assign is_skipped  = (host_address == ADDR_SKIPPED);
  assign is_dropped  = (host_address == ADDR_ERR_DROPPED);
  assign is_coef     = host_address[15];
  assign band_index  = host_address[4:2];

  // ===========================================================================
  // Write checks
  // ===========================================================================
  logic map_valid;
  logic skew_valid;

  always_comb begin
    map_valid = 1'b1;
    for (int i = 0; i < 4; i++) begin
      for (int k = i + 1; k < 4; k++) begin
        if (host_wdata[2*i +: 2] == host_wdata[2*k +: 2]) begin
          map_valid = 1'b0;
        end
      end
    end
  end

  always_comb begin
    skew_valid = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (host_wdata[5*p +: 5] > 5'd16) begin
        skew_valid = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Version straps
  // ===========================================================================
  logic [7:0] version;

  // The version byte stays a port of a kept module rather than a constant
  // here, so that synthesis cannot fold it into the read multiplexer and a
  // metal-only release can change it at the strap cells.
  xtc_version_straps u_version_straps (
    .version (version)
  );

  // ===========================================================================
  // Register access outcome
  // ===========================================================================
  logic        register_access;
  logic        write_control;
  logic        write_port_map;
  logic        write_skew;
  logic        write_band;
  logic        write_skipped;
  logic        write_dropped;
  logic        access_error;
  logic [31:0] read_value;
  logic [15:0] skipped_count;
  logic [15:0] dropped_count;
  logic        drop_seen;

  assign register_access = host_req && !is_coef;
  assign write_control   = register_access && host_write && is_control;
  assign write_port_map  = register_access && host_write && is_port_map && map_valid;
  assign write_skew      = register_access && host_write && is_skew && skew_valid;
  assign write_band      = register_access && host_write && is_band;
  assign write_skipped   = register_access && host_write && is_skipped;
  assign write_dropped   = register_access && host_write && is_dropped;

  always_comb begin
    access_error = 1'b0;
    read_value   = 32'd0;
    if (is_id) begin
      access_error = host_write;
      read_value   = {ID_PREFIX, version};
    end else if (is_control) begin
      read_value   = {28'd0, adapt};
    end else if (is_status) begin
      access_error = host_write;
      read_value   = {28'd0, drop_seen, skew_pending, map_pending, clear_busy};
    end else if (is_port_map) begin
      access_error = host_write && !map_valid;
      read_value   = {24'd0, port_map};
    end else if (is_skew) begin
      access_error = host_write && !skew_valid;
      read_value   = {12'd0, skew};
    end else if (is_band) begin
      read_value   = {12'd0, band_shift[4*band_index +: 4], 5'd0, band_edge[11*band_index +: 11]};
    end else if (is_skipped) begin
      read_value   = {16'd0, skipped_count};
    end else if (is_dropped) begin
      read_value   = {16'd0, dropped_count};
    end else begin
      access_error = 1'b1;
    end
    if (host_write) begin
      read_value   = 32'd0;
    end
  end

  // ===========================================================================
  // Configuration registers
  // ===========================================================================
  logic config_clk;
  logic config_enable;

  // The gate also opens during reset, so that the reset values are loaded on
  // a clock edge even where a simulator starts with the reset already low.
  assign config_enable = write_control || write_port_map || write_skew || write_band || !core_rst_n;

  xtc_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adapt <= 4'd0;
    end else if (write_control) begin
      adapt <= host_wdata[3:0];
    end
  end

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_map <= PORT_MAP_RESET;
    end else if (write_port_map) begin
      port_map <= host_wdata[7:0];
    end
  end

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skew <= 20'd0;
    end else if (write_skew) begin
      skew <= host_wdata[19:0];
    end
  end

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      band_edge  <= {8{BAND_EDGE_RESET}};
      band_shift <= {8{BAND_SHIFT_RESET}};
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (write_band && band_index == 3'(b)) begin
          band_edge[11*b +: 11] <= host_wdata[10:0];
          band_shift[4*b +: 4]  <= host_wdata[19:16];
        end
      end
    end
  end

  // A clear command while one runs is dropped here, so the clear sequence
  // never sees a start pulse during its own run.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_start <= 1'b0;
    end else begin
      clear_start <= write_control && host_wdata[8] && !clear_busy;
    end
  end

  // ===========================================================================
  // Event counters
  // ===========================================================================
  logic [2:0]  skip_events;
  logic [16:0] skipped_sum;
  logic [16:0] dropped_sum;
  logic [17:0] skipped_left;
  logic [17:0] dropped_left;
  logic [15:0] skipped_next;
  logic [15:0] dropped_next;

  assign skip_events = 3'(skip_pulse[0]) + 3'(skip_pulse[1]) + 3'(skip_pulse[2]) + 3'(skip_pulse[3]);
  assign skipped_sum = {1'b0, skipped_count} + {14'd0, skip_events};
  assign dropped_sum = {1'b0, dropped_count} + {16'd0, err_drop};

  // A write takes its data off the count in the same edge as the events,
  // so events that arrive while firmware writes back what it read are kept.
  // The difference is formed from the held write data on every cycle, as
  // one sum of three terms, and chosen by the decoded write only at the
  // end, so that neither the address decode nor a second carry chain lies
  // on the borrow chain.
  assign skipped_left = {2'b00, skipped_count} + {15'd0, skip_events} - {2'b00, host_wdata[15:0]};
  assign dropped_left = {2'b00, dropped_count} + {17'd0, err_drop} - {2'b00, host_wdata[15:0]};

  // Below zero the count stops at zero, above 0xFFFF at 0xFFFF.
  always_comb begin
    skipped_next = skipped_sum[16] ? 16'hFFFF : skipped_sum[15:0];
    dropped_next = dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    if (write_skipped) begin
      skipped_next = skipped_left[17] ? 16'h0000 : (skipped_left[16] ? 16'hFFFF : skipped_left[15:0]);
    end
    if (write_dropped) begin
      dropped_next = dropped_left[17] ? 16'h0000 : (dropped_left[16] ? 16'hFFFF : dropped_left[15:0]);
    end
  end

  // A skip comes only from the one outstanding coefficient access, which has
  // ended before the next register access starts, so no skip can meet a
  // write to SKIPPED.
  skip_apart_from_write : assert property (@(posedge core_clk) disable iff (!core_rst_n) write_skipped |-> skip_events == 3'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skipped_count <= 16'd0;
      dropped_count <= 16'd0;
    end else begin
      skipped_count <= skipped_next;
      dropped_count <= dropped_next;
    end
  end

  // ===========================================================================
  // Drop flag
  // ===========================================================================
  logic clear_drop_seen;

  // Firmware clears the flag with bit 31 before it reads ERR_DROPPED and
  // writes the count back, so a drop in between sets it again. A write
  // without bit 31 leaves it, and a drop at the clearing edge wins.
  assign clear_drop_seen = write_dropped && host_wdata[31];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= err_drop || (drop_seen && !clear_drop_seen);
    end
  end

  // ===========================================================================
  // Coefficient access
  // ===========================================================================
  logic       coef_access;
  logic       coef_clk;
  logic       coef_waiting;
  logic       coef_issued;
  logic [1:0] coef_lane;
  logic       coef_finish;
  logic [3:0] lane_select;

  assign coef_access = host_req && is_coef;

  xtc_clock_gate u_coef_gate (
    .clk         (core_clk),
    .enable      (coef_access),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_write <= host_write;
    coef_lane  <= host_address[14:13];
    coef_col   <= host_address[12:11];
    coef_tone  <= host_address[10:0];
    coef_wdata <= host_wdata;
  end

  assign lane_select = 4'b0001 << coef_lane;
  assign coef_finish = coef_issued && |(coef_ack & lane_select);

  // The access waits here while a clear runs, so no lane ever receives a
  // coefficient request while it substitutes the identity row.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_waiting <= 1'b0;
      coef_issued  <= 1'b0;
      coef_req     <= 4'd0;
    end else begin
      coef_req <= 4'd0;
      if (coef_access) begin
        coef_waiting <= 1'b1;
      end else if (coef_waiting && !clear_busy) begin
        coef_waiting <= 1'b0;
        coef_issued  <= 1'b1;
        coef_req     <= lane_select;
      end else if (coef_finish) begin
        coef_issued  <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Host response
  // ===========================================================================
  logic        respond;
  logic        response_clk;
  logic [31:0] coef_value;

  assign respond    = register_access || coef_finish;
  assign coef_value = coef_write ? 32'd0 : coef_rdata[32*coef_lane +: 32];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_done  <= 1'b0;
      host_error <= 1'b0;
    end else begin
      host_done  <= respond;
      host_error <= register_access && access_error;
    end
  end

  xtc_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    host_rdata <= register_access ? read_value : coef_value;
  end

endmodule
