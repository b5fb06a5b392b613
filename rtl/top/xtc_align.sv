// -----------------------------------------------------------------------------
// xtc_align.sv : skew alignment FIFOs and mapped vector register
// -----------------------------------------------------------------------------
module xtc_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [10:0]  in_tone,
  input  logic [127:0] in_data,
  input  logic [19:0]  skew,
  input  logic [7:0]   port_map,
  output logic         skew_pending,
  output logic         map_pending,
  output logic         vec_valid,
  output logic [10:0]  vec_tone,
  output logic [127:0] vec_data,
  output logic [7:0]   vec_map,
  output logic         vec_map_start
);

  localparam logic [7:0] MAP_IDENTITY = 8'hE4;

  // ---------------------------------------------------------------------------
  // Delays of the programmed skew
  // ---------------------------------------------------------------------------
  // Port p is delayed by (largest skew - skew[p]) beats and the reference
  // tone by the largest skew, so a vector leaves as its last sample arrives.
  logic [4:0] skew_port [4];
  logic [4:0] larger_01;
  logic [4:0] larger_23;
  logic [4:0] written_depth;
  logic [4:0] written_delay [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      skew_port[p] = skew[5*p +: 5];
    end
    larger_01     = (skew_port[0] > skew_port[1]) ? skew_port[0] : skew_port[1];
    larger_23     = (skew_port[2] > skew_port[3]) ? skew_port[2] : skew_port[3];
    written_depth = (larger_01 > larger_23) ? larger_01 : larger_23;
    for (int p = 0; p < 4; p++) begin
      written_delay[p] = written_depth - skew_port[p];
    end
  end

  logic [4:0] target_depth;
  logic [4:0] target_delay [4];
  logic [4:0] target_limit;
  logic       target_new;
  logic       target_old;
  logic       target_changed;
  logic [4:0] current_depth;
  logic [4:0] current_delay [4];
  logic [4:0] written_limit;
  logic       skew_switch;

  // Tones of the old symbol still complete after a change, unless a lowered
  // skew gives one of their fields to the new symbol. The old tones that fit
  // lie within the first written_limit beats of the new symbol.
  logic [5:0] fit [4];

  always_comb begin
    written_limit = current_depth;
    for (int p = 0; p < 4; p++) begin
      fit[p] = {1'b0, current_delay[p]} + {1'b0, skew_port[p]};
      if (fit[p] < {1'b0, written_limit}) begin
        written_limit = fit[p][4:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_depth   <= 5'd0;
      target_limit   <= 5'd0;
      target_new     <= 1'b1;
      target_old     <= 1'b0;
      target_changed <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        target_delay[p] <= 5'd0;
      end
    end else begin
      target_depth   <= written_depth;
      target_limit   <= written_limit;
      target_new     <= (written_depth == 5'd0);
      target_old     <= (written_limit != 5'd0);
      target_changed <= skew_pending;
      for (int p = 0; p < 4; p++) begin
        target_delay[p] <= written_delay[p];
      end
    end
  end

  assign skew_pending = ({written_depth, written_delay[0], written_delay[1], written_delay[2], written_delay[3]}
                         != {current_depth, current_delay[0], current_delay[1], current_delay[2], current_delay[3]});

  // The registered comparison lags the delays by one cycle after a change,
  // which is harmless because fft_first beats are at least 32 beats apart.
  assign skew_switch = in_valid && in_first && target_changed;

  // ---------------------------------------------------------------------------
  // Change window
  // ---------------------------------------------------------------------------
  // A change takes effect at the fft_first beat. For the next 16 beats a beat
  // completes either a new tone, once the new largest skew has passed, or an
  // old tone under the old delays, while it is within the limit.
  localparam logic [4:0] WINDOW = 5'd16;

  logic [4:0] window_count;
  logic [4:0] window_limit;
  logic       window_new;
  logic       window_old;
  logic [4:0] old_depth;
  logic [4:0] old_delay [4];
  logic [4:0] next_count;

  // Which tone the next beat completes is decided one beat ahead.
  assign next_count = window_count + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count  <= WINDOW;
      window_limit  <= 5'd0;
      window_new    <= 1'b1;
      window_old    <= 1'b0;
      old_depth     <= 5'd0;
      current_depth <= 5'd0;
      for (int p = 0; p < 4; p++) begin
        old_delay[p]     <= 5'd0;
        current_delay[p] <= 5'd0;
      end
    end else if (skew_switch) begin
      window_count  <= 5'd1;
      window_limit  <= target_limit;
      window_new    <= (target_depth <= 5'd1);
      window_old    <= (target_limit > 5'd1);
      old_depth     <= current_depth;
      current_depth <= target_depth;
      for (int p = 0; p < 4; p++) begin
        old_delay[p]     <= current_delay[p];
        current_delay[p] <= target_delay[p];
      end
    end else if (in_valid && (window_count != WINDOW)) begin
      window_count <= next_count;
      window_new   <= (next_count >= current_depth);
      window_old   <= (next_count < window_limit);
    end
  end

  logic       new_tone;
  logic       old_tone;
  logic       emit;
  logic [4:0] depth;
  logic [4:0] delay [4];

  assign new_tone = skew_switch ? target_new : window_new;
  assign old_tone = skew_switch ? target_old : window_old;
  assign emit     = in_valid && (new_tone || old_tone);

  always_comb begin
    if (new_tone) begin
      depth = skew_switch ? target_depth : current_depth;
      for (int p = 0; p < 4; p++) begin
        delay[p] = skew_switch ? target_delay[p] : current_delay[p];
      end
    end else begin
      depth = skew_switch ? current_depth : old_depth;
      for (int p = 0; p < 4; p++) begin
        delay[p] = skew_switch ? current_delay[p] : old_delay[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO rows
  // ---------------------------------------------------------------------------
  logic [3:0]   write_index;
  logic         row_first [16];
  logic [10:0]  row_tone  [16];
  logic [127:0] row_data  [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
    end else if (in_valid) begin
      write_index <= write_index + 4'd1;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_row
    logic         row_clk;
    logic         first_q;
    logic [10:0]  tone_q;
    logic [127:0] data_q;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_index == 4'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      first_q <= in_first;
      tone_q  <= in_tone;
      data_q  <= in_data;
    end

    assign row_first[r] = first_q;
    assign row_tone[r]  = tone_q;
    assign row_data[r]  = data_q;
  end

  // ---------------------------------------------------------------------------
  // Aligned vector
  // ---------------------------------------------------------------------------
  // A delay of 16 reads the row about to be overwritten, which still holds
  // the beat from 16 valid beats ago.
  logic         aligned_first;
  logic [10:0]  aligned_tone;
  logic [127:0] aligned_data;
  logic [3:0]   tone_index;

  assign tone_index = write_index - depth[3:0];

  always_comb begin
    if (depth == 5'd0) begin
      aligned_first = in_first;
      aligned_tone  = in_tone;
    end else begin
      aligned_first = row_first[tone_index];
      aligned_tone  = row_tone[tone_index];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0] port_index;

    assign port_index = write_index - delay[p][3:0];

    always_comb begin
      if (delay[p] == 5'd0) begin
        aligned_data[32*p +: 32] = in_data[32*p +: 32];
      end else begin
        aligned_data[32*p +: 32] = row_data[port_index][32*p +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port map in force
  // ---------------------------------------------------------------------------
  logic       input_start;
  logic       symbol_start;
  logic [7:0] staged_map;
  logic       staged_new_map;
  logic [7:0] start_map;
  logic       start_new_map;
  logic [7:0] current_map;
  logic [7:0] map_used;
  logic       map_start;

  assign input_start   = in_valid && in_first;
  assign start_map     = input_start ? port_map : staged_map;
  assign start_new_map = input_start ? (port_map != staged_map) : staged_new_map;
  assign symbol_start  = emit && aligned_first;
  assign map_used      = symbol_start ? start_map : current_map;
  assign map_start     = symbol_start && start_new_map;
  assign map_pending   = (port_map != staged_map);

  // The map is taken at the input fft_first beat and put in force when that
  // symbol's first vector leaves the FIFOs. That vector is marked when the
  // map changes with it, so that the sign flags can tell each tone's first
  // pass under the new map.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_map     <= MAP_IDENTITY;
      staged_new_map <= 1'b0;
      current_map    <= MAP_IDENTITY;
    end else begin
      if (input_start) begin
        staged_map     <= port_map;
        staged_new_map <= (port_map != staged_map);
      end
      if (symbol_start) begin
        current_map <= map_used;
      end
    end
  end

  logic [127:0] line_data;

  xtc_crossbar #(
    .WIDTH   (32),
    .INVERSE (1'b0)
  ) u_crossbar (
    .port_map (map_used),
    .in_data  (aligned_data),
    .out_data (line_data)
  );

  // ---------------------------------------------------------------------------
  // Mapped vector register (E1)
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= emit;
    end
  end

  logic vector_clk;

  xtc_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vec_tone    <= aligned_tone;
    vec_data    <= line_data;
    vec_map       <= map_used;
    vec_map_start <= map_start;
  end

endmodule
