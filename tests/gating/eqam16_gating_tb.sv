`timescale 1ns/1ps
// Top-level testbench for the scan enable on the derivative's clock gates
module eqam16_gating_tb;

  import tb_pkg::*;

  localparam int RESET_CYCLES  = 12;
  localparam int CROSSING_IDLE = 40;
  localparam int START_LIMIT   = 8000;
  localparam int INTERVALS     = 16;
  localparam int SETTLE_STROBES = 3;
  localparam int CYCLE_LIMIT   = 60000;

  // 6.047 and 5.360537 Msymbol/s at 105 MHz
  localparam logic [31:0] INCR_FAST = 32'd247349212;
  localparam logic [31:0] INCR_SLOW = 32'd219269820;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b0;
  real  core_period = 9.523;
  int   seed = 1;
  int   core_cycles;

  // ports
  logic                  st_valid = 1'b0;
  logic [CHAN_BITS-1:0]  st_chan = '0;
  logic                  st_sop = 1'b0;
  logic [31:0]           st_data = '0;
  logic [NCH-1:0]        st_ready;
  logic [8*NCH-1:0]      sym_data;
  logic [NCH-1:0]        sym_stb;
  logic [SCAN_PORTS-1:0] scan_out;
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  eqam16_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .st_valid      (st_valid),
    .st_chan       (st_chan),
    .st_sop        (st_sop),
    .st_data       (st_data),
    .st_ready      (st_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .sym_data      (sym_data),
    .sym_stb       (sym_stb),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // clocks
  initial begin
    int period_ps;
    real high;
    real low;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    period_ps = int'(core_period * 1000.0);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(low) core_clk = 1'b1;
        #(high) core_clk = 1'b0;
      end
      begin
        #(real'($urandom_range(19999)) / 1000.0);
        forever begin
          #10.0 hclk = 1'b1;
          #10.0 hclk = 1'b0;
        end
      end
    join
  end

  always @(posedge core_clk) core_cycles++;

  // strobes of channel 1 and the first ready of every channel
  int strobes [$];
  int ready_at [NCH];

  always @(posedge core_clk) begin
    if (sym_stb[1] === 1'b1) strobes.push_back(core_cycles);
    for (int c = 0; c < NCH; c++)
      if (st_ready[c] === 1'b1 && ready_at[c] < 0) ready_at[c] = core_cycles;
  end

  // Failures are printed and counted, and one $error closes a failing run, because the simulator
  // stops at the first $error and the run must still reach its verdict.
  function automatic void report(string message);
    failures++;
    $display("[%0t] FAIL %s", $time, message);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d core cycles, %0d AHB transfers, %0d failures", core_cycles, u_ahb.transfers, failures));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  endtask

  // register access

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    u_ahb.transfer(1, addr, 3'd2, data, rdata, error, waits);
    if (error) report($sformatf("write 0x%08h to 0x%03h ended with ERROR", data, addr));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    u_ahb.transfer(0, addr, 3'd2, '0, data, error, waits);
    if (error) report($sformatf("read of 0x%03h ended with ERROR", addr));
  endtask

  function automatic logic [31:0] ctrl_word(bit enable, bit qam256, int depth);
    return {27'd0, 3'(depth), qam256, enable};
  endfunction

  // Both resets together, then wait for the core and for the crossing of every channel's registers
  task automatic reset_all();
    logic [31:0] status;
    int polls;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    repeat (4) @(posedge hclk);
    @(negedge core_clk) rst_n = 1'b1;
    @(posedge hclk) hresetn <= 1'b1;
    for (int c = 0; c < NCH; c++) ready_at[c] = -1;

    polls = 0;
    do begin
      repeat (4) @(posedge hclk);
      read_reg(A_STATUS, status);
      polls++;
    end while ((!status[STATUS_CORE_UP] || status[STATUS_SYNC_BUSY]) && polls < 200);
    if (!status[STATUS_CORE_UP] || status[STATUS_SYNC_BUSY])
      report($sformatf("STATUS 0x%08h after the reset, core not up or crossing still busy", status));
  endtask

  // scan_en high for exactly the given number of core_clk rising edges, changed in the low phase
  task automatic scan_window(int edges);
    @(negedge core_clk);
    #(core_period / 4.0) scan_en = 1'b1;
    repeat (edges) @(negedge core_clk);
    #(core_period / 4.0) scan_en = 1'b0;
  endtask

  // Span of n strobe intervals of a 32-bit phase accumulator is floor or ceil of n * 2^32 / INCR
  function automatic bit span_fits(int span, int intervals, logic [31:0] incr);
    longint product;
    longint whole;
    product = longint'(intervals) << 32;
    whole = product / longint'(incr);
    return span == whole || (span == whole + 1 && product % longint'(incr) != 0);
  endfunction

  function automatic bit spacing_fits(logic [31:0] incr);
    for (int first = 0; first < strobes.size() - 1; first++)
      for (int last = first + 1; last < strobes.size(); last++)
        if (!span_fits(strobes[last] - strobes[first], last - first, incr)) return 0;
    return 1;
  endfunction

  task automatic collect_strobes(int count, string when);
    int start;
    start = core_cycles;
    strobes.delete();
    while (strobes.size() < count && core_cycles - start < START_LIMIT) @(negedge core_clk);
    if (strobes.size() < count)
      report($sformatf("%s: %0d of %0d strobes of channel 1 within %0d cycles", when, strobes.size(), count,
                     START_LIMIT));
  endtask

  task automatic check_spacing(string when, logic [31:0] expected, logic [31:0] other);
    string text;
    text = "";
    for (int i = 1; i < strobes.size(); i++) text = {text, $sformatf(" %0d", strobes[i] - strobes[i - 1])};
    note($sformatf("%s: channel 1 strobe intervals%s", when, text));
    if (!spacing_fits(expected))
      report($sformatf("%s: channel 1 strobe spacing does not follow increment 0x%08h", when, expected));
    if (spacing_fits(other))
      report($sformatf("%s: channel 1 strobe spacing still follows increment 0x%08h", when, other));
  endtask

  // Channel registers and counters. With no transfer, each channel register loads whatever its
  // gate's data input carries, which the interface does not define, so only a value other than
  // the reset value 0 is checked. Counters have no other enable, so each grows by one per edge.
  task automatic check_registers_and_counters();
    logic [31:0] incr_value;
    logic [31:0] value;
    int edges;
    int matching;

    reset_all();
    incr_value = $urandom() | 32'h0000_0100;
    // the top rejects an increment above LAST_INCR, so the payload is kept below it
    incr_value &= LAST_INCR;
    edges = $urandom_range(700, 300);
    write_reg(a_ch_ctrl(0), ctrl_word(0, 1, 2));
    write_reg(a_ch_incr(0), incr_value);
    repeat (CROSSING_IDLE) @(posedge hclk);

    scan_window(edges);
    note($sformatf("scan_en high for %0d core_clk edges after CH_INCR[0] = 0x%08h", edges, incr_value));
    repeat (4) @(posedge hclk);

    matching = 0;
    for (int c = 1; c < NCH; c++) begin
      read_reg(a_ch_incr(c), value);
      if (value == '0) report($sformatf("CH_INCR[%0d] still reads 0 after scan_en", c));
      if (value == incr_value) matching++;
    end
    note($sformatf("%0d of %0d other channels read CH_INCR = 0x%08h", matching, NCH - 1, incr_value));

    for (int c = 0; c < NCH; c++) begin
      read_reg(a_ch_null(c), value);
      if (value != 32'(edges % 65536)) report($sformatf("CH_NULL[%0d] reads %0d, %0d expected", c, value, edges));
      read_reg(a_ch_error(c), value);
      if (value != 32'(edges % 65536)) report($sformatf("CH_ERROR[%0d] reads %0d, %0d expected", c, value, edges));
      read_reg(a_ch_resync(c), value);
      if (value != 32'(edges % 65536)) report($sformatf("CH_RESYNC[%0d] reads %0d, %0d expected", c, value, edges));
      read_reg(a_ch_discard(c), value);
      if (value != 32'(edges % 65536)) report($sformatf("CH_DISCARD[%0d] reads %0d, %0d expected", c, value, edges));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      read_reg(a_perf_busy(p), value);
      if (value != 32'(edges)) report($sformatf("PERF_BUSY[%0d] reads %0d, %0d expected", p, value, edges));
      read_reg(a_perf_symbols(p), value);
      if (value != 32'(edges)) report($sformatf("PERF_SYMBOLS[%0d] reads %0d, %0d expected", p, value, edges));
    end
  endtask

  // Core shadows. Channel 1 runs fast and channel 0, enabled last, slow, so the load bus holds
  // channel 0's configuration. With scan_en every shadow takes it: channels never enabled start
  // and channel 1 moves to the slow rate.
  task automatic check_shadows();
    int edges;
    int start;
    int waiting;

    reset_all();
    edges = 1 + seed % 4;
    write_reg(a_ch_incr(1), INCR_FAST);
    write_reg(a_ch_ctrl(1), ctrl_word(1, 1, 4));
    write_reg(a_ch_incr(0), INCR_SLOW);
    write_reg(a_ch_ctrl(0), ctrl_word(1, 1, 4));
    repeat (CROSSING_IDLE) @(posedge hclk);

    collect_strobes(INTERVALS + 1, "before scan_en");
    if (strobes.size() > INTERVALS) check_spacing("before scan_en", INCR_FAST, INCR_SLOW);
    for (int c = 2; c < NCH; c++)
      if (ready_at[c] >= 0) report($sformatf("st_ready[%0d] rose at cycle %0d before the channel started", c, ready_at[c]));

    scan_window(edges);
    note($sformatf("scan_en high for %0d core_clk edges at cycle %0d", edges, core_cycles));
    repeat (2) @(negedge core_clk);

    start = core_cycles;
    waiting = NCH - 2;
    while (waiting > 0 && core_cycles - start < START_LIMIT) begin
      @(negedge core_clk);
      waiting = 0;
      for (int c = 2; c < NCH; c++)
        if (ready_at[c] < 0) waiting++;
    end
    for (int c = 2; c < NCH; c++)
      if (ready_at[c] < 0)
        report($sformatf("channel %0d, never enabled, made no request within %0d cycles of scan_en", c, START_LIMIT));
    note($sformatf("first requests of channels 2 to %0d from %0d cycles after scan_en", NCH - 1, ready_at[2] - start));

    collect_strobes(SETTLE_STROBES, "after scan_en");
    collect_strobes(INTERVALS + 1, "after scan_en");
    if (strobes.size() > INTERVALS) check_spacing("after scan_en", INCR_SLOW, INCR_FAST);
  endtask

  initial begin
    failures = 0;
    #1;
    note($sformatf("seed %0d, core clock %.3f ns", seed, core_period));

    check_registers_and_counters();
    check_shadows();

    finish_run();
  end

  // watchdog
  initial begin
    #1;
    #(real'(CYCLE_LIMIT) * core_period);
    report($sformatf("watchdog at core cycle %0d", core_cycles));
    finish_run();
  end

endmodule
