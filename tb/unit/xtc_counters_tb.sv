// -----------------------------------------------------------------------------
// xtc_counters_tb.sv : event counters of the register file through saturation
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xtc_counters_tb;

  localparam real         PERIOD_NS        = 11.428;
  localparam realtime     RESET_LENGTH     = 160.0;
  localparam int          WATCHDOG_EDGES   = 400000;
  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h0008;
  localparam logic [15:0] SKIPPED_ADDRESS  = 16'h0040;
  localparam logic [15:0] DROPPED_ADDRESS  = 16'h0044;
  localparam logic [31:0] ID_VALUE         = 32'h5854_4305;
  localparam int          FULL             = 16'hFFFF;

  // ===========================================================================
  // Register file
  // ===========================================================================
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_req = 1'b0;
  logic         host_write = 1'b0;
  logic [15:0]  host_address = 16'h0;
  logic [31:0]  host_wdata = 32'h0;
  logic         host_done;
  logic         host_error;
  logic [31:0]  host_rdata;
  logic [3:0]   skip_pulse = 4'h0;
  logic         err_drop = 1'b0;
  logic [3:0]   adapt;
  logic         clear_start;
  logic [7:0]   port_map;
  logic [19:0]  skew;
  logic [87:0]  band_edge;
  logic [31:0]  band_shift;
  logic [3:0]   coef_req;
  logic         coef_write;
  logic [1:0]   coef_col;
  logic [10:0]  coef_tone;
  logic [31:0]  coef_wdata;

  xtc_regs dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_address (host_address),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .adapt        (adapt),
    .clear_start  (clear_start),
    .clear_busy   (1'b0),
    .port_map     (port_map),
    .map_pending  (1'b0),
    .skew         (skew),
    .skew_pending (1'b0),
    .band_edge    (band_edge),
    .band_shift   (band_shift),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_col     (coef_col),
    .coef_tone    (coef_tone),
    .coef_wdata   (coef_wdata),
    .coef_ack     (4'h0),
    .coef_rdata   (128'h0),
    .skip_pulse   (skip_pulse),
    .err_drop     (err_drop)
  );

  initial forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // ===========================================================================
  // Expected counts
  // ===========================================================================
  int errors = 0;
  int edges = 0;
  int skipped_expected = 0;
  int dropped_expected = 0;
  longint skips_driven = 0;
  longint drops_driven = 0;

  function automatic int next_count(input int count, input int events, input bit written, input int data);
    int sum;
    sum = count + events - (written ? data : 0);
    if (sum < 0)
      return 0;
    if (sum > FULL)
      return FULL;
    return sum;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH t=%0t edge %0d: %s", $realtime, edges, message);
  endtask

  always @(posedge core_clk) begin
    int  skips;
    bit  register_write;
    skips = $countones(skip_pulse);
    register_write = core_rst_n && host_req && host_write;
    edges++;
    skips_driven += skips;
    drops_driven += int'(err_drop);

    // A skip never meets a write of SKIPPED, so the bench must not drive one.
    if (register_write && host_address == SKIPPED_ADDRESS && skips != 0)
      fail("bench drove a skip into a SKIPPED write");

    if (core_rst_n) begin
      skipped_expected = next_count(skipped_expected, skips,
                                    register_write && host_address == SKIPPED_ADDRESS, int'(host_wdata[15:0]));
      dropped_expected = next_count(dropped_expected, int'(err_drop),
                                    register_write && host_address == DROPPED_ADDRESS, int'(host_wdata[15:0]));
    end
  end

  // ===========================================================================
  // Host accesses
  // ===========================================================================
  // Inputs change at the falling edge. A request lasts one cycle, and its
  // response is checked at the falling edge after the edge that takes it.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [3:0] skips, input bit drop, output logic [31:0] value);
    @(negedge core_clk);
    host_req     = 1'b1;
    host_write   = write;
    host_address = address;
    host_wdata   = data;
    skip_pulse   = skips;
    err_drop     = drop;
    @(negedge core_clk);
    host_req   = 1'b0;
    skip_pulse = 4'h0;
    err_drop   = 1'b0;
    if (host_done !== 1'b1)
      fail($sformatf("no DONE for the access to %h", address));
    if (host_error !== 1'b0)
      fail($sformatf("access to %h ended with ERROR", address));
    value = host_rdata;
  endtask

  task automatic check_read(input logic [15:0] address, input string name, input string step);
    logic [31:0] value;
    int expected;
    expected = (address == SKIPPED_ADDRESS) ? skipped_expected : dropped_expected;
    access(1'b0, address, 32'h0, 4'h0, 1'b0, value);
    if (value !== 32'(expected))
      fail($sformatf("%s: %s reads %h, expected %h", step, name, value, expected));
  endtask

  task automatic check_both(input string step);
    check_read(SKIPPED_ADDRESS, "SKIPPED", step);
    check_read(DROPPED_ADDRESS, "ERR_DROPPED", step);
  endtask

  task automatic write_counter(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] skips, input bit drop);
    logic [31:0] value;
    access(1'b1, address, data, skips, drop, value);
  endtask

  // Skips of random lanes, or of all four, for a number of edges
  task automatic skip_events(input int count, input bit every);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      skip_pulse = every ? 4'hF : 4'($urandom);
    end
    @(negedge core_clk);
    skip_pulse = 4'h0;
  endtask

  // One skip pulse from one lane
  task automatic one_skip(input int lane);
    @(negedge core_clk);
    skip_pulse = 4'(1 << lane);
    @(negedge core_clk);
    skip_pulse = 4'h0;
  endtask

  task automatic drop_events(input int count);
    @(negedge core_clk);
    err_drop = 1'b1;
    repeat (count) @(negedge core_clk);
    err_drop = 1'b0;
  endtask

  // STATUS writes end with ERROR, and the read data register takes 0 even
  // where drop_seen is set.
  task automatic status_write(input logic [31:0] data);
    @(negedge core_clk);
    host_req     = 1'b1;
    host_write   = 1'b1;
    host_address = STATUS_ADDRESS;
    host_wdata   = data;
    @(negedge core_clk);
    host_req = 1'b0;
    if (host_done !== 1'b1 || host_error !== 1'b1 || host_rdata !== 32'h0)
      fail($sformatf("STATUS write of %h: done %b, error %b, data %h, expected 1, 1 and 0", data, host_done,
                     host_error, host_rdata));
  endtask

  task automatic check_status(input logic [31:0] expected, input string step);
    logic [31:0] value;
    access(1'b0, STATUS_ADDRESS, 32'h0, 4'h0, 1'b0, value);
    if (value !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h", step, value, expected));
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================
  initial begin
    logic [31:0] value;

    // Reset
    #(2.3 * PERIOD_NS + RESET_LENGTH);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    access(1'b0, ID_ADDRESS, 32'h0, 4'h0, 1'b0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    check_both("after reset");
    check_status(32'h0, "after reset");

    // SKIPPED to 0xFFFC, lanes at random
    while (skipped_expected < FULL - 64)
      skip_events((FULL - 64 - skipped_expected) / 4 + 1, 1'b0);
    check_both("skips to near the top");
    while (skipped_expected < FULL - 3)
      one_skip(skipped_expected % 4);
    check_both("skips to 0xFFFC");

    // Four skips in one edge cross the top
    skip_events(1, 1'b1);
    check_both("four skips from 0xFFFC");
    if (skipped_expected != FULL)
      fail("expected SKIPPED to be saturated");

    // Held at the top
    skip_events(2000, 1'b0);
    one_skip(1);
    check_both("skips held at the top");

    // Writes to a saturated SKIPPED
    write_counter(SKIPPED_ADDRESS, 32'h0000_0001, 4'h0, 1'b0);
    check_both("SKIPPED 0xFFFF written with 1");
    one_skip(2);
    check_both("one skip from 0xFFFE");
    one_skip(3);
    check_both("one skip at the top");
    write_counter(SKIPPED_ADDRESS, 32'h0000_0003, 4'h0, 1'b0);
    skip_events(1, 1'b1);
    check_both("four skips from 0xFFFC after a write");
    write_counter(SKIPPED_ADDRESS, 32'h0000_0002, 4'h0, 1'b0);
    skip_events(1, 1'b1);
    check_both("four skips from 0xFFFD after a write");

    // SKIPPED writes without a skip in the edge
    write_counter(SKIPPED_ADDRESS, 32'h0000_0000, 4'h0, 1'b0);
    check_both("SKIPPED 0xFFFF written with 0");
    write_counter(SKIPPED_ADDRESS, 32'h0000_FFFF, 4'h0, 1'b0);
    check_both("SKIPPED 0xFFFF written with 0xFFFF");
    skip_events(2, 1'b1);
    write_counter(SKIPPED_ADDRESS, 32'h0000_0009, 4'h0, 1'b0);
    check_both("SKIPPED 8 written with 9");
    skip_events(4, 1'b1);
    write_counter(SKIPPED_ADDRESS, 32'hFFFF_0001, 4'h0, 1'b0);
    check_both("SKIPPED 16 written with 0xFFFF_0001");

    // ERR_DROPPED to the top and held there
    drop_events(FULL - 3 - dropped_expected);
    check_both("drops to 0xFFFC");
    drop_events(5);
    check_both("five drops from 0xFFFC");
    drop_events(1000);
    check_both("drops held at the top");

    // Table rows with a drop in the write's edge
    write_counter(DROPPED_ADDRESS, 32'h0000_0000, 4'h0, 1'b1);
    check_both("ERR_DROPPED 0xFFFF written with 0, drop in the edge");
    write_counter(DROPPED_ADDRESS, 32'h0000_FFFF, 4'h0, 1'b1);
    check_both("ERR_DROPPED 0xFFFF written with 0xFFFF, drop in the edge");
    drop_events(15);
    write_counter(DROPPED_ADDRESS, 32'h0000_0010, 4'h0, 1'b1);
    check_both("ERR_DROPPED 0x10 written with 0x10, drop in the edge");
    drop_events(4);
    write_counter(DROPPED_ADDRESS, 32'h0000_0009, 4'h0, 1'b0);
    check_both("ERR_DROPPED 5 written with 9");

    // A write of one counter leaves the other alone
    drop_events(FULL);
    skip_events(10, 1'b1);
    write_counter(SKIPPED_ADDRESS, 32'h0000_0100, 4'h0, 1'b1);
    check_both("SKIPPED written, drop in the edge");
    write_counter(DROPPED_ADDRESS, 32'h0000_0100, 4'h1, 1'b0);
    check_both("ERR_DROPPED written, skip in the edge");

    // Drop flag
    check_status(32'h8, "after drops");
    write_counter(DROPPED_ADDRESS, 32'h8000_0000, 4'h0, 1'b0);
    check_status(32'h0, "ERR_DROPPED written with bit 31");
    drop_events(1);
    check_status(32'h8, "one drop");
    status_write(32'h0000_0000);
    check_status(32'h8, "STATUS written with 0");
    write_counter(DROPPED_ADDRESS, 32'h8000_0001, 4'h0, 1'b1);
    check_status(32'h8, "ERR_DROPPED written with bit 31, drop in the edge");
    write_counter(DROPPED_ADDRESS, 32'h0000_0001, 4'h0, 1'b0);
    check_status(32'h8, "ERR_DROPPED written without bit 31");
    write_counter(DROPPED_ADDRESS, 32'h8000_0001, 4'h0, 1'b0);
    check_status(32'h0, "ERR_DROPPED written with 0x8000_0001");
    status_write(32'hFFFF_FFFF);
    check_status(32'h0, "STATUS written with ones");
    check_both("after the drop flag");

    $display("skip events %0d, drops %0d, edges %0d", skips_driven, drops_driven, edges);
    if (skips_driven < FULL)
      fail("fewer skip events than the counter's range");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_EDGES) @(posedge core_clk);
    fail("watchdog: the cases did not finish");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
