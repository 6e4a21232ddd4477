`timescale 1ns/1ps
// Partition testbench for the scan enable on the configuration clock gates
module eqam16_part_gating_tb;

  import eqam_pkg::*;

  localparam int RESET_CYCLES  = 8;
  localparam int ANSWER_DELAY  = 8;
  localparam int INTERVALS     = 24;
  localparam int SETTLE_STROBES = 3;
  localparam int STROBE_LIMIT  = 8000;
  localparam int CYCLE_LIMIT   = 40000;

  // 6.047 and 5.056941 Msymbol/s at 105 MHz
  localparam logic [31:0] INCR_FAST = 32'd247349212;
  localparam logic [31:0] INCR_SLOW = 32'd206851393;

  // clock and pins
  logic                        core_clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic                        in_valid = 1'b0;
  logic [LOCAL_BITS-1:0]       in_chan = '0;
  logic [31:0]                 in_data = '0;
  logic [CHANNELS-1:0]         in_ready;
  logic [CHANNELS-1:0]         cfg_enable = '0;
  logic [CHANNELS-1:0]         cfg_qam256 = '0;
  logic [3*CHANNELS-1:0]       cfg_depth = '0;
  logic [32*CHANNELS-1:0]      cfg_incr = '0;
  logic [CHANNELS:0]           bist_fail;
  logic [8*CHANNELS-1:0]       sym_data;
  logic [CHANNELS-1:0]         sym_stb;
  logic                        perf_busy;
  logic                        perf_symbol;
  logic [SCAN_CHAINS_PART-1:0] scan_out;

  eqam16_part dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_chan    (in_chan),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .cfg_enable (cfg_enable),
    .cfg_qam256 (cfg_qam256),
    .cfg_depth  (cfg_depth),
    .cfg_incr   (cfg_incr),
    .bist_en    (1'b0),
    .bist_valid (1'b0),
    .bist_write (1'b0),
    .bist_addr  ('0),
    .bist_value (1'b0),
    .bist_fail  (bist_fail),
    .sym_data   (sym_data),
    .sym_stb    (sym_stb),
    .perf_busy  (perf_busy),
    .perf_symbol(perf_symbol)
  );

  real period_ns = 9.523;
  real high_ns = 4.761;
  real low_ns = 4.762;
  int  seed = 1;
  int  cycle = 0;
  int  failures = 0;

  int pending_chan [$];
  int pending_due [$];
  int beats [CHANNELS] = '{default: 0};
  int strobes [$];

  // Failures are printed and counted, and one $error closes a failing run, because the simulator
  // stops at the first $error and the run must still reach its verdict.
  function automatic void fail(string message);
    failures++;
    $display("[%0t] FAIL %s", $time, message);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d core cycles, %0d failures", cycle, failures));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic logic [31:0] beat_word(int c, int index);
    if (index % BEATS_PER_PACKET == 0)
      return {SYNC_BYTE, 8'(c), 16'(index / BEATS_PER_PACKET)};
    return (32'(index) * 32'h9E37_79B9) ^ {8'(c), 24'h5A_C3_96};
  endfunction

  // One cycle from a low clock to the next falling edge. Pins change on the falling edge, half a
  // cycle away from the rising edges that sample them, and scan_en with them.
  task automatic clock_cycle();
    #(low_ns) core_clk = 1'b1;
    cycle++;
    #(high_ns) core_clk = 1'b0;

    for (int c = 0; c < CHANNELS; c++)
      if (in_ready[c] === 1'b1) begin
        pending_chan.push_back(c);
        pending_due.push_back(cycle + ANSWER_DELAY);
      end
    if (sym_stb[0] === 1'b1) strobes.push_back(cycle);

    in_valid = 1'b0;
    if (pending_chan.size() > 0 && pending_due[0] <= cycle) begin
      int c;
      c = pending_chan.pop_front();
      void'(pending_due.pop_front());
      in_valid = 1'b1;
      in_chan = LOCAL_BITS'(c);
      in_data = beat_word(c, beats[c]);
      beats[c]++;
    end
  endtask

  task automatic wait_strobes(int count, string what);
    int start;
    start = cycle;
    while (strobes.size() < count && cycle - start < STROBE_LIMIT) clock_cycle();
    if (strobes.size() < count)
      fail($sformatf("%s: %0d of %0d strobes of channel 0 within %0d cycles", what, strobes.size(), count,
                     STROBE_LIMIT));
  endtask

  // Span of n strobe intervals of a 32-bit phase accumulator, in cycles, is floor or ceil of n * 2^32 / INCR
  function automatic bit span_fits(int span, int intervals, logic [31:0] incr);
    longint product;
    longint whole;
    product = longint'(intervals) << 32;
    whole = product / longint'(incr);
    return span == whole || (span == whole + 1 && product % longint'(incr) != 0);
  endfunction

  // every interval and every run of them against one increment
  function automatic bit spacing_fits(logic [31:0] incr);
    for (int first = 0; first < strobes.size() - 1; first++)
      for (int last = first + 1; last < strobes.size(); last++)
        if (!span_fits(strobes[last] - strobes[first], last - first, incr)) return 0;
    return 1;
  endfunction

  function automatic string spacing_text();
    string text;
    text = "";
    for (int i = 1; i < strobes.size(); i++) text = {text, $sformatf(" %0d", strobes[i] - strobes[i - 1])};
    return text;
  endfunction

  task automatic check_spacing(string when, logic [31:0] expected, logic [31:0] other);
    note($sformatf("%s: strobes from cycle %0d, intervals%s", when, strobes[0], spacing_text()));
    if (!spacing_fits(expected))
      fail($sformatf("%s: strobe spacing does not follow increment 0x%08h (%.3f cycles)", when, expected,
                     4294967296.0 / real'(expected)));
    if (spacing_fits(other))
      fail($sformatf("%s: strobe spacing still follows increment 0x%08h (%.3f cycles)", when, other,
                     4294967296.0 / real'(other)));
  endtask

  initial begin
    int period_ps;
    int scan_cycles;
    bit qam256;
    int depth;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    scan_cycles = 1 + seed % 4;
    qam256 = 1'(seed % 2);
    depth = $urandom_range(4, 0);
    note($sformatf("seed %0d, core clock %.3f ns, %0d-QAM, depth code %0d, scan_en high for %0d cycles", seed,
                   period_ns, qam256 ? 256 : 64, depth, scan_cycles));

    // reset
    #1;
    repeat (RESET_CYCLES) clock_cycle();
    rst_n = 1'b1;
    repeat (4) clock_cycle();

    // channel 0 at the fast rate
    cfg_qam256[0] = qam256;
    cfg_depth[2:0] = 3'(depth);
    cfg_incr[31:0] = INCR_FAST;
    cfg_enable[0] = 1'b1;
    wait_strobes(INTERVALS + 1, "first increment");
    if (strobes.size() > INTERVALS) check_spacing("before scan_en", INCR_FAST, INCR_SLOW);

    // Scan enable with the slow increment on the pins, then the fast one back. The channel stays
    // enabled, so only the test enable can open its configuration gate.
    cfg_incr[31:0] = INCR_SLOW;
    scan_en = 1'b1;
    repeat (scan_cycles) clock_cycle();
    scan_en = 1'b0;
    cfg_incr[31:0] = INCR_FAST;
    repeat (2) clock_cycle();

    // strobes a little after the change, which the old phase still shapes
    strobes.delete();
    wait_strobes(SETTLE_STROBES, "after scan_en");
    strobes.delete();
    wait_strobes(INTERVALS + 1, "after scan_en");
    if (strobes.size() > INTERVALS) check_spacing("after scan_en", INCR_SLOW, INCR_FAST);

    finish_run();
  end

  // watchdog
  initial begin
    #1;
    #(real'(CYCLE_LIMIT) * period_ns);
    fail($sformatf("watchdog at cycle %0d", cycle));
    finish_run();
  end

endmodule
