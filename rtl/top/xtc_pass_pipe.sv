// -----------------------------------------------------------------------------
// xtc_pass_pipe.sv : tone pass tags from E3 to E12
// -----------------------------------------------------------------------------
module xtc_pass_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [10:0] bc_tone,
  input  logic [7:0]  bc_map,
  input  logic        bc_hold,
  input  logic        bc_start,
  output logic        valid_e3,
  output logic        valid_e10,
  output logic [10:0] tone_e10,
  output logic [7:0]  map_e10,
  output logic        valid_e11,
  output logic [10:0] tone_e11,
  output logic        start_e11,
  output logic        valid_e12,
  output logic        upper_e12,
  output logic [7:0]  map_e12,
  output logic        hold_e12
);

  localparam int FIRST = 3;
  localparam int LAST  = 12;

  logic        stage_valid [FIRST:LAST];
  logic [10:0] stage_tone  [FIRST:LAST];
  logic [7:0]  stage_map   [FIRST:LAST];
  logic        stage_hold  [FIRST:LAST];
  logic        stage_start [FIRST:11];

  // ---------------------------------------------------------------------------
  // Qualifiers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = FIRST; e <= LAST; e++) begin
        stage_valid[e] <= 1'b0;
      end
    end else begin
      stage_valid[FIRST] <= bc_valid;
      for (int e = FIRST + 1; e <= LAST; e++) begin
        stage_valid[e] <= stage_valid[e-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    stage_tone[FIRST] <= bc_tone;
    stage_map[FIRST]  <= bc_map;
    stage_hold[FIRST] <= bc_hold;
    for (int e = FIRST + 1; e <= LAST; e++) begin
      stage_tone[e] <= stage_tone[e-1];
      stage_map[e]  <= stage_map[e-1];
      stage_hold[e] <= stage_hold[e-1];
    end
  end

  // The first pass under a changed map is marked as far as the sign flags'
  // use at E11.
  always_ff @(posedge clk) begin
    stage_start[FIRST] <= bc_start;
    for (int e = FIRST + 1; e <= 11; e++) begin
      stage_start[e] <= stage_start[e-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Taps
  // ---------------------------------------------------------------------------
  assign valid_e3  = stage_valid[3];
  assign valid_e10 = stage_valid[10];
  assign tone_e10  = stage_tone[10];
  assign map_e10   = stage_map[10];
  assign valid_e11 = stage_valid[11];
  assign tone_e11  = stage_tone[11];
  assign start_e11 = stage_start[11];
  assign valid_e12 = stage_valid[12];
  assign upper_e12 = stage_tone[12][0];
  assign map_e12   = stage_map[12];
  assign hold_e12  = stage_hold[12];

endmodule
