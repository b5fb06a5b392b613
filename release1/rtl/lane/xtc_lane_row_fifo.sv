// -----------------------------------------------------------------------------
// xtc_lane_row_fifo.sv : rows held until their update bundle
// -----------------------------------------------------------------------------
module xtc_lane_row_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 141
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   level;
  logic [WIDTH-1:0]        storage [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers and level
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        level <= level + 1'b1;
      end
      if (pop && !push) begin
        level <= level - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  assign head_data = storage[read_pointer];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> level != (POINTER_BITS+1)'(DEPTH));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> level != '0);

endmodule
