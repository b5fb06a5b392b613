// -----------------------------------------------------------------------------
// xtc_history.sv : previous-symbol vector store and hold FIFO
// -----------------------------------------------------------------------------
module xtc_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         vec_valid,
  input  logic [10:0]  vec_tone,
  input  logic         clear_level_next,
  input  logic         bc_valid,
  input  logic [10:0]  bc_tone,
  input  logic [127:0] bc_data,
  input  logic         bc_clear_we,
  input  logic [10:0]  bc_clear_addr,
  input  logic         push,
  input  logic         pop,
  output logic [127:0] prev_data
);

  localparam int DEPTH = 5;

  // ---------------------------------------------------------------------------
  // SRAM schedule
  // ---------------------------------------------------------------------------
  // A pass reads x(t, n) as it enters the broadcast station (E2) and writes
  // x(t, n+1) at the next edge (E3). The write is never forwarded to the read.
  // No read is made while the clear runs, so its writes, one edge after each
  // clear slot, always find the SRAM free.
  logic         sram_read;
  logic         sram_write;
  logic [10:0]  sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  assign sram_read       = vec_valid && !clear_level_next;
  assign sram_write      = bc_valid || bc_clear_we;
  assign sram_address    = sram_read ? vec_tone : (bc_valid ? bc_tone : bc_clear_addr);
  assign sram_write_data = bc_valid ? bc_data : 128'd0;

  for (genvar m = 0; m < 2; m++) begin : g_sram
    xtc_sram_2048x64 u_sram (
      .clk        (clk),
      .read       (sram_read),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data[64*m +: 64]),
      .write_mask ({64{1'b1}}),
      .read_data  (sram_read_data[64*m +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Read register (E3)
  // ---------------------------------------------------------------------------
  logic         read_clk;
  logic [127:0] read_q;

  xtc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= sram_read_data;
  end

  // ---------------------------------------------------------------------------
  // Hold FIFO
  // ---------------------------------------------------------------------------
  // An entry waits from E4 to the bundle at E13. With tones at least two
  // cycles apart, at most five passes lie in that window.
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [127:0] entry [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
    end
  end

  for (genvar r = 0; r < DEPTH; r++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= read_q;
    end

    assign entry[r] = data_q;
  end

  always_comb begin
    prev_data = entry[0];
    for (int r = 1; r < DEPTH; r++) begin
      if (read_index == 3'(r)) begin
        prev_data = entry[r];
      end
    end
  end

endmodule
