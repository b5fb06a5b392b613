// -----------------------------------------------------------------------------
// xtc_ring_slave.sv : register ring node and request handshake
// -----------------------------------------------------------------------------
module xtc_ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        core_ready,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic        busy,
  input  logic        resp_error,
  input  logic [31:0] resp_data
);

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam logic [3:0] NODE_ID       = 4'h1;

  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_WRITE      = 2'd1;
  localparam logic [1:0] OP_POLL       = 2'd2;

  localparam logic [7:0] STATUS_ACCEPT = 8'h01;
  localparam logic [7:0] STATUS_DONE   = 8'h02;
  localparam logic [7:0] STATUS_BUSY   = 8'h03;
  localparam logic [7:0] STATUS_ERROR  = 8'h04;
  localparam logic [7:0] STATUS_IDLE   = 8'h05;

  // ===========================================================================
  // Reset and synchronisers
  // ===========================================================================
  logic rst_n;
  logic ack_sync;
  logic busy_sync;
  logic ready_sync;

  xtc_reset_sync u_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  xtc_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Busy resets to 1 so that a request is never raised after a ring reset
  // before the core side has been seen idle.
  xtc_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (busy),
    .q     (busy_sync)
  );

  xtc_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // ===========================================================================
  // Frame tracking
  // ===========================================================================
  logic       in_frame;
  logic [2:0] position;
  logic       own_frame;
  logic [1:0] frame_op;
  logic       frame_done;
  logic       frame_start;
  logic       last_byte;
  logic       own_last;
  logic       result_ready;

  assign frame_start = !in_frame && ring_in[7];
  assign last_byte   = in_frame && (position == 3'd7);
  assign own_last    = last_byte && own_frame;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      position   <= 3'd0;
      own_frame  <= 1'b0;
      frame_op   <= OP_READ;
      frame_done <= 1'b0;
    end else if (frame_start) begin
      in_frame   <= 1'b1;
      position   <= 3'd1;
      own_frame  <= (ring_in[4:0] == {1'b0, NODE_ID});
      frame_op   <= ring_in[6:5];
      frame_done <= result_ready;
    end else if (in_frame) begin
      in_frame   <= !last_byte;
      position   <= position + 3'd1;
    end
  end

  // ===========================================================================
  // Address and data bytes
  // ===========================================================================
  logic        capture;
  logic        frame_clk;
  logic [47:0] frame_bytes;

  assign capture = in_frame && own_frame && (position != 3'd7);

  xtc_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_bytes <= {frame_bytes[39:0], ring_in};
  end

  // ===========================================================================
  // Request decision
  // ===========================================================================
  logic pending;
  logic channel_free;
  logic request;
  logic poll;
  logic accept;
  logic poll_end;

  assign channel_free = !req && !ack_sync && !busy_sync;
  assign request      = own_last && ((frame_op == OP_READ) || (frame_op == OP_WRITE));
  assign poll         = own_last && (frame_op == OP_POLL);
  assign accept       = request && !pending && ready_sync && channel_free;
  assign poll_end     = poll && frame_done;

  // ===========================================================================
  // Held request
  // ===========================================================================
  logic held_clk;

  xtc_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // The held request has no reset. The bridge samples it only after it has
  // seen req rise, and it is reloaded only while the channel is free.
  always_ff @(posedge held_clk) begin
    req_write   <= (frame_op == OP_WRITE);
    req_address <= frame_bytes[47:32];
    req_data    <= frame_bytes[31:0];
  end

  // ===========================================================================
  // Handshake and result
  // ===========================================================================
  logic        response_taken;
  logic        core_lost;
  logic        result_error;
  logic        result_read;
  logic        result_clk;
  logic [31:0] result_data;

  assign core_lost      = req && !ready_sync;
  assign response_taken = req && ready_sync && ack_sync;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      req          <= 1'b0;
      pending      <= 1'b0;
      result_ready <= 1'b0;
      result_error <= 1'b0;
      result_read  <= 1'b0;
    end else if (accept) begin
      req          <= 1'b1;
      pending      <= 1'b1;
      result_ready <= 1'b0;
      result_error <= 1'b0;
      result_read  <= (frame_op == OP_READ);
    end else if (core_lost) begin
      req          <= 1'b0;
      result_ready <= 1'b1;
      result_error <= 1'b1;
    end else if (response_taken) begin
      req          <= 1'b0;
      result_ready <= 1'b1;
      result_error <= resp_error;
    end else if (poll_end) begin
      pending      <= 1'b0;
      result_ready <= 1'b0;
    end
  end

  xtc_clock_gate u_result_gate (
    .clk         (ring_clk),
    .enable      (response_taken),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= resp_data;
  end

  // ===========================================================================
  // Returned bytes
  // ===========================================================================
  logic       data_out;
  logic [7:0] data_byte;
  logic [7:0] status;

  assign data_out = in_frame && own_frame && (frame_op == OP_POLL) && frame_done
                    && result_read && !result_error && (position >= 3'd3) && (position <= 3'd6);

  always_comb begin
    case (position)
      3'd3:    data_byte = result_data[31:24];
      3'd4:    data_byte = result_data[23:16];
      3'd5:    data_byte = result_data[15:8];
      default: data_byte = result_data[7:0];
    endcase
  end

  always_comb begin
    if (poll && frame_done) begin
      status = result_error ? STATUS_ERROR : STATUS_DONE;
    end else if (poll && pending) begin
      status = STATUS_BUSY;
    end else if (poll) begin
      status = STATUS_IDLE;
    end else if (request && pending) begin
      status = STATUS_BUSY;
    end else if (request && !ready_sync) begin
      status = STATUS_ERROR;
    end else if (request && !channel_free) begin
      status = STATUS_BUSY;
    end else if (request) begin
      status = STATUS_ACCEPT;
    end else begin
      status = STATUS_ERROR;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= 8'h00;
    end else if (own_last) begin
      ring_out <= status;
    end else if (data_out) begin
      ring_out <= data_byte;
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
