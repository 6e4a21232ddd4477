// Four-state check that no control output of the top is unknown after reset
`timescale 1ns/1ps
module eqam_xcheck_tb;
  import eqam_pkg::*;

  logic                       core_clk = 1'b0;
  logic                       hclk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       hresetn = 1'b0;
  logic                       st_valid = 1'b0;
  logic [CHAN_BITS-1:0]       st_chan = '0;
  logic                       st_sop = 1'b0;
  logic [31:0]                st_data = '0;
  logic [NCH-1:0]             st_ready;
  logic                       ahb_hsel = 1'b0;
  logic [11:0]                ahb_haddr = '0;
  logic [1:0]                 ahb_htrans = 2'b00;
  logic                       ahb_hwrite = 1'b0;
  logic [2:0]                 ahb_hsize = 3'd2;
  logic [31:0]                ahb_hwdata = '0;
  logic                       ahb_hready = 1'b1;
  logic [31:0]                ahb_hrdata;
  logic                       ahb_hreadyout;
  logic                       ahb_hresp;
  logic [8*NCH-1:0]           sym_data;
  logic [NCH-1:0]             sym_stb;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  int unsigned checks = 0;
  int unsigned errors = 0;
  logic        checking = 1'b0;

  always #4.7615 core_clk = ~core_clk;
  always #10.0   hclk = ~hclk;

`ifdef EQAM16
  eqam16_top dut (.*);
`else
  eqam_top dut (.*);
`endif

  // control outputs must be known once both resets are over
  always @(posedge core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({st_ready, sym_stb, scan_out})) begin
        errors++;
        $error("unknown core control output: st_ready=%b sym_stb=%b scan_out=%b", st_ready, sym_stb, scan_out);
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        errors++;
        $error("unknown AHB control output: hreadyout=%b hresp=%b", ahb_hreadyout, ahb_hresp);
      end
    end
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
  endtask

  initial begin
    // both resets, released apart
    repeat (10) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // idle, then one channel running from its fill pass on
    repeat (200) @(posedge core_clk);
    ahb_write(12'h104, 32'd247349212);
    ahb_write(12'h100, 32'h0000_0013);
    repeat (4000) @(posedge core_clk);

    // a core reset alone in mid-traffic
    rst_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (2000) @(posedge core_clk);

    if (errors == 0 && checks > 0) $display("XCHECK PASS %0d checks", checks);
    else $error("XCHECK FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
