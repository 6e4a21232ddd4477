// West-strip registers placed beside one partition, with a clock gate on each channel's shadow
module top_strip
  import eqam_pkg::*;
#(
  parameter int PARTITION = 0
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    scan_en,

  // configuration load bus
  input  logic                    load_valid,
  input  logic [CHAN_BITS-1:0]    load_chan,
  input  logic                    load_enable,
  input  logic                    load_qam256,
  input  logic [2:0]              load_depth,
  input  logic [31:0]             load_incr,
  output logic [CHANNELS-1:0]     cfg_enable,
  output logic [CHANNELS-1:0]     cfg_qam256,
  output logic [3*CHANNELS-1:0]   cfg_depth,
  output logic [32*CHANNELS-1:0]  cfg_incr,

  // beats down, requests up
  input  logic                    forward_valid,
  input  logic [LOCAL_BITS-1:0]   forward_chan,
  input  logic [31:0]             forward_data,
  output logic                    in_valid,
  output logic [LOCAL_BITS-1:0]   in_chan,
  output logic [31:0]             in_data,
  input  logic [CHANNELS-1:0]     in_ready,
  output logic [CHANNELS-1:0]     request,

  // BIST broadcast and fail flags
  input  logic                    bist_en_bus,
  input  logic                    bist_valid_bus,
  input  logic                    bist_write_bus,
  input  logic [9:0]              bist_addr_bus,
  input  logic                    bist_value_bus,
  output logic                    bist_en,
  output logic                    bist_valid,
  output logic                    bist_write,
  output logic [9:0]              bist_addr,
  output logic                    bist_value,
  input  logic [CHANNELS:0]       bist_fail,
  output logic [CHANNELS:0]       bist_fail_bus,

  // performance pulses
  input  logic                    perf_busy,
  input  logic                    perf_symbol,
  output logic                    perf_busy_bus,
  output logic                    perf_symbol_bus
);

  localparam int BASE = PARTITION * CHANNELS;

  // Core shadows of this partition's channels. A shadow is clocked only when the load bus
  // carries its channel, which happens at configuration and after a reset.
  for (genvar l = 0; l < CHANNELS; l++) begin : g_shadow
    logic        shadow_clk;
    logic        enable_shadow;
    logic        qam256_shadow;
    logic [2:0]  depth_shadow;
    logic [31:0] incr_shadow;

    clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (load_valid && (load_chan == CHAN_BITS'(BASE + l))),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge cfg_rst_n)
      if (!cfg_rst_n) begin
        enable_shadow <= 1'b0;
        qam256_shadow <= 1'b0;
        depth_shadow  <= '0;
        incr_shadow   <= '0;
      end else begin
        enable_shadow <= load_enable;
        qam256_shadow <= load_qam256;
        depth_shadow  <= load_depth;
        incr_shadow   <= load_incr;
      end

    assign cfg_enable[l]        = enable_shadow;
    assign cfg_qam256[l]        = qam256_shadow;
    assign cfg_depth[3*l +: 3]  = depth_shadow;
    assign cfg_incr[32*l +: 32] = incr_shadow;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid        <= 1'b0;
      in_chan         <= '0;
      in_data         <= '0;
      request         <= '0;
      bist_en         <= 1'b0;
      bist_valid      <= 1'b0;
      bist_write      <= 1'b0;
      bist_addr       <= '0;
      bist_value      <= 1'b0;
      bist_fail_bus   <= '0;
      perf_busy_bus   <= 1'b0;
      perf_symbol_bus <= 1'b0;
    end else begin
      in_valid        <= forward_valid;
      in_chan         <= forward_chan;
      in_data         <= forward_data;
      request         <= in_ready;
      bist_en         <= bist_en_bus;
      bist_valid      <= bist_valid_bus;
      bist_write      <= bist_write_bus;
      bist_addr       <= bist_addr_bus;
      bist_value      <= bist_value_bus;
      bist_fail_bus   <= bist_fail;
      perf_busy_bus   <= perf_busy;
      perf_symbol_bus <= perf_symbol;
    end
  end

endmodule
