// -----------------------------------------------------------------------------
// xtc_ring_bridge.sv : core side of the ring request handshake
// -----------------------------------------------------------------------------
module xtc_ring_bridge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_data,
  output logic        ack,
  output logic        busy,
  output logic        resp_error,
  output logic [31:0] resp_data,
  output logic        host_req,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  // ===========================================================================
  // Request edge
  // ===========================================================================
  logic req_sync;
  logic req_seen;
  logic running;
  logic start;
  logic finish;
  logic release_ack;

  // The synchroniser and the edge record both reset to 1, so a req that stays
  // high through a core reset is never taken as a new request.
  xtc_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign start       = req_sync && !req_seen && !running && !ack;
  assign finish      = running && host_done;
  assign release_ack = ack && !req_sync;

  // ===========================================================================
  // Host request
  // ===========================================================================
  always_ff @(posedge core_clk) begin
    if (start) begin
      host_write   <= req_write;
      host_address <= req_address;
      host_wdata   <= req_data;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= start;
    end
  end

  // ===========================================================================
  // Handshake state
  // ===========================================================================
  logic running_next;
  logic ack_next;

  always_comb begin
    running_next = running;
    ack_next     = ack;
    if (start) begin
      running_next = 1'b1;
    end
    if (finish) begin
      running_next = 1'b0;
      ack_next     = 1'b1;
    end
    if (release_ack) begin
      ack_next     = 1'b0;
    end
  end

  // Busy is a register of its own, not the OR of running and ack, so that it
  // crosses into the ring domain without a glitch.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      ack     <= 1'b0;
      busy    <= 1'b0;
    end else begin
      running <= running_next;
      ack     <= ack_next;
      busy    <= running_next || ack_next;
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================
  // The response has no reset. The ring side takes it while it still sees
  // the acknowledge, which lags a core reset by its synchroniser, so a reset
  // after the answer leaves the answer that it takes unchanged.
  always_ff @(posedge core_clk) begin
    if (finish) begin
      resp_error <= host_error;
      resp_data  <= host_rdata;
    end
  end

endmodule
