// -----------------------------------------------------------------------------
// xtc_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// The four-state check's bad case sets this to 1'bx.
`ifndef XTC_TB_IDLE_VALID
`define XTC_TB_IDLE_VALID 1'b0
`endif

module xtc_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int      LATENCY        = 11;
  localparam int      LATENCY_LIMIT  = 14;
  localparam int      CLEAR_CYCLES   = 4096;
  localparam int      CLEAR_MARGIN   = 16;
  localparam int      ACCESS_TIMEOUT = 4096;
  localparam int      ACCESS_MARGIN  = 160;
  localparam int      POLL_LIMIT     = 400;
  localparam realtime RING_HALF      = 20.0;
  localparam realtime RING_PHASE     = 7.3;
  localparam realtime RESET_LENGTH   = 160.0;
  localparam realtime EDGE_CLEARANCE = 0.3;
  localparam int      ERROR_BURST    = 32;

  localparam int LOG_SIZE    = 65536;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_CONFIG  = 256;
  localparam int MAX_FFT     = 16384;
  localparam int MAX_ERR     = 16384;
  localparam int MAX_EXPECT  = 16384;
  localparam int MAX_COEF    = 1024;
  localparam int MAX_RING    = 1024;

  localparam logic [3:0] NODE     = 4'h1;
  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_POLL  = 2'd2;

  localparam logic [7:0] ACCEPTED = 8'h01;
  localparam logic [7:0] DONE     = 8'h02;
  localparam logic [7:0] BUSY     = 8'h03;
  localparam logic [7:0] ERROR    = 8'h04;
  localparam logic [7:0] IDLE     = 8'h05;
  localparam logic [7:0] UNCHANGED = 8'h00;
  localparam logic [7:0] NO_FRAME = 8'hFF;

  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS  = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h0008;
  localparam logic [15:0] PORT_MAP_ADDRESS = 16'h000C;
  localparam logic [15:0] SKEW_ADDRESS     = 16'h0010;
  localparam logic [15:0] BAND0_ADDRESS    = 16'h0020;
  localparam logic [15:0] SKIPPED_ADDRESS  = 16'h0040;
  localparam logic [15:0] DROPPED_ADDRESS  = 16'h0044;

  localparam logic [31:0] ID_VALUE       = 32'h5854_4305;
  localparam logic [31:0] PORT_MAP_RESET = 32'h0000_00E4;
  localparam logic [31:0] BAND_RESET     = 32'h0008_07FF;
  localparam logic [31:0] UNITY          = 32'h4000_0000;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fft_valid  = 1'b0;
  logic         fft_first  = 1'b0;
  logic [10:0]  fft_tone   = '0;
  logic [127:0] fft_data   = '0;
  logic         out_valid;
  logic [10:0]  out_tone;
  logic [127:0] out_data;
  logic         err_valid  = 1'b0;
  logic [10:0]  err_tone   = '0;
  logic [7:0]   err_sign   = '0;
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in    = '0;
  logic [7:0]   ring_out;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [12:0]  scan_in    = '0;
  logic [12:0]  scan_out;

  xtc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_tone   (fft_tone),
    .fft_data   (fft_data),
    .out_valid  (out_valid),
    .out_tone   (out_tone),
    .out_data   (out_data),
    .err_valid  (err_valid),
    .err_tone   (err_tone),
    .err_sign   (err_sign),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string   test_name;
  string   case_folder = "tests/cases/";
  real     period_ns = 11.428;
  int      errors = 0;
  int      printed_errors = 0;
  bit      reset_seen = 1'b0;
  bit      replay_mode = 1'b0;
  int      release_edge = 0;
  int      core_edge = 0;
  int      edges_since_release = 0;
  int      ring_edges_since_release = 0;
  int      beats_logged = 0;
  int      outputs_seen = 0;

  task automatic fail(input string message);
    errors++;
    if (printed_errors < 40) begin
      $display("MISMATCH t=%0t edge %0d: %s", $realtime, core_edge, message);
      printed_errors++;
    end
  endtask

  task automatic finish_run();
    $display("errors %0d, outputs %0d, beats %0d", errors, outputs_seen, beats_logged);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // A locked access holds ring_clk low for ring_stretch once, which places the
  // next rising edge at a chosen phase of core_clk.
  realtime ring_stretch = 0.0;

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus plans
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0]  edge_number;
    logic         first;
    logic         last;
    logic [10:0]  tone;
    logic [127:0] data;
  } fft_beat_t;

  typedef struct packed {
    logic [31:0] edge_number;
    logic [10:0] tone;
    logic [7:0]  sign;
  } err_beat_t;

  fft_beat_t fft_plan[$];
  err_beat_t err_plan[$];

  // directed tone stream
  bit   stream_on = 1'b0;
  int   stream_next_edge = 0;
  int   stream_spacing = 2;
  int   stream_length = 2048;
  int   stream_tone = 0;
  bit   driven_last = 1'b0;

  // error returns in every cycle up to this edge
  int   flood_end = 0;

  function automatic logic [127:0] random_vector();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Input drivers
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge, so the pin registers take them at the
  // next rising edge with half a period of margin either way.
  always @(negedge core_clk) begin
    int next_edge;
    next_edge = core_edge + 1;

    while (fft_plan.size() > 0 && int'(fft_plan[0].edge_number) < next_edge) begin
      fail($sformatf("beat for edge %0d was not driven in time", fft_plan[0].edge_number));
      void'(fft_plan.pop_front());
    end

    if (fft_plan.size() > 0 && int'(fft_plan[0].edge_number) == next_edge) begin
      fft_valid   = 1'b1;
      fft_first   = fft_plan[0].first;
      fft_tone    = fft_plan[0].tone;
      fft_data    = fft_plan[0].data;
      driven_last = fft_plan[0].last;
      void'(fft_plan.pop_front());
    end else if (stream_on && next_edge >= stream_next_edge) begin
      fft_valid        = 1'b1;
      fft_first        = (stream_tone == 0);
      fft_tone         = 11'(stream_tone);
      fft_data         = random_vector();
      driven_last      = (stream_tone == stream_length - 1);
      stream_tone      = (stream_tone + 1) % stream_length;
      stream_next_edge = next_edge + stream_spacing;
    end else begin
      fft_valid = `XTC_TB_IDLE_VALID;
      fft_first = 1'($urandom);
      fft_tone  = 11'($urandom);
      fft_data  = random_vector();
    end

    while (err_plan.size() > 0 && int'(err_plan[0].edge_number) < next_edge) begin
      fail($sformatf("error return for edge %0d was not driven in time", err_plan[0].edge_number));
      void'(err_plan.pop_front());
    end

    if (err_plan.size() > 0 && int'(err_plan[0].edge_number) == next_edge) begin
      err_valid = 1'b1;
      err_tone  = err_plan[0].tone;
      err_sign  = err_plan[0].sign;
      void'(err_plan.pop_front());
    end else if (next_edge <= flood_end) begin
      err_valid = 1'b1;
      err_tone  = 11'($urandom);
      err_sign  = 8'($urandom);
    end else begin
      err_valid = 1'b0;
      err_tone  = 11'($urandom);
      err_sign  = 8'($urandom);
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient table of directed runs
  // ---------------------------------------------------------------------------
  logic [31:0] coef_table [4][4][2048];
  bit          pending_valid = 1'b0;
  int          pending_lane;
  int          pending_column;
  int          pending_tone;
  logic [31:0] pending_value;

  task automatic table_identity();
    for (int v = 0; v < 4; v++)
      for (int j = 0; j < 4; j++)
        for (int t = 0; t < 2048; t++)
          coef_table[v][j][t] = (v == j) ? UNITY : 32'h0;
    pending_valid = 1'b0;
  endtask

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // reference output
  function automatic logic [127:0] corrected(input logic [127:0] x, input int tone, input bit with_pending);
    logic [127:0] y;
    for (int v = 0; v < 4; v++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < 4; j++) begin
        logic [31:0] c;
        longint c_i;
        longint c_q;
        longint x_i;
        longint x_q;
        c = coef_table[v][j][tone];
        if (with_pending && pending_valid && pending_lane == v && pending_column == j && pending_tone == tone)
          c = pending_value;
        c_i = longint'(signed'(c[31:16]));
        c_q = longint'(signed'(c[15:0]));
        x_i = longint'(signed'(x[32*j+16 +: 16]));
        x_q = longint'(signed'(x[32*j +: 16]));
        sum_i += c_i * x_i - c_q * x_q;
        sum_q += c_i * x_q + c_q * x_i;
      end
      y[32*v+16 +: 16] = saturate((sum_i + 64'sd8192) >>> 14);
      y[32*v +: 16]    = saturate((sum_q + 64'sd8192) >>> 14);
    end
    return y;
  endfunction

  // ---------------------------------------------------------------------------
  // Input log
  // ---------------------------------------------------------------------------
  int           cap_edge   [LOG_SIZE];
  logic [10:0]  cap_tone   [LOG_SIZE];
  bit           cap_first  [LOG_SIZE];
  bit           cap_last   [LOG_SIZE];
  int           cap_skew   [LOG_SIZE];
  int           cap_symbol [LOG_SIZE];
  logic [127:0] cap_expect [LOG_SIZE];
  logic [127:0] cap_other  [LOG_SIZE];

  logic [19:0]  skew_pending = '0;
  int           skew_active = 0;
  int           symbol_count = 0;
  bit           symbol_full_rate [MAX_SYMBOLS];
  int           symbol_start_edge [MAX_SYMBOLS];
  int           previous_beat_edge = 0;

  function automatic int largest_skew(input logic [19:0] skew);
    int largest;
    largest = 0;
    for (int p = 0; p < 4; p++)
      if (int'(skew[5*p +: 5]) > largest)
        largest = int'(skew[5*p +: 5]);
    return largest;
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n)
      edges_since_release = 0;
    else
      edges_since_release++;

    // The first two edges after the core reset rises ignore the inputs.
    if (fft_valid && core_rst_n && edges_since_release >= 3) begin
      int b;
      b = beats_logged % LOG_SIZE;
      if (fft_first) begin
        skew_active  = largest_skew(skew_pending);
        symbol_count = (symbol_count + 1) % MAX_SYMBOLS;
        symbol_full_rate[symbol_count]  = 1'b1;
        symbol_start_edge[symbol_count] = -1;
      end else if (core_edge - previous_beat_edge != 2) begin
        symbol_full_rate[symbol_count] = 1'b0;
      end
      cap_edge[b]   = core_edge;
      cap_tone[b]   = fft_tone;
      cap_first[b]  = fft_first;
      cap_last[b]   = driven_last;
      cap_skew[b]   = skew_active;
      cap_symbol[b] = symbol_count;
      if (!replay_mode) begin
        cap_expect[b] = corrected(fft_data, int'(fft_tone), 1'b0);
        cap_other[b]  = corrected(fft_data, int'(fft_tone), 1'b1);
      end
      previous_beat_edge = core_edge;
      beats_logged++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edges_since_release = 0;
    else
      ring_edges_since_release++;
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  int           match_pointer = 0;
  int           worst_latency = -1;
  int           symbol_cycles_min = 1 << 30;
  int           symbol_cycles_max = -1;
  bit           previous_out_valid = 1'b0;
  int           expect_count = 0;
  int           expect_index = 0;
  logic [139:0] case_expect [MAX_EXPECT];

  // Outputs leave in beat order. Port skew delays a tone's vector until the
  // port with the largest skew delivers its sample, so the scan looks ahead.
  function automatic int find_beat(input logic [10:0] tone);
    for (int b = match_pointer; b < beats_logged && b < match_pointer + 48; b++)
      if (cap_tone[b % LOG_SIZE] == tone)
        return b;
    return -1;
  endfunction

  task automatic check_output();
    int r;
    int completion;
    int latency;
    outputs_seen++;

    if (replay_mode) begin
      if (expect_index >= expect_count) begin
        fail($sformatf("extra output, tone %0d", out_tone));
      end else begin
        if (out_tone !== case_expect[expect_index][138:128] || out_data !== case_expect[expect_index][127:0])
          fail($sformatf("output %0d: tone %0d data %h, expected tone %0d data %h", expect_index, out_tone, out_data,
                         case_expect[expect_index][138:128], case_expect[expect_index][127:0]));
      end
      expect_index++;
      r = find_beat(out_tone);
    end else begin
      r = (match_pointer < beats_logged) ? match_pointer : -1;
      if (r < 0) begin
        fail($sformatf("output of tone %0d with no beat waiting", out_tone));
      end else if (out_tone !== cap_tone[r % LOG_SIZE]) begin
        fail($sformatf("output tone %0d, expected %0d", out_tone, cap_tone[r % LOG_SIZE]));
      end else if (out_data !== cap_expect[r % LOG_SIZE] && out_data !== cap_other[r % LOG_SIZE]) begin
        fail($sformatf("tone %0d data %h, expected %h", out_tone, out_data, cap_expect[r % LOG_SIZE]));
      end
    end

    if (r < 0)
      return;
    match_pointer = r + 1;
    completion = r + cap_skew[r % LOG_SIZE];
    if (completion >= beats_logged) begin
      fail($sformatf("tone %0d left before its last sample arrived", out_tone));
      return;
    end

    latency = core_edge - cap_edge[completion % LOG_SIZE];
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("tone %0d latency %0d cycles", out_tone, latency));

    if (cap_first[r % LOG_SIZE])
      symbol_start_edge[cap_symbol[r % LOG_SIZE]] = cap_edge[completion % LOG_SIZE];
    if (cap_last[r % LOG_SIZE] && symbol_full_rate[cap_symbol[r % LOG_SIZE]]
        && symbol_start_edge[cap_symbol[r % LOG_SIZE]] >= 0) begin
      int cycles;
      cycles = core_edge - symbol_start_edge[cap_symbol[r % LOG_SIZE]];
      if (cycles < symbol_cycles_min)
        symbol_cycles_min = cycles;
      if (cycles > symbol_cycles_max)
        symbol_cycles_max = cycles;
    end
  endtask

  always @(negedge core_clk) begin
    if (reset_seen) begin
      if ($isunknown(out_valid))
        fail("out_valid unknown");
      if (!core_rst_n && out_valid === 1'b1)
        fail("out_valid during core reset");
      if (out_valid === 1'b1 && previous_out_valid)
        fail("out_valid in two consecutive cycles");
      if (out_valid === 1'b1 && ($isunknown(out_tone) || $isunknown(out_data)))
        fail("output unknown while valid");
      if (out_valid === 1'b1)
        check_output();
    end
    previous_out_valid = (out_valid === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Register ring host
  // ---------------------------------------------------------------------------
  logic [7:0]  ring_tx[$];
  logic [63:0] ring_rx[$];
  logic [63:0] rx_frame = '0;
  int          rx_count = 0;
  int          last_request_edge = 0;

  // SKIPPED as last read, carried through its own writes
  bit          skipped_known = 1'b0;
  logic [15:0] skipped_last;

  always @(negedge ring_clk) begin
    if (ring_tx.size() > 0)
      ring_in = ring_tx.pop_front();
    else
      ring_in = 8'h00;
  end

  // frame receiver
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count = 0;
    end else begin
      if (ring_edges_since_release >= 3 && $isunknown(ring_out))
        fail("ring_out unknown");
      if (rx_count == 0) begin
        if (ring_out[7] === 1'b1) begin
          rx_frame[63:56] = ring_out;
          rx_count = 1;
        end
      end else begin
        rx_frame[63 - 8 * rx_count -: 8] = ring_out;
        rx_count++;
        if (rx_count == 8) begin
          ring_rx.push_back(rx_frame);
          rx_count = 0;
        end
      end
    end
  end

  function automatic logic [63:0] frame(input logic [1:0] op, input logic [3:0] node, input logic [15:0] address,
                                        input logic [31:0] data);
    return {1'b1, op, 1'b0, node, address, data, 8'h00};
  endfunction

  task automatic ring_frame(input logic [63:0] request, output logic [63:0] response, output bit returned);
    if (request[62:61] != OP_POLL && request[55])
      skipped_known = 1'b0;
    ring_rx.delete();
    for (int i = 0; i < 8; i++)
      ring_tx.push_back(request[63 - 8 * i -: 8]);
    returned = 1'b0;
    response = '0;
    for (int cycle = 0; cycle < 24 && !returned; cycle++) begin
      @(posedge ring_clk);
      if (ring_rx.size() > 0) begin
        response = ring_rx.pop_front();
        returned = 1'b1;
      end
    end
    if (returned && response[63:40] !== request[63:40]) begin
      fail($sformatf("ring returned frame %h for request %h", response, request));
      returned = 1'b0;
    end
  endtask

  task automatic ring_poll(output logic [7:0] status);
    logic [63:0] response;
    bit          returned;
    ring_frame(frame(OP_POLL, NODE, 16'h0, 32'h0), response, returned);
    status = returned ? response[7:0] : NO_FRAME;
  endtask

  // A request answered BUSY was ignored: the earlier one is polled to its end
  // and the request repeated, as a host does.
  task automatic ring_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data);
    logic [63:0] response;
    bit          returned;
    int          polls;
    int          attempts;

    read_data = '0;
    attempts = 0;
    do begin
      last_request_edge = core_edge;
      ring_frame(frame(op, NODE, address, data), response, returned);
      status = returned ? response[7:0] : NO_FRAME;
      if (returned && response[39:8] !== data)
        fail($sformatf("request to %h came back with data %h", address, response[39:8]));
      if (status == BUSY) begin
        logic [7:0] earlier;
        do
          ring_poll(earlier);
        while (earlier == BUSY);
      end
      attempts++;
    end while (status == BUSY && attempts < POLL_LIMIT);
    if (status != ACCEPTED)
      return;

    polls = 0;
    do begin
      ring_frame(frame(OP_POLL, NODE, 16'h0, 32'h0), response, returned);
      polls++;
      status = returned ? response[7:0] : NO_FRAME;
    end while (status == BUSY && polls < POLL_LIMIT);
    read_data = response[39:8];
    if (status == BUSY)
      fail($sformatf("access to %h still busy after %0d polls", address, polls));
    if (status == DONE && op == OP_WRITE && read_data !== 32'h0)
      fail($sformatf("poll of a write to %h returned data %h", address, read_data));
    if (status == DONE && address == SKIPPED_ADDRESS)
      track_skipped(op, data, read_data);
  endtask

  // SKIPPED counts only timed-out coefficient accesses, which end before the
  // next register access starts, so an increment never meets a register write.
  // Between two coefficient accesses the count must follow its own writes.
  task automatic track_skipped(input logic [1:0] op, input logic [31:0] data, input logic [31:0] read_data);
    if (op == OP_WRITE) begin
      if (skipped_known)
        skipped_last = (skipped_last > data[15:0]) ? skipped_last - data[15:0] : 16'h0;
    end else begin
      if (skipped_known && read_data !== {16'h0, skipped_last})
        fail($sformatf("SKIPPED moved from %h to %h with no coefficient access between", skipped_last, read_data));
      skipped_known = 1'b1;
      skipped_last  = read_data[15:0];
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] unused;
    ring_access(OP_WRITE, address, data, status, unused);
    if (status != DONE)
      fail($sformatf("write %h to %h ended with status %h", data, address, status));
    if (status == DONE && address == SKEW_ADDRESS)
      skew_pending = data[19:0];
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_access(OP_READ, address, 32'h0, status, value);
    if (status != DONE)
      fail($sformatf("read of %h ended with status %h", address, status));
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic ring_refused(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] unused;
    ring_access(op, address, data, status, unused);
    if (status != ERROR)
      fail($sformatf("access op %0d to %h with %h ended with status %h, expected ERROR", op, address, data, status));
  endtask

  // STATUS is polled until the clear ends. A read requested later than the
  // clear's bound after the reset must no longer see it busy.
  task automatic wait_clear_end();
    logic [7:0]  status;
    logic [31:0] value;
    int          reads;
    bit          busy;
    reads = 0;
    do begin
      ring_access(OP_READ, STATUS_ADDRESS, 32'h0, status, value);
      reads++;
      busy = (status != DONE) || value[0];
      if (busy && last_request_edge > release_edge + CLEAR_CYCLES + CLEAR_MARGIN) begin
        fail($sformatf("clear busy %0d cycles after the core reset (status %h, STATUS %h)",
                       last_request_edge - release_edge, status, value));
        break;
      end
    end while (busy && reads < POLL_LIMIT);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  function automatic bit near_edge(input realtime when, input realtime phase, input realtime half);
    realtime offset;
    offset = when - phase;
    offset = offset - half * $floor(offset / half);
    return offset < EDGE_CLEARANCE || offset > half - EDGE_CLEARANCE;
  endfunction

  // Move the assertion off both clocks' edges, so that neither the assertion
  // nor the release 160 ns later races a clock edge.
  task automatic clear_of_edges();
    while (near_edge($realtime, RING_PHASE, RING_HALF) || near_edge($realtime, 0.0, period_ns / 2.0)
           || near_edge($realtime + RESET_LENGTH, 0.0, period_ns / 2.0))
      #(0.25);
  endtask

  task automatic assert_resets(input bit core, input bit ring);
    clear_of_edges();
    drive_resets_low(core, ring);
  endtask

  task automatic drive_resets_low(input bit core, input bit ring);
    reset_seen = 1'b1;
    if (core) begin
      core_rst_n = 1'b0;
      skipped_known = 1'b0;
      match_pointer = beats_logged;
      pending_valid = 1'b0;
      table_identity();
    end
    if (ring)
      ring_rst_n = 1'b0;
  endtask

  task automatic release_resets(input bit core, input bit ring);
    if (core) begin
      core_rst_n = 1'b1;
      release_edge = core_edge;
    end
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit ring);
    assert_resets(core, ring);
    #(RESET_LENGTH);
    release_resets(core, ring);
  endtask

  // The reset pins start high and fall after time 0, so that every
  // asynchronous reset sees an edge in a two-state simulator.
  task automatic power_on();
    #(1.0);
    reset_seen    = 1'b1;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    table_identity();
    #(RESET_LENGTH + 2 * RING_HALF);
    clear_of_edges();
    release_resets(1'b1, 1'b1);
    settle_after_release();
  endtask

  // Frames in the first two ring cycles after the ring reset are lost, and
  // requests before the core's released reset has crossed get ERROR.
  task automatic settle_after_release();
    repeat (4) @(posedge ring_clk);
  endtask

  // An access sent in the first ring cycle after a reset may find the node or
  // the core still held, so a lost frame or ERROR is allowed. One accepted must
  // complete with its own data, and a refused one leaves nothing outstanding.
  task automatic first_cycle_read(input bit core_running);
    logic [7:0]  status;
    logic [31:0] value;
    logic [7:0]  after;
    ring_access(OP_READ, ID_ADDRESS, 32'h0, status, value);
    if (status == DONE && core_running) begin
      if (value !== ID_VALUE)
        fail($sformatf("first read after reset gave %h", value));
    end else if (status == ERROR || status == NO_FRAME || status == UNCHANGED) begin
      ring_poll(after);
      if (after != IDLE)
        fail($sformatf("poll after a refused first read gave %h", after));
    end else begin
      fail($sformatf("first read after reset ended with status %h", status));
    end
    if (core_running) begin
      ring_expect(ID_ADDRESS, ID_VALUE);
    end else begin
      ring_access(OP_READ, ID_ADDRESS, 32'h0, status, value);
      if (status != ERROR)
        fail($sformatf("read while the core is in reset ended with status %h", status));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case replay
  // ---------------------------------------------------------------------------
  logic [31:0]  case_sizes  [6];
  logic [47:0]  case_config [MAX_CONFIG];
  logic [167:0] case_fft    [MAX_FFT];
  logic [47:0]  case_err    [MAX_ERR];
  logic [47:0]  case_coef   [MAX_COEF];
  logic [79:0]  case_ring   [MAX_RING];
  int           ring_worst_cycles = 0;
  bit           ring_replay_done;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string folder, output bit loaded);
    string names[6];
    int    limits[6];
    names  = '{"config.hex", "fft.hex", "err.hex", "expect.hex", "coef.hex", "ring.hex"};
    limits = '{MAX_CONFIG, MAX_FFT, MAX_ERR, MAX_EXPECT, MAX_COEF, MAX_RING};
    loaded = 1'b0;
    if (!file_exists({folder, "sizes.hex"})) begin
      fail({"case files missing: ", folder, "sizes.hex"});
      return;
    end
    $readmemh({folder, "sizes.hex"}, case_sizes);
    for (int i = 0; i < 6; i++) begin
      if (int'(case_sizes[i]) > limits[i]) begin
        fail($sformatf("%s%s holds %0d words, the bench takes %0d", folder, names[i], case_sizes[i], limits[i]));
        return;
      end
      if (case_sizes[i] != 0 && !file_exists({folder, names[i]})) begin
        fail({"case file missing: ", folder, names[i]});
        return;
      end
    end
    if (case_sizes[0] != 0) $readmemh({folder, "config.hex"}, case_config);
    if (case_sizes[1] != 0) $readmemh({folder, "fft.hex"}, case_fft);
    if (case_sizes[2] != 0) $readmemh({folder, "err.hex"}, case_err);
    if (case_sizes[3] != 0) $readmemh({folder, "expect.hex"}, case_expect);
    if (case_sizes[4] != 0) $readmemh({folder, "coef.hex"}, case_coef);
    if (case_sizes[5] != 0) $readmemh({folder, "ring.hex"}, case_ring);
    loaded = 1'b1;
  endtask

  task automatic replay_ring(input int base);
    for (int i = 0; i < int'(case_sizes[5]); i++) begin
      logic [3:0]  op;
      logic [15:0] address;
      logic [31:0] data;
      logic [7:0]  status;
      logic [31:0] value;
      int          start;
      int          cycles;
      op      = case_ring[i][55:52];
      address = case_ring[i][47:32];
      data    = case_ring[i][31:0];
      start   = base + int'(case_ring[i][79:56]);
      // The case's outcome rests on each access starting at its own cycle.
      if (core_edge > start)
        fail($sformatf("ring access %0d started %0d cycles late: the one before had not finished", i, core_edge - start));
      while (core_edge < start)
        @(negedge core_clk);
      ring_access(op == 4'd1 ? OP_WRITE : OP_READ, address, op == 4'd1 ? data : 32'h0, status, value);
      cycles = core_edge - last_request_edge;
      if (cycles > ring_worst_cycles)
        ring_worst_cycles = cycles;
      if (address[15] && cycles > ACCESS_TIMEOUT + ACCESS_MARGIN)
        fail($sformatf("ring access %0d to %h took %0d cycles", i, address, cycles));
      if (status != DONE)
        fail($sformatf("ring access %0d to %h ended with status %h", i, address, status));
      else if (op == 4'd0 && value !== data)
        fail($sformatf("ring read %0d of %h gave %h, expected %h", i, address, value, data));
      if (status == DONE && op == 4'd1 && address == SKEW_ADDRESS)
        skew_pending = data[19:0];
    end
    ring_replay_done = 1'b1;
  endtask

  task automatic replay_case(input string name);
    string folder;
    bit    loaded;
    int    base;
    int    last_edge;
    folder = {case_folder, name, "/"};
    load_case(folder, loaded);
    if (!loaded)
      return;
    $display("case %s: %0d config, %0d beats, %0d returns, %0d outputs, %0d reads after, %0d ring accesses", name,
             case_sizes[0], case_sizes[1], case_sizes[2], case_sizes[3], case_sizes[4], case_sizes[5]);

    // configuration
    for (int i = 0; i < int'(case_sizes[0]); i++)
      ring_write(case_config[i][47:32], case_config[i][31:0]);

    // traffic
    replay_mode  = 1'b1;
    expect_count = int'(case_sizes[3]);
    expect_index = 0;
    match_pointer = beats_logged;
    @(negedge core_clk);
    base = core_edge + 4;
    last_edge = base;
    for (int i = 0; i < int'(case_sizes[1]); i++) begin
      fft_beat_t beat;
      beat.edge_number = 32'(base + int'(case_fft[i][167:144]));
      beat.first       = case_fft[i][139];
      beat.last        = (i + 1 == int'(case_sizes[1])) || case_fft[i + 1][139];
      beat.tone        = case_fft[i][138:128];
      beat.data        = case_fft[i][127:0];
      fft_plan.push_back(beat);
      if (int'(beat.edge_number) > last_edge)
        last_edge = int'(beat.edge_number);
    end
    for (int i = 0; i < int'(case_sizes[2]); i++) begin
      err_beat_t beat;
      beat.edge_number = 32'(base + int'(case_err[i][47:24]));
      beat.tone        = case_err[i][18:8];
      beat.sign        = case_err[i][7:0];
      err_plan.push_back(beat);
      if (int'(beat.edge_number) > last_edge)
        last_edge = int'(beat.edge_number);
    end

    ring_replay_done = 1'b0;
    fork
      replay_ring(base);
    join_none
    while (fft_plan.size() > 0 || err_plan.size() > 0)
      @(negedge core_clk);
    while ((expect_index < expect_count || !ring_replay_done) && core_edge < last_edge + ACCESS_TIMEOUT + 2000)
      @(negedge core_clk);
    repeat (4 * LATENCY_LIMIT) @(negedge core_clk);
    if (!ring_replay_done)
      fail("ring accesses of the case did not finish");
    while (!ring_replay_done)
      @(negedge core_clk);
    if (expect_index != expect_count)
      fail($sformatf("%0d outputs, expected %0d", expect_index, expect_count));

    // read-back
    for (int i = 0; i < int'(case_sizes[4]); i++)
      ring_expect(case_coef[i][47:32], case_coef[i][31:0]);
    $display("case %s: worst ring access %0d cycles", name, ring_worst_cycles);
    replay_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Directed runs
  // ---------------------------------------------------------------------------
  task automatic wait_tone(input int tone);
    int start;
    start = beats_logged;
    while (!(beats_logged > start && cap_tone[(beats_logged - 1) % LOG_SIZE] == 11'(tone)))
      @(negedge core_clk);
  endtask

  task automatic drain();
    stream_on = 1'b0;
    repeat (2 * LATENCY_LIMIT) @(negedge core_clk);
    if (match_pointer != beats_logged)
      fail($sformatf("%0d beats never came out", beats_logged - match_pointer));
  endtask

  // Stream restarted so that edge 1 after the release carries an ignored
  // beat and edge 3, the first that is taken, starts a symbol.
  task automatic restart_stream_at_release();
    stream_next_edge = core_edge + 1;
    stream_tone      = stream_length - 1;
  endtask

  task automatic run_first_cycles();
    stream_length = 2048;
    stream_on     = 1'b1;
    stream_next_edge = 2;

    // power-on, ring released first
    #(1.0);
    reset_seen = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    table_identity();
    #(RESET_LENGTH + 2 * RING_HALF);
    @(posedge ring_clk);
    #(3.0);
    release_resets(1'b0, 1'b1);
    first_cycle_read(1'b0);

    // core released, tones from the first edge that takes them
    #(200.0);
    @(posedge core_clk);
    #(1.6);
    while (near_edge($realtime, RING_PHASE, RING_HALF))
      #(period_ns);
    release_resets(1'b1, 1'b0);
    restart_stream_at_release();
    first_cycle_read(1'b1);
    wait_clear_end();

    // core reset alone in the middle of the next symbol
    wait_tone(300);
    wait_tone(300);
    @(posedge core_clk);
    #(1.6);
    while (near_edge($realtime, RING_PHASE, RING_HALF) || near_edge($realtime + RESET_LENGTH, RING_PHASE, RING_HALF))
      #(period_ns);
    assert_resets(1'b1, 1'b0);
    #(RESET_LENGTH);
    release_resets(1'b1, 1'b0);
    stream_next_edge = core_edge + 1;
    first_cycle_read(1'b1);
    wait_clear_end();
    wait_tone(100);
    drain();
  endtask

  task automatic run_resets();
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] written;
    logic [63:0] response;
    bit          returned;

    stream_length = 256;
    stream_on     = 1'b1;
    stream_next_edge = 2;
    power_on();
    restart_stream_at_release();
    wait_clear_end();

    // core reset alone while a coefficient read waits for its tone
    wait_tone(210);
    ring_frame(frame(OP_READ, NODE, 16'hC000 | 16'd200, 32'h0), response, returned);
    if (!returned || response[7:0] != ACCEPTED)
      fail("coefficient read not accepted");
    assert_resets(1'b1, 1'b0);
    #(RESET_LENGTH);
    release_resets(1'b1, 1'b0);
    restart_stream_at_release();
    ring_poll(status);
    if (status != ERROR)
      fail($sformatf("poll of an access cut by a core reset gave %h", status));
    first_cycle_read(1'b1);
    wait_clear_end();

    // ring reset alone while a coefficient write waits in the core for its tone
    written = 32'h0123_4567;
    wait_tone(110);
    pending_lane   = 1;
    pending_column = 2;
    pending_tone   = 100;
    pending_value  = written;
    pending_valid  = 1'b1;
    ring_frame(frame(OP_WRITE, NODE, 16'h8000 | (16'd1 << 13) | (16'd2 << 11) | 16'd100, written), response, returned);
    if (!returned || response[7:0] != ACCEPTED)
      fail("coefficient write not accepted");
    ring_poll(status);
    if (status != BUSY)
      fail($sformatf("poll of a coefficient write waiting for its tone gave %h", status));
    @(posedge ring_clk);
    #(3.0);
    pulse_resets(1'b0, 1'b1);
    do begin
      ring_access(OP_READ, 16'h8000 | (16'd1 << 13) | (16'd1 << 11) | 16'd100, 32'h0, status, value);
    end while (status == NO_FRAME || status == UNCHANGED);
    if (status != DONE || value !== UNITY)
      fail($sformatf("read after the ring reset ended with status %h data %h, expected %h", status, value, UNITY));
    ring_expect(16'h8000 | (16'd1 << 13) | (16'd2 << 11) | 16'd100, written);
    coef_table[1][2][100] = written;
    pending_valid = 1'b0;

    // both resets together
    wait_tone(50);
    assert_resets(1'b1, 1'b1);
    #(RESET_LENGTH);
    release_resets(1'b1, 1'b1);
    restart_stream_at_release();
    first_cycle_read(1'b1);
    wait_clear_end();
    ring_expect(16'h8000 | (16'd1 << 13) | (16'd2 << 11) | 16'd100, 32'h0);

    // a reset in each ring cycle of a transfer into the core
    drain();
    for (int cycle = 0; cycle < 8; cycle++) begin
      logic [31:0] band;

      band = 32'h000A_0000 | 32'(cycle);
      ring_frame(frame(OP_WRITE, NODE, BAND0_ADDRESS, band), response, returned);
      if (!returned || response[7:0] != ACCEPTED)
        fail($sformatf("write of BAND_0 not accepted (%h)", response[7:0]));
      repeat (cycle) @(posedge ring_clk);
      #(3.0);
      pulse_resets(1'b1, 1'b0);
      ring_poll(status);
      if (status != ERROR && status != DONE)
        fail($sformatf("poll after a core reset in transfer cycle %0d gave %h", cycle, status));
      ring_expect(BAND0_ADDRESS, BAND_RESET);

      ring_frame(frame(OP_WRITE, NODE, BAND0_ADDRESS, band), response, returned);
      if (!returned || response[7:0] != ACCEPTED)
        fail($sformatf("write of BAND_0 not accepted (%h)", response[7:0]));
      repeat (cycle) @(posedge ring_clk);
      #(3.0);
      pulse_resets(1'b0, 1'b1);
      do begin
        ring_access(OP_READ, BAND0_ADDRESS, 32'h0, status, value);
      end while (status == NO_FRAME || status == UNCHANGED);
      if (status != DONE || (value !== BAND_RESET && value !== band))
        fail($sformatf("BAND_0 after a ring reset in transfer cycle %0d: status %h data %h", cycle, status, value));
      ring_expect(BAND0_ADDRESS, value);
      ring_write(BAND0_ADDRESS, BAND_RESET);
    end
    wait_clear_end();
    error_burst();
    answer_across_reset();
  endtask

  // Returns in consecutive cycles at full input rate fill the write buffer,
  // because every second cycle holds a pass's read. About half must be dropped.
  task automatic error_burst();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int          first_edge;

    ring_read(DROPPED_ADDRESS, dropped_before);
    stream_next_edge = core_edge + 2;
    stream_on = 1'b1;
    repeat (40) @(negedge core_clk);
    first_edge = core_edge + 2;
    for (int i = 0; i < ERROR_BURST; i++) begin
      err_beat_t beat;
      beat.edge_number = 32'(first_edge + i);
      beat.tone        = 11'($urandom);
      beat.sign        = 8'($urandom);
      err_plan.push_back(beat);
    end
    while (err_plan.size() > 0)
      @(negedge core_clk);
    repeat (8) @(negedge core_clk);
    drain();
    ring_read(DROPPED_ADDRESS, dropped_after);
    $display("error burst: %0d of %0d returns dropped", dropped_after - dropped_before, ERROR_BURST);
    if (int'(dropped_after - dropped_before) < ERROR_BURST / 2 - 3 || int'(dropped_after - dropped_before) > ERROR_BURST / 2)
      fail($sformatf("%0d of %0d returns in consecutive cycles dropped, expected %0d to %0d", dropped_after - dropped_before, ERROR_BURST,
                     ERROR_BURST / 2 - 3, ERROR_BURST / 2));
  endtask

  // ---------------------------------------------------------------------------
  // Core reset across a ring answer
  // ---------------------------------------------------------------------------
  localparam realtime ANSWER_FIRST = 1.5;
  localparam realtime ANSWER_STEP  = 3.0;
  localparam int      ANSWER_STEPS = 64;
  localparam realtime ANSWER_RESET = 170.0;
  localparam realtime ANSWER_AFTER = 100.0;

  // The ring clock is stretched so that B0 of the request is sampled
  // LOCK_FRACTION of a period after a core edge, which puts the core's answer
  // at the same time in every access. The core reset falls offset ns after
  // the ring edge that samples B7, moved off both clocks' edges by at most
  // 0.5 ns, and stays low 170 to 200 ns.
  task automatic access_across_reset(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                     input realtime offset, output logic [7:0] status, output logic [31:0] value);
    logic [63:0] response;
    bit          returned;
    realtime     earliest;
    realtime     last_byte;
    int          lock_edge;
    int          polls;
    logic [7:0]  after;

    repeat (4) @(posedge ring_clk);
    earliest     = $realtime + 2.0 * RING_HALF;
    lock_edge    = int'($ceil(earliest / period_ns + 0.5 - LOCK_FRACTION));
    ring_stretch = (lock_edge - 0.5 + LOCK_FRACTION) * period_ns - earliest;
    last_byte    = (lock_edge - 0.5 + LOCK_FRACTION) * period_ns + 14.0 * RING_HALF;
    fork
      ring_frame(frame(op, NODE, address, data), response, returned);
      begin
        realtime length;
        #(last_byte + offset - $realtime);
        while (near_edge($realtime, last_byte, RING_HALF) || near_edge($realtime, 0.0, period_ns / 2.0))
          #(0.25);
        length = ANSWER_RESET;
        while (near_edge($realtime + length, last_byte, RING_HALF)
               || near_edge($realtime + length, 0.0, period_ns / 2.0))
          length += 0.25;
        drive_resets_low(1'b1, 1'b0);
        #(length);
        release_resets(1'b1, 1'b0);
      end
    join
    if (!returned || response[7:0] != ACCEPTED)
      fail($sformatf("request to %h before a core reset %0.1f ns after B7 gave %h", address, offset, response[7:0]));

    settle_after_release();
    polls = 0;
    do begin
      ring_frame(frame(OP_POLL, NODE, 16'h0, 32'h0), response, returned);
      status = returned ? response[7:0] : NO_FRAME;
      polls++;
    end while (status == BUSY && polls < POLL_LIMIT);
    value = response[39:8];
    ring_poll(after);
    if (after != IDLE)
      fail($sformatf("poll after the end of an access cut by a core reset gave %h", after));
  endtask

  function automatic realtime offset_at(input int step);
    return ANSWER_FIRST + step * ANSWER_STEP;
  endfunction

  // A core reset after the core's answer to a refused access must still end it
  // with ERROR, wherever the reset falls against the answer's crossing into the
  // ring domain. A read of ID at each offset shows where the ring side starts
  // to take the answer, and the sweep must run ANSWER_AFTER ns past that.
  task automatic answer_across_reset();
    logic [7:0]  status;
    logic [31:0] value;
    int          taken;
    taken = -1;
    for (int step = 0; step < ANSWER_STEPS; step++) begin
      realtime offset;
      offset = offset_at(step);

      access_across_reset(OP_READ, ID_ADDRESS, 32'h0, offset, status, value);
      if (status == DONE && value !== ID_VALUE)
        fail($sformatf("read of ID with a core reset %0.1f ns after B7 gave DONE with %h", offset, value));
      if (status == ERROR && taken >= 0)
        fail($sformatf("read of ID with a core reset %0.1f ns after B7 gave ERROR after a DONE at %0.1f ns", offset,
                       offset_at(taken)));
      else if (status != ERROR && status != DONE)
        fail($sformatf("read of ID with a core reset %0.1f ns after B7 ended with status %h", offset, status));
      if (status == DONE && taken < 0)
        taken = step;

      access_across_reset(OP_WRITE, ID_ADDRESS, 32'hD3D2_D1D0, offset, status, value);
      if (status != ERROR)
        fail($sformatf("write of ID with a core reset %0.1f ns after B7 ended with status %h, expected ERROR", offset,
                       status));
      access_across_reset(OP_WRITE, STATUS_ADDRESS, 32'hD3D2_D1D0, offset, status, value);
      if (status != ERROR)
        fail($sformatf("write of STATUS with a core reset %0.1f ns after B7 ended with status %h, expected ERROR",
                       offset, status));
    end

    if (taken <= 0)
      fail("the sweep of core resets does not start before the ring side takes the answer");
    else if ((ANSWER_STEPS - 1 - taken) * ANSWER_STEP < ANSWER_AFTER)
      fail($sformatf("the sweep of core resets ends %0.1f ns after the ring side starts to take the answer",
                     (ANSWER_STEPS - 1 - taken) * ANSWER_STEP));
    else
      $display("core reset after B7: a read ends with ERROR to %0.1f ns and DONE from %0.1f ns", offset_at(taken - 1),
               offset_at(taken));
    wait_clear_end();
  endtask

  // ring protocol rules
  task automatic ring_rules();
    logic [63:0] response;
    logic [63:0] request;
    bit          returned;
    logic [7:0]  status;

    request = frame(OP_WRITE, 4'h2, 16'h1234, 32'h89AB_CDEF);
    ring_frame(request, response, returned);
    if (!returned || response !== request)
      fail($sformatf("frame for node 2 came back as %h", response));

    ring_poll(status);
    if (status != IDLE)
      fail($sformatf("poll with nothing outstanding gave %h", status));

    ring_refused(OP_READ, 16'h0100, 32'h0);
    ring_refused(OP_WRITE, ID_ADDRESS, 32'h1);
    ring_refused(OP_WRITE, PORT_MAP_ADDRESS, 32'h0000_00E5);
    ring_refused(OP_WRITE, SKEW_ADDRESS, 32'h0000_0011);

    ring_frame(frame(OP_READ, NODE, ID_ADDRESS, 32'h0), response, returned);
    if (!returned || response[7:0] != ACCEPTED)
      fail("read of ID not accepted");
    ring_frame(frame(OP_READ, NODE, PORT_MAP_ADDRESS, 32'h0), response, returned);
    if (!returned || response[7:0] != BUSY)
      fail($sformatf("second request while one is outstanding gave %h", response[7:0]));
    ring_frame(frame(OP_POLL, NODE, ID_ADDRESS, 32'h0), response, returned);
    if (!returned || response[7:0] != DONE || response[39:8] !== ID_VALUE)
      fail($sformatf("poll after an ignored request gave %h", response));
  endtask

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  localparam int  DROP_BURST    = 5;
  localparam int  SWEEP         = 2;
  localparam real LOCK_FRACTION = 0.25;

  // N returns in consecutive cycles lose at least N/2 - 3, so this many
  // saturate the count from any start.
  localparam int  FLOOD_RETURNS = 131080;

  // A burst that starts this many core edges after the lock edge of a write
  // loses its return in the edge in which the write takes effect. The value
  // was found in simulation, and the sweep below fails if it no longer holds.
  localparam int  DROP_LEAD     = 22;

  int stream_phase = 0;

  // Five returns in consecutive cycles under full-rate traffic lose exactly
  // one, which the first bursts of the run check.
  task automatic drop_burst(input int first_edge);
    for (int i = 0; i < DROP_BURST; i++) begin
      err_beat_t beat;
      beat.edge_number = 32'(first_edge + i);
      beat.tone        = 11'($urandom);
      beat.sign        = 8'($urandom);
      err_plan.push_back(beat);
    end
  endtask

  task automatic wait_returns();
    while (err_plan.size() > 0 || core_edge < flood_end)
      @(negedge core_clk);
    repeat (8) @(negedge core_clk);
  endtask

  // Every burst starts on the same phase of the beats, so its loss falls at
  // the same distance from its start.
  task automatic free_drop();
    int first_edge;
    first_edge = core_edge + 3;
    if ((first_edge - stream_phase) % 2 != 0)
      first_edge++;
    drop_burst(first_edge);
    wait_returns();
  endtask

  // The request's B0 is sampled LOCK_FRACTION of a period after core edge
  // lock_edge, so the access always takes effect at the same distance from
  // that edge. A burst moved by offset moves its loss by offset cycles. A
  // read returns the data of its DONE poll.
  task automatic locked_access(input logic [1:0] op, input logic [31:0] data, input int offset,
                               output int lock_edge, output logic [31:0] read_data);
    logic [63:0] response;
    bit          returned;
    logic [7:0]  status;
    realtime     earliest;
    int          polls;

    repeat (8) @(posedge ring_clk);
    earliest  = $realtime + 2.0 * RING_HALF;
    lock_edge = int'($ceil(earliest / period_ns + 0.5 - LOCK_FRACTION));
    if ((lock_edge + DROP_LEAD + offset - stream_phase) % 2 != 0)
      lock_edge++;
    ring_stretch = (lock_edge - 0.5 + LOCK_FRACTION) * period_ns - earliest;
    drop_burst(lock_edge + DROP_LEAD + offset);

    read_data = '0;
    last_request_edge = core_edge;
    ring_frame(frame(op, NODE, DROPPED_ADDRESS, data), response, returned);
    status = returned ? response[7:0] : NO_FRAME;
    if (status == ACCEPTED) begin
      polls = 0;
      do begin
        ring_frame(frame(OP_POLL, NODE, 16'h0, 32'h0), response, returned);
        status = returned ? response[7:0] : NO_FRAME;
        polls++;
      end while (status == BUSY && polls < POLL_LIMIT);
      read_data = response[39:8];
    end
    if (status != DONE)
      fail($sformatf("locked %s ERR_DROPPED ended with status %h", op == OP_WRITE ? $sformatf("write of %h to", data)
                     : "read of", status));
  endtask

  task automatic locked_write(input logic [31:0] data, input int offset);
    int          lock_edge;
    logic [31:0] unused;
    locked_access(OP_WRITE, data, offset, lock_edge, unused);
    wait_returns();
  endtask

  task automatic expect_locked(input logic [31:0] data, input int offset, input logic [31:0] expected);
    locked_write(data, offset);
    ring_expect(DROPPED_ADDRESS, expected);
  endtask

  task automatic run_counters();
    logic [31:0] value;
    logic [31:0] floor_result [2 * SWEEP + 1];
    logic [31:0] saturated_result [2 * SWEEP + 1];
    int          same;

    // clean start under full-rate traffic
    pulse_resets(1'b1, 1'b1);
    skew_pending = '0;
    settle_after_release();
    stream_length    = 2048;
    stream_tone      = 0;
    stream_next_edge = core_edge + 2;
    stream_phase     = stream_next_edge % 2;
    stream_on        = 1'b1;
    wait_clear_end();

    // register map of this revision
    ring_expect(ID_ADDRESS, ID_VALUE);
    ring_refused(OP_WRITE, ID_ADDRESS, 32'h5854_4301);
    ring_refused(OP_WRITE, STATUS_ADDRESS, 32'h0000_0000);
    ring_expect(ID_ADDRESS, ID_VALUE);
    ring_expect(SKIPPED_ADDRESS, 32'h0);
    ring_expect(DROPPED_ADDRESS, 32'h0);

    // each counter written alone
    repeat (3) free_drop();
    ring_expect(DROPPED_ADDRESS, 32'd3);
    ring_write(SKIPPED_ADDRESS, 32'h0000_0001);
    ring_expect(SKIPPED_ADDRESS, 32'h0);
    ring_expect(DROPPED_ADDRESS, 32'd3);
    ring_write(DROPPED_ADDRESS, 32'h0000_0001);
    ring_expect(DROPPED_ADDRESS, 32'd2);
    ring_expect(SKIPPED_ADDRESS, 32'h0);
    ring_write(DROPPED_ADDRESS, 32'hFFFF_0001);
    ring_expect(DROPPED_ADDRESS, 32'd1);

    // data above the count, and 0xFFFF
    repeat (2) free_drop();
    ring_write(DROPPED_ADDRESS, 32'h0000_0005);
    ring_expect(DROPPED_ADDRESS, 32'h0);
    repeat (2) free_drop();
    ring_write(DROPPED_ADDRESS, 32'h0000_FFFF);
    ring_expect(DROPPED_ADDRESS, 32'h0);

    // One increment near the write, from a count of 1. Writing 1 must leave 1
    // at every alignment. Writing 2 leaves 0 where the increment comes before
    // or in the write's edge, and 1 where it comes after.
    free_drop();
    ring_expect(DROPPED_ADDRESS, 32'd1);
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      expect_locked(32'd1, offset, 32'd1);
      locked_write(32'd2, offset);
      ring_read(DROPPED_ADDRESS, floor_result[offset + SWEEP]);
      if (floor_result[offset + SWEEP] == 32'd0)
        free_drop();
      ring_expect(DROPPED_ADDRESS, 32'd1);
    end

    // saturation
    flood_end = core_edge + 2 + FLOOD_RETURNS;
    wait_returns();
    ring_expect(DROPPED_ADDRESS, 32'h0000_FFFF);
    free_drop();
    ring_expect(DROPPED_ADDRESS, 32'h0000_FFFF);

    // The same sweep on the saturated count with data 1 leaves 0xFFFE where
    // the increment comes first and is lost to saturation, else 0xFFFF.
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      locked_write(32'd1, offset);
      ring_read(DROPPED_ADDRESS, saturated_result[offset + SWEEP]);
      free_drop();
      ring_expect(DROPPED_ADDRESS, 32'h0000_FFFF);
    end

    // The edge of the write is the one offset where both sweeps agree with
    // count + increment - data, floored and saturated after the sum.
    same = SWEEP + 1;
    for (int offset = -SWEEP; offset <= SWEEP; offset++)
      if (saturated_result[offset + SWEEP] == 32'h0000_FFFF && floor_result[offset + SWEEP] == 32'd0) begin
        if (same <= SWEEP)
          fail($sformatf("increments at offsets %0d and %0d both look like the write's own edge", same, offset));
        same = offset;
      end
    if (same > SWEEP) begin
      fail("no locked write met an increment in its own edge");
      same = 0;
    end else if (same == -SWEEP || same == SWEEP) begin
      fail($sformatf("the write's edge at offset %0d leaves one cycle before or after it unswept", same));
    end
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      logic [31:0] floor_expected;
      logic [31:0] saturated_expected;
      if (offset == same)
        continue;
      floor_expected     = (offset < same) ? 32'd0 : 32'd1;
      saturated_expected = (offset < same) ? 32'h0000_FFFE : 32'h0000_FFFF;
      if (floor_result[offset + SWEEP] !== floor_expected || saturated_result[offset + SWEEP] !== saturated_expected)
        fail($sformatf("increment %0d cycles from the write's edge: %h from 1 less 2, %h from 0xFFFF less 1, expected %h and %h",
                       offset - same, floor_result[offset + SWEEP], saturated_result[offset + SWEEP], floor_expected,
                       saturated_expected));
    end
    $display("counter write: increments one cycle before, in and after the write's edge at offsets %0d, %0d, %0d",
             same - 1, same, same + 1);

    // data 0 with an increment in the write's edge stays saturated
    expect_locked(32'd0, same, 32'h0000_FFFF);

    // saturated count written back with its own value
    ring_read(DROPPED_ADDRESS, value);
    ring_write(DROPPED_ADDRESS, value);
    ring_expect(DROPPED_ADDRESS, 32'h0);

    // Write-back of a read while the counter goes on: events after the read
    // and in the write's edge stay.
    repeat (2) free_drop();
    ring_read(DROPPED_ADDRESS, value);
    repeat (3) free_drop();
    expect_locked(value, same, 32'd4);
    run_drop_seen(same);
    ring_expect(SKIPPED_ADDRESS, 32'h0);
    drain();

    // SKIPPED from timed-out coefficient accesses. The core reset also
    // clears STATUS.drop_seen, which the drops above left set.
    pulse_resets(1'b1, 1'b1);
    skew_pending = '0;
    settle_after_release();
    wait_clear_end();
    ring_expect(STATUS_ADDRESS, 32'h0);
    ring_expect(DROPPED_ADDRESS, 32'h0);
    replay_case("counters");

    // STATUS.drop_seen against the drops of the model's write buffer
    pulse_resets(1'b1, 1'b1);
    skew_pending = '0;
    settle_after_release();
    wait_clear_end();
    replay_case("drop_seen");
  endtask

  // ---------------------------------------------------------------------------
  // Drop flag
  // ---------------------------------------------------------------------------
  localparam logic [31:0] DROP_SEEN       = 32'h0000_0008;
  localparam logic [31:0] DROP_SEEN_CLEAR = 32'h8000_0000;

  // A write to STATUS ends with ERROR, with data 0, and loads nothing.
  task automatic status_write_refused(input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] value;
    ring_access(OP_WRITE, STATUS_ADDRESS, data, status, value);
    if (status != ERROR || value !== 32'h0)
      fail($sformatf("write of %h to STATUS ended with status %h data %h, expected ERROR and 0", data, status, value));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string step);
    logic [31:0] value;
    ring_read(STATUS_ADDRESS, value);
    if (value !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h", step, value, expected));
  endtask

  // Firmware's sequence: poll STATUS; on drop_seen write bit 31 to
  // ERR_DROPPED, then read the count and write back the value read. A drop
  // after_read edges after the read's edge must show in the next poll, and
  // stay in the count.
  task automatic drop_after_read(input int same, input int after_read);
    logic [31:0] value;
    int          lock_edge;
    int          gap;

    free_drop();
    expect_status(DROP_SEEN, "poll after a drop");
    ring_write(DROPPED_ADDRESS, DROP_SEEN_CLEAR);
    expect_status(32'h0, "after the clearing write");
    locked_access(OP_READ, 32'h0, same + after_read, lock_edge, value);
    ring_write(DROPPED_ADDRESS, value);
    gap = last_request_edge - lock_edge;
    wait_returns();
    $display("drop_seen: drop %0d edges after the read, write-back requested %0d edges after it", after_read, gap);
    if (gap <= after_read)
      fail($sformatf("write-back requested %0d edges after the read, before the drop %0d edges after it", gap, after_read));
    expect_status(DROP_SEEN, $sformatf("poll after a drop %0d edges after the read", after_read));
    ring_expect(DROPPED_ADDRESS, 32'd1);
  endtask

  task automatic run_drop_seen(input int same);
    int          count;
    int          reads;
    logic [31:0] value;

    // Set by the drops before, and held by reads
    expect_status(DROP_SEEN, "after drops");
    expect_status(DROP_SEEN, "read again");

    // Writes without bit 31, with data 0 and with every other bit, leave it
    ring_write(DROPPED_ADDRESS, 32'h0000_0000);
    expect_status(DROP_SEEN, "after ERR_DROPPED written with 0");
    ring_expect(DROPPED_ADDRESS, 32'd4);
    ring_write(DROPPED_ADDRESS, 32'h7FFF_FFFF);
    expect_status(DROP_SEEN, "after ERR_DROPPED written with 0x7FFF_FFFF");
    ring_expect(DROPPED_ADDRESS, 32'd0);

    // So do bit 31 written to other registers, and STATUS writes
    ring_write(SKIPPED_ADDRESS, DROP_SEEN_CLEAR);
    ring_write(CONTROL_ADDRESS, DROP_SEEN_CLEAR);
    ring_expect(CONTROL_ADDRESS, 32'h0);
    status_write_refused(32'h0000_0000);
    status_write_refused(DROP_SEEN_CLEAR);
    expect_status(DROP_SEEN, "after writes of other registers");

    // Bit 31 clears it, and the write still subtracts D[15:0]
    free_drop();
    free_drop();
    ring_write(DROPPED_ADDRESS, DROP_SEEN_CLEAR);
    expect_status(32'h0, "after ERR_DROPPED written with 0x8000_0000");
    ring_expect(DROPPED_ADDRESS, 32'd2);
    status_write_refused(32'hFFFF_FFFF);
    expect_status(32'h0, "after STATUS written with 0xFFFF_FFFF");
    free_drop();
    expect_status(DROP_SEEN, "after a drop");
    ring_write(DROPPED_ADDRESS, DROP_SEEN_CLEAR | 32'd2);
    expect_status(32'h0, "after ERR_DROPPED written with 0x8000_0002");
    ring_expect(DROPPED_ADDRESS, 32'd1);

    // A drop one edge before the clearing write is cleared; one in its edge,
    // or one edge after it, leaves the flag set.
    count = 1;
    for (int offset = same - 1; offset <= same + 1; offset++) begin
      locked_write(DROP_SEEN_CLEAR, offset);
      count++;
      expect_status(offset < same ? 32'h0 : DROP_SEEN,
                    $sformatf("drop %0d edges from the clearing write's edge", offset - same));
      ring_expect(DROPPED_ADDRESS, 32'(count));
      ring_write(DROPPED_ADDRESS, DROP_SEEN_CLEAR);
      expect_status(32'h0, "after the clearing write");
    end

    // Drops in firmware's window between reading the count and writing it back
    drop_after_read(same, 1);
    drop_after_read(same, 40);
    drop_after_read(same, 80);

    // A clear leaves the flag and the count
    ring_write(CONTROL_ADDRESS, 32'h0000_0100);
    expect_status(DROP_SEEN | 32'h1, "while a clear runs");
    reads = 0;
    do begin
      ring_read(STATUS_ADDRESS, value);
      reads++;
      if (value !== DROP_SEEN && value !== (DROP_SEEN | 32'h1))
        fail($sformatf("STATUS reads %h during a clear, expected %h or %h", value, DROP_SEEN | 32'h1, DROP_SEEN));
    end while (value[0] === 1'b1 && reads < POLL_LIMIT);
    expect_status(DROP_SEEN, "after a clear");
    ring_expect(DROPPED_ADDRESS, 32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  // Case replayed next, after a reset, in the same run
  function automatic string next_case(input string name);
    case (name)
      "signs":      return "sign_flags";
      "map_change": return "map_tones";
      "map_tones":  return "map_skew";
      default:      return "";
    endcase
  endfunction

  initial begin
    realtime limit_ns;
    string   later;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_folder));
    if (case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/")
      case_folder = {case_folder, "/"};
    limit_ns = $test$plusargs("counters") ? 5.0e6 : 1.0e6;
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      symbol_full_rate[i]  = 1'b0;
      symbol_start_edge[i] = -1;
    end

    // watchdog
    fork
      begin
        #(limit_ns);
        fail("watchdog: run did not finish");
        finish_run();
      end
    join_none

    case (test_name)
      "first_cycles": run_first_cycles();
      "resets":       run_resets();
      default: begin
        power_on();
        wait_clear_end();
        replay_case(test_name);
        if (test_name == "ring_traffic")
          ring_rules();
        later = next_case(test_name);
        while (later != "") begin
          pulse_resets(1'b1, 1'b1);
          skew_pending = '0;
          settle_after_release();
          wait_clear_end();
          replay_case(later);
          later = next_case(later);
        end
      end
    endcase
    if ($test$plusargs("counters"))
      run_counters();

    // figures
    if (worst_latency >= 0) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles", worst_latency));
    end
    if (test_name == "workload") begin
      if (symbol_cycles_max < 0)
        fail("no full-rate symbol was measured");
      else
        $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
      $display("FIGURE lane_multipliers 2");
    end
    if (test_name == "skew") begin
      if (symbol_cycles_max < 0)
        fail("no full-rate symbol was measured");
      else if (symbol_cycles_min != symbol_cycles_max)
        fail($sformatf("symbol_cycles varies with skew, %0d to %0d", symbol_cycles_min, symbol_cycles_max));
      else
        $display("symbol_cycles %0d at every skew", symbol_cycles_max);
    end
    finish_run();
  end

endmodule
