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

  logic [WIDTH-1:0] flag [GROUPS];
  logic [WIDTH-1:0] set_column;
  logic [WIDTH-1:0] use_column;

  always_comb begin
    set_column = '0;
    use_column = '0;
    set_column[set_tone[4:0]] = 1'b1;
    use_column[use_tone[4:0]] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Flag groups
  // ---------------------------------------------------------------------------
  // A pass that uses a flag in the same edge as a new sign for its tone
  // clears it, because that sign was taken by the forwarding path.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic             set_hit;
    logic             use_hit;
    logic [WIDTH-1:0] flag_q;

    assign set_hit = set_valid && (set_tone[10:5] == 6'(g));
    assign use_hit = use_valid && (use_tone[10:5] == 6'(g));

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_all || set_hit || use_hit),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        flag_q <= '0;
      end else if (clear_all) begin
        flag_q <= '0;
      end else begin
        flag_q <= (flag_q | ({WIDTH{set_hit}} & set_column)) & ~({WIDTH{use_hit}} & use_column);
      end
    end

    assign flag[g] = flag_q;
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  assign use_flag = flag[use_tone[10:5]][use_tone[4:0]];

endmodule
