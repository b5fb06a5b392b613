// -----------------------------------------------------------------------------
// xtc_lane_access.sv : coefficient access, match, timeout and acknowledge
// -----------------------------------------------------------------------------
module xtc_lane_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [1:0]   request_column,
  input  logic [10:0]  request_tone,
  input  logic [31:0]  request_data,
  input  logic         pass_valid,
  input  logic [10:0]  pass_tone,
  input  logic         idle_cycle,
  input  logic [127:0] row,
  input  logic         ring_written,
  input  logic         ack_taken,
  output logic         write_hit,
  output logic         operation,
  output logic         operation_read,
  output logic         access_write,
  output logic [1:0]   access_column,
  output logic [10:0]  access_tone,
  output logic [31:0]  access_data,
  output logic         ack_ready
);

  localparam logic [11:0] TIMEOUT_LAST = 12'd4095;

  logic        busy;
  logic        found;
  logic        expired;
  logic [11:0] timer;
  logic        hit;
  logic        match;
  logic        accept;
  logic        capture;
  logic        read_e4;
  logic        read_e5;

  // ---------------------------------------------------------------------------
  // Match against passes and the timed-out operation
  // ---------------------------------------------------------------------------
  // A pass counts from the request's own input cycle on, so the match is made
  // one stage later, at the SRAM address stage, against the held request.
  assign accept    = request & ~busy;
  assign match     = busy & ~found & pass_valid & (pass_tone == access_tone);
  assign operation = busy & expired & ~found & ~match & idle_cycle;
  assign capture   = (hit & ~access_write) | read_e5;
  assign write_hit = hit & access_write;

  assign operation_read = operation & ~access_write;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      found     <= 1'b0;
      expired   <= 1'b0;
      timer     <= '0;
      hit       <= 1'b0;
      read_e4   <= 1'b0;
      read_e5   <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      hit     <= match;
      read_e4 <= operation_read;
      read_e5 <= read_e4;

      if (accept) begin
        busy    <= 1'b1;
        found   <= 1'b0;
        expired <= 1'b0;
        timer   <= '0;
      end else if (busy && !found && !expired) begin
        timer   <= timer + 1'b1;
        expired <= timer == TIMEOUT_LAST && !match;
      end

      if (match || operation) begin
        found <= 1'b1;
      end

      if (capture || ring_written || (operation && access_write)) begin
        ack_ready <= 1'b1;
      end

      if (ack_taken) begin
        ack_ready <= 1'b0;
        busy      <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held request and read data
  // ---------------------------------------------------------------------------
  logic access_clk;

  xtc_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (accept | capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (accept) begin
      access_write  <= request_write;
      access_column <= request_column;
      access_tone   <= request_tone;
      access_data   <= request_data;
    end else begin
      access_data <= row[32*access_column +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  one_outstanding : assert property (@(posedge clk) disable iff (!rst_n) request |-> !busy);

endmodule
