// Encoder partition of the sixteen-channel build: the shared partition at four channels, under its
// own name so that a chip can never take a view of one build for the other.
module eqam16_part
  import eqam_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS_PART-1:0]   scan_in,
  output logic [SCAN_CHAINS_PART-1:0]   scan_out,

  input  logic                          in_valid,
  input  logic [LOCAL_BITS-1:0]         in_chan,
  input  logic [31:0]                   in_data,
  output logic [CHANNELS-1:0]           in_ready,

  input  logic [CHANNELS-1:0]           cfg_enable,
  input  logic [CHANNELS-1:0]           cfg_qam256,
  input  logic [3*CHANNELS-1:0]         cfg_depth,
  input  logic [32*CHANNELS-1:0]        cfg_incr,

  input  logic                          bist_en,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic [9:0]                    bist_addr,
  input  logic                          bist_value,
  output logic [CHANNELS:0]             bist_fail,

  output logic [8*CHANNELS-1:0]         sym_data,
  output logic [CHANNELS-1:0]           sym_stb,
  output logic                          perf_busy,
  output logic                          perf_symbol
);

  eqam_part u_core (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_chan     (in_chan),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .cfg_enable  (cfg_enable),
    .cfg_qam256  (cfg_qam256),
    .cfg_depth   (cfg_depth),
    .cfg_incr    (cfg_incr),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_fail   (bist_fail),
    .sym_data    (sym_data),
    .sym_stb     (sym_stb),
    .perf_busy   (perf_busy),
    .perf_symbol (perf_symbol)
  );

endmodule
