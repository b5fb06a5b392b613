// -----------------------------------------------------------------------------
// xtc_sign_flags.sv : sign-received flag of every tone
// -----------------------------------------------------------------------------
module xtc_sign_flags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_all,
  input  logic        set_valid,
  input  logic [10:0] set_tone,
  input  logic        use_valid,
  input  logic [10:0] use_tone,
  output logic        use_flag
);

  localparam int GROUPS = 64;
  localparam int WIDTH  = 32;

  // ---------------------------------------------------------------------------
  // One write an edge
  // ---------------------------------------------------------------------------
  // Each flag has a single write port, so a set that meets a use is held for
  // one edge. Uses and sets are at least two cycles apart, so the next edge is
  // always free. A set for the tone being used is dropped, because the use has
  // already taken it through the forwarding path.
  logic        held_valid;
  logic [10:0] held_tone;
  logic        write_valid;
  logic [10:0] write_tone;
  logic        write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_tone  <= 11'd0;
    end else begin
      held_valid <= set_valid && use_valid && (set_tone != use_tone) && !clear_all;
      held_tone  <= set_tone;
    end
  end

  always_comb begin
    if (use_valid) begin
      write_valid = 1'b1;
      write_tone  = use_tone;
      write_value = 1'b0;
    end else if (held_valid) begin
      write_valid = 1'b1;
      write_tone  = held_tone;
      write_value = 1'b1;
    end else begin
      write_valid = set_valid;
      write_tone  = set_tone;
      write_value = 1'b1;
    end
  end

  logic [WIDTH-1:0] column;
  logic             value;

  always_comb begin
    column = '0;
    column[write_tone[4:0]] = 1'b1;
    if (clear_all) begin
      column = '1;
    end
  end

  assign value = write_value && !clear_all;

  // ---------------------------------------------------------------------------
  // Flag groups
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] flag [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic [WIDTH-1:0] flag_q;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_all || (write_valid && (write_tone[10:5] == 6'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        flag_q <= '0;
      end else begin
        for (int i = 0; i < WIDTH; i++) begin
          flag_q[i] <= column[i] ? value : flag_q[i];
        end
      end
    end

    assign flag[g] = flag_q;
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  assign use_flag = flag[use_tone[10:5]][use_tone[4:0]];

endmodule
