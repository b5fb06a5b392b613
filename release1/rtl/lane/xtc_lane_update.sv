// -----------------------------------------------------------------------------
// xtc_lane_update.sv : sign-error LMS update and write-back queue
// -----------------------------------------------------------------------------
module xtc_lane_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adapt,
  input  logic         clear,
  input  logic         bundle_valid,
  input  logic         bundle_fresh,
  input  logic [1:0]   bundle_sign,
  input  logic [3:0]   bundle_shift,
  input  logic [127:0] bundle_data,
  input  logic [127:0] held_row,
  input  logic [10:0]  held_tone,
  input  logic         held_identity,
  input  logic         held_ring,
  input  logic [127:0] identity_row,
  input  logic [1:0]   ring_column,
  input  logic [31:0]  ring_data,
  input  logic         write_slot,
  input  logic         write_drop,
  output logic         write_request,
  output logic [10:0]  write_tone,
  output logic [127:0] write_data,
  output logic [3:0]   write_mask,
  output logic         write_ring
);

  // ---------------------------------------------------------------------------
  // Saturation to 16 bits
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] saturate (input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Update path clock gate
  // ---------------------------------------------------------------------------
  logic       bundle_load;
  logic       step_valid;
  logic [1:0] queue_valid;
  logic       gate_enable;
  logic       update_clk;

  assign bundle_load = bundle_valid & ((bundle_fresh & ~clear) | held_ring);
  assign gate_enable = adapt | bundle_load | step_valid | (|queue_valid);

  xtc_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: sign terms plus rounding constant
  // ---------------------------------------------------------------------------
  logic signed [17:0] term_next_i [4];
  logic signed [17:0] term_next_q [4];
  logic signed [17:0] round_bit;

  assign round_bit = 18'sd1 <<< bundle_shift;

  for (genvar line = 0; line < 4; line++) begin : g_term
    logic signed [17:0] sample_i;
    logic signed [17:0] sample_q;

    assign sample_i = 18'(signed'(bundle_data[32*line+31 -: 16]));
    assign sample_q = 18'(signed'(bundle_data[32*line+15 -: 16]));

    assign term_next_i[line] = (bundle_sign[1] ? -sample_i : sample_i) + (bundle_sign[0] ? -sample_q : sample_q) + round_bit;
    assign term_next_q[line] = (bundle_sign[0] ? -sample_i : sample_i) + (bundle_sign[1] ? sample_q : -sample_q) + round_bit;
  end

  logic               step_fresh;
  logic               step_ring;
  logic signed [17:0] term_i [4];
  logic signed [17:0] term_q [4];
  logic [127:0]       step_row;
  logic [10:0]        step_tone;
  logic [3:0]         step_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_fresh <= 1'b0;
      step_ring  <= 1'b0;
    end else begin
      step_valid <= bundle_load;
      step_fresh <= bundle_valid & bundle_fresh & ~clear;
      step_ring  <= bundle_valid & held_ring;
    end
  end

  always_ff @(posedge update_clk) begin
    if (bundle_load) begin
      term_i     <= term_next_i;
      term_q     <= term_next_q;
      step_row   <= held_identity ? identity_row : held_row;
      step_tone  <= held_tone;
      step_shift <= bundle_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: shift, subtract, saturate, ring write merge
  // ---------------------------------------------------------------------------
  logic [127:0] updated_row;
  logic [3:0]   ring_mask;
  logic [3:0]   update_mask;
  logic         push;

  assign ring_mask   = step_ring ? 4'b0001 << ring_column : 4'b0000;
  assign update_mask = (step_fresh & ~clear) ? 4'b1111 : 4'b0000;
  assign push        = step_valid & (|(update_mask | ring_mask));

  for (genvar line = 0; line < 4; line++) begin : g_coef
    logic signed [17:0] step_i;
    logic signed [17:0] step_q;
    logic signed [17:0] coef_i;
    logic signed [17:0] coef_q;
    logic [31:0]        result;

    assign step_i = term_i[line] >>> (5'(step_shift) + 5'd1);
    assign step_q = term_q[line] >>> (5'(step_shift) + 5'd1);
    assign coef_i = 18'(signed'(step_row[32*line+31 -: 16]));
    assign coef_q = 18'(signed'(step_row[32*line+15 -: 16]));
    assign result = {saturate(coef_i - step_i), saturate(coef_q - step_q)};

    assign updated_row[32*line +: 32] = ring_mask[line] ? ring_data : result;
  end

  // ---------------------------------------------------------------------------
  // Write-back queue
  // ---------------------------------------------------------------------------
  // Update masks are cleared while a clear runs, so an update formed before
  // the clear can never land behind the clear's identity write.
  logic         write_pointer;
  logic         read_pointer;
  logic [3:0]   queue_update [2];
  logic [1:0]   queue_ring;
  logic [127:0] queue_row [2];
  logic [10:0]  queue_tone [2];
  logic [3:0]   head_mask;
  logic         head_valid;
  logic         pop;

  assign head_valid    = queue_valid[read_pointer];
  assign head_mask     = (clear ? 4'b0000 : queue_update[read_pointer]) | (queue_ring[read_pointer] ? 4'b0001 << ring_column : 4'b0000);
  assign write_request = head_valid & (|head_mask);
  assign write_tone    = queue_tone[read_pointer];
  assign write_data    = queue_row[read_pointer];
  assign write_mask    = head_mask;
  assign write_ring    = write_request & write_slot & queue_ring[read_pointer];
  assign pop           = head_valid & (~write_request | write_slot | write_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      queue_valid   <= 2'b00;
      queue_ring    <= 2'b00;
      queue_update  <= '{default: 4'b0000};
    end else begin
      if (clear) begin
        queue_update <= '{default: 4'b0000};
      end
      if (pop) begin
        read_pointer               <= ~read_pointer;
        queue_valid[read_pointer]  <= 1'b0;
      end
      if (push) begin
        write_pointer               <= ~write_pointer;
        queue_valid[write_pointer]  <= 1'b1;
        queue_ring[write_pointer]   <= step_ring;
        queue_update[write_pointer] <= update_mask;
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (push) begin
      queue_row[write_pointer]  <= updated_row;
      queue_tone[write_pointer] <= step_tone;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  gate_open : assert property (@(posedge clk) disable iff (!rst_n) (bundle_load || step_valid || (|queue_valid)) |-> gate_enable);
  no_queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> !queue_valid[write_pointer] || (pop && write_pointer == read_pointer));

endmodule
