// -----------------------------------------------------------------------------
// xtc_sign_flags.sv : sign-received and map flags of every tone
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
  input  logic        use_map_start,
  output logic        use_flag,
  output logic        use_same_map
);

  localparam int GROUPS = 64;
  localparam int WIDTH  = 32;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------
  // Each tone has two flags:
  // - sign: set by every return that the write buffer accepts, cleared by the
  //   tone's pass (its use) and by a clear;
  // - map: set by the tone's pass, and cleared for every tone by the first
  //   pass under a changed map, which sets its own again. A pass that finds
  //   it clear is the tone's first under the map in force, so its previous
  //   vector and its signs were formed under another map.
  // A set and a use are written at the same edge, so no set waits, whatever
  // the spacing of returns and passes. A set for the tone being used is not
  // written, because the use has already taken it through the forwarding
  // path.
  logic             set_write;
  logic             map_reset;
  logic [WIDTH-1:0] set_column;
  logic [WIDTH-1:0] use_column;

  assign set_write = set_valid && !(use_valid && (set_tone == use_tone)) && !clear_all;
  assign map_reset = use_valid && use_map_start;

  always_comb begin
    set_column = '0;
    use_column = '0;
    set_column[set_tone[4:0]] = 1'b1;
    use_column[use_tone[4:0]] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Flag groups
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] sign [GROUPS];
  logic [WIDTH-1:0] map  [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic             set_here;
    logic             use_here;
    logic [WIDTH-1:0] sign_q;
    logic [WIDTH-1:0] map_q;

    assign set_here = set_write && (set_tone[10:5] == 6'(g));
    assign use_here = use_valid && (use_tone[10:5] == 6'(g));

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_all || map_reset || set_here || use_here),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        sign_q <= '0;
        map_q  <= '0;
      end else begin
        for (int i = 0; i < WIDTH; i++) begin
          sign_q[i] <= !clear_all && !(use_here && use_column[i])
                       && (sign_q[i] || (set_here && set_column[i]));
          map_q[i]  <= (use_here && use_column[i]) || (map_q[i] && !map_reset);
        end
      end
    end

    assign sign[g] = sign_q;
    assign map[g]  = map_q;
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  assign use_flag     = sign[use_tone[10:5]][use_tone[4:0]];
  assign use_same_map = map[use_tone[10:5]][use_tone[4:0]] && !use_map_start;

endmodule
