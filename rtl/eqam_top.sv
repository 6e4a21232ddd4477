// Alturas-EQAM encoder bank: four encoder partitions in one column, with the
// stream ingress and the west-strip pipelines on one side, the symbol output
// registers on the other, and the AHB-Lite registers, crossings and BIST
// sequencer at the south end of the west strip. Every path to and from a
// partition has the same number of registers for all four.
module eqam_top
  import eqam_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,

  input  logic                       st_valid,
  input  logic [CHAN_BITS-1:0]       st_chan,
  input  logic                       st_sop,
  input  logic [31:0]                st_data,
  output logic [NCH-1:0]             st_ready,

  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  output logic [8*NCH-1:0]           sym_data,
  output logic [NCH-1:0]             sym_stb,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int FLAG_BITS  = CHANNELS + 1;
  localparam int PART_CHAINS = PARTITIONS * SCAN_CHAINS_PART;

  // resets
  logic core_rst_n;
  logic cfg_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The shadows, crossings and counters also clear on a fabric reset, so
  // hresetn joins rst_n ahead of a synchronizer of their own.
  reset_sync u_cfg_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n && hresetn),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  // partition pins
  logic                    part_in_valid    [PARTITIONS];
  logic [LOCAL_BITS-1:0]   part_in_chan     [PARTITIONS];
  logic [31:0]             part_in_data     [PARTITIONS];
  logic [CHANNELS-1:0]     part_in_ready    [PARTITIONS];
  logic [CHANNELS-1:0]     part_cfg_enable  [PARTITIONS];
  logic [CHANNELS-1:0]     part_cfg_qam256  [PARTITIONS];
  logic [3*CHANNELS-1:0]   part_cfg_depth   [PARTITIONS];
  logic [32*CHANNELS-1:0]  part_cfg_incr    [PARTITIONS];
  logic                    part_bist_en     [PARTITIONS];
  logic                    part_bist_valid  [PARTITIONS];
  logic                    part_bist_write  [PARTITIONS];
  logic [9:0]              part_bist_addr   [PARTITIONS];
  logic                    part_bist_value  [PARTITIONS];
  logic [CHANNELS:0]       part_bist_fail   [PARTITIONS];
  logic [8*CHANNELS-1:0]   part_sym_data    [PARTITIONS];
  logic [CHANNELS-1:0]     part_sym_stb     [PARTITIONS];
  logic                    part_perf_busy   [PARTITIONS];
  logic                    part_perf_symbol [PARTITIONS];

  // stream ingress
  logic [NCH-1:0]        channel_enable;
  logic [NCH-1:0]        request;
  logic [PARTITIONS-1:0] forward_valid;
  logic [LOCAL_BITS-1:0] forward_chan [PARTITIONS];
  logic [31:0]           forward_data [PARTITIONS];
  logic [NCH-1:0]        count_null;
  logic [NCH-1:0]        count_error;
  logic [NCH-1:0]        count_resync;
  logic [NCH-1:0]        count_discard;

  top_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .st_valid      (st_valid),
    .st_chan       (st_chan),
    .st_sop        (st_sop),
    .st_data       (st_data),
    .st_ready      (st_ready),
    .enable        (channel_enable),
    .request       (request),
    .forward_valid (forward_valid),
    .forward_chan  (forward_chan),
    .forward_data  (forward_data),
    .count_null    (count_null),
    .count_error   (count_error),
    .count_resync  (count_resync),
    .count_discard (count_discard)
  );

  // AHB-Lite slave and the fabric half of the crossings
  logic                 core_up;
  logic                 core_up_sync;
  logic                 crossing_free;
  logic                 read_done;
  logic                 sync_busy;
  logic                 bist_busy;
  logic                 config_start;
  logic [CHAN_BITS-1:0] config_chan;
  logic [36:0]          config_payload;
  logic                 read_start;
  logic [7:0]           read_index_fabric;
  logic                 bist_start;
  logic [36:0]          registers [NCH];

  logic                 cross_request;
  logic                 cross_read;
  logic [7:0]           cross_index;
  logic [36:0]          cross_payload;
  logic                 cross_push_valid;
  logic [CHAN_BITS-1:0] cross_push_index;
  logic [36:0]          cross_push_payload;
  logic                 cross_acknowledge;
  logic [31:0]          cross_read_data;
  logic                 bist_request;
  logic                 bist_acknowledge;

  ahb_slave u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .core_up        (core_up_sync),
    .crossing_free  (crossing_free),
    .read_done      (read_done),
    .read_data      (cross_read_data),
    .sync_busy      (sync_busy),
    .bist_busy      (bist_busy),
    .config_start   (config_start),
    .config_chan    (config_chan),
    .config_payload (config_payload),
    .read_start     (read_start),
    .read_index     (read_index_fabric),
    .bist_start     (bist_start),
    .registers      (registers)
  );

  ahb_crossing u_ahb_crossing (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .core_up              (core_up),
    .acknowledge          (cross_acknowledge),
    .bist_acknowledge     (bist_acknowledge),
    .request              (cross_request),
    .command_read         (cross_read),
    .command_index        (cross_index),
    .command_payload      (cross_payload),
    .command_push_valid   (cross_push_valid),
    .command_push_index   (cross_push_index),
    .command_push_payload (cross_push_payload),
    .bist_request         (bist_request),
    .config_start         (config_start),
    .config_chan          (config_chan),
    .config_payload       (config_payload),
    .read_start           (read_start),
    .read_index           (read_index_fabric),
    .bist_start           (bist_start),
    .registers            (registers),
    .core_up_sync         (core_up_sync),
    .crossing_free        (crossing_free),
    .read_done            (read_done),
    .sync_busy            (sync_busy),
    .bist_busy            (bist_busy)
  );

  // core half of the crossings, counters and BIST
  logic [7:0]           read_index_core;
  logic [31:0]          read_value;
  logic                 load_valid;
  logic [CHAN_BITS-1:0] load_chan;
  logic [36:0]          load_payload;
  logic [31:0]          bist_result;
  logic                 bist_en_seq;
  logic                 bist_valid_seq;
  logic                 bist_write_seq;
  logic [9:0]           bist_addr_seq;
  logic                 bist_value_seq;

  logic [PARTITIONS-1:0]           perf_busy_bus;
  logic [PARTITIONS-1:0]           perf_symbol_bus;
  logic [FLAG_BITS-1:0]            bist_fail_bus [PARTITIONS];
  logic [PARTITIONS*FLAG_BITS-1:0] bist_fail_mid;

  top_crossing u_crossing (
    .clk                  (core_clk),
    .rst_n                (cfg_rst_n),
    .core_rst_n           (core_rst_n),
    .request              (cross_request),
    .command_read         (cross_read),
    .command_index        (cross_index),
    .command_payload      (cross_payload),
    .command_push_valid   (cross_push_valid),
    .command_push_index   (cross_push_index),
    .command_push_payload (cross_push_payload),
    .acknowledge          (cross_acknowledge),
    .read_data            (cross_read_data),
    .read_index           (read_index_core),
    .read_value           (read_value),
    .load_valid           (load_valid),
    .load_chan            (load_chan),
    .load_payload         (load_payload),
    .core_up              (core_up)
  );

  top_status u_status (
    .clk           (core_clk),
    .rst_n         (cfg_rst_n),
    .count_null    (count_null),
    .count_error   (count_error),
    .count_resync  (count_resync),
    .count_discard (count_discard),
    .perf_busy     (perf_busy_bus),
    .perf_symbol   (perf_symbol_bus),
    .bist_result   (bist_result),
    .read_index    (read_index_core),
    .read_value    (read_value)
  );

  bist_sequencer u_bist (
    .clk               (core_clk),
    .rst_n             (cfg_rst_n),
    .start_request     (bist_request),
    .start_acknowledge (bist_acknowledge),
    .bist_en           (bist_en_seq),
    .bist_valid        (bist_valid_seq),
    .bist_write        (bist_write_seq),
    .bist_addr         (bist_addr_seq),
    .bist_value        (bist_value_seq),
    .bist_fail         (bist_fail_mid),
    .result            (bist_result)
  );

  // mid-column stage of the load bus
  logic                 load_valid_mid;
  logic [CHAN_BITS-1:0] load_chan_mid;
  logic [36:0]          load_payload_mid;

  always_ff @(posedge core_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      load_valid_mid   <= 1'b0;
      load_chan_mid    <= '0;
      load_payload_mid <= '0;
    end else begin
      load_valid_mid   <= load_valid;
      load_chan_mid    <= load_chan;
      load_payload_mid <= load_payload;
    end
  end

  // mid-column stage of the BIST broadcast and the fail flags
  logic       bist_en_mid;
  logic       bist_valid_mid;
  logic       bist_write_mid;
  logic [9:0] bist_addr_mid;
  logic       bist_value_mid;

  // These registers stay on the core reset alone. A fabric reset clears the
  // sequencer mid-run, and holding bist_en one cycle past the last operation
  // keeps the idle cycle that the SRAMs need around A_BIST_EN.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_en_mid    <= 1'b0;
      bist_valid_mid <= 1'b0;
      bist_write_mid <= 1'b0;
      bist_addr_mid  <= '0;
      bist_value_mid <= 1'b0;
      bist_fail_mid  <= '0;
    end else begin
      bist_en_mid    <= bist_en_seq || bist_valid_mid;
      bist_valid_mid <= bist_valid_seq;
      bist_write_mid <= bist_write_seq;
      bist_addr_mid  <= bist_addr_seq;
      bist_value_mid <= bist_value_seq;
      for (int p = 0; p < PARTITIONS; p++)
        bist_fail_mid[FLAG_BITS*p +: FLAG_BITS] <= bist_fail_bus[p];
    end
  end

  // west strip beside each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_strip
    top_strip #(
      .PARTITION (p)
    ) u_strip (
      .clk             (core_clk),
      .core_rst_n      (core_rst_n),
      .cfg_rst_n       (cfg_rst_n),
      .load_valid      (load_valid_mid),
      .load_chan       (load_chan_mid),
      .load_enable     (load_payload_mid[36]),
      .load_qam256     (load_payload_mid[35]),
      .load_depth      (load_payload_mid[34:32]),
      .load_incr       (load_payload_mid[31:0]),
      .cfg_enable      (part_cfg_enable[p]),
      .cfg_qam256      (part_cfg_qam256[p]),
      .cfg_depth       (part_cfg_depth[p]),
      .cfg_incr        (part_cfg_incr[p]),
      .forward_valid   (forward_valid[p]),
      .forward_chan    (forward_chan[p]),
      .forward_data    (forward_data[p]),
      .in_valid        (part_in_valid[p]),
      .in_chan         (part_in_chan[p]),
      .in_data         (part_in_data[p]),
      .in_ready        (part_in_ready[p]),
      .request         (request[CHANNELS*p +: CHANNELS]),
      .bist_en_bus     (bist_en_mid),
      .bist_valid_bus  (bist_valid_mid),
      .bist_write_bus  (bist_write_mid),
      .bist_addr_bus   (bist_addr_mid),
      .bist_value_bus  (bist_value_mid),
      .bist_en         (part_bist_en[p]),
      .bist_valid      (part_bist_valid[p]),
      .bist_write      (part_bist_write[p]),
      .bist_addr       (part_bist_addr[p]),
      .bist_value      (part_bist_value[p]),
      .bist_fail       (part_bist_fail[p]),
      .bist_fail_bus   (bist_fail_bus[p]),
      .perf_busy       (part_perf_busy[p]),
      .perf_symbol     (part_perf_symbol[p]),
      .perf_busy_bus   (perf_busy_bus[p]),
      .perf_symbol_bus (perf_symbol_bus[p])
    );

    assign channel_enable[CHANNELS*p +: CHANNELS] = part_cfg_enable[p];
  end

  // partitions, north to south
  eqam_part u_part0 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0 +: SCAN_CHAINS_PART]),
    .scan_out    (scan_out[0 +: SCAN_CHAINS_PART]),
    .in_valid    (part_in_valid[0]),
    .in_chan     (part_in_chan[0]),
    .in_data     (part_in_data[0]),
    .in_ready    (part_in_ready[0]),
    .cfg_enable  (part_cfg_enable[0]),
    .cfg_qam256  (part_cfg_qam256[0]),
    .cfg_depth   (part_cfg_depth[0]),
    .cfg_incr    (part_cfg_incr[0]),
    .bist_en     (part_bist_en[0]),
    .bist_valid  (part_bist_valid[0]),
    .bist_write  (part_bist_write[0]),
    .bist_addr   (part_bist_addr[0]),
    .bist_value  (part_bist_value[0]),
    .bist_fail   (part_bist_fail[0]),
    .sym_data    (part_sym_data[0]),
    .sym_stb     (part_sym_stb[0]),
    .perf_busy   (part_perf_busy[0]),
    .perf_symbol (part_perf_symbol[0])
  );

  eqam_part u_part1 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out    (scan_out[SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .in_valid    (part_in_valid[1]),
    .in_chan     (part_in_chan[1]),
    .in_data     (part_in_data[1]),
    .in_ready    (part_in_ready[1]),
    .cfg_enable  (part_cfg_enable[1]),
    .cfg_qam256  (part_cfg_qam256[1]),
    .cfg_depth   (part_cfg_depth[1]),
    .cfg_incr    (part_cfg_incr[1]),
    .bist_en     (part_bist_en[1]),
    .bist_valid  (part_bist_valid[1]),
    .bist_write  (part_bist_write[1]),
    .bist_addr   (part_bist_addr[1]),
    .bist_value  (part_bist_value[1]),
    .bist_fail   (part_bist_fail[1]),
    .sym_data    (part_sym_data[1]),
    .sym_stb     (part_sym_stb[1]),
    .perf_busy   (part_perf_busy[1]),
    .perf_symbol (part_perf_symbol[1])
  );

  eqam_part u_part2 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out    (scan_out[2*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .in_valid    (part_in_valid[2]),
    .in_chan     (part_in_chan[2]),
    .in_data     (part_in_data[2]),
    .in_ready    (part_in_ready[2]),
    .cfg_enable  (part_cfg_enable[2]),
    .cfg_qam256  (part_cfg_qam256[2]),
    .cfg_depth   (part_cfg_depth[2]),
    .cfg_incr    (part_cfg_incr[2]),
    .bist_en     (part_bist_en[2]),
    .bist_valid  (part_bist_valid[2]),
    .bist_write  (part_bist_write[2]),
    .bist_addr   (part_bist_addr[2]),
    .bist_value  (part_bist_value[2]),
    .bist_fail   (part_bist_fail[2]),
    .sym_data    (part_sym_data[2]),
    .sym_stb     (part_sym_stb[2]),
    .perf_busy   (part_perf_busy[2]),
    .perf_symbol (part_perf_symbol[2])
  );

  eqam_part u_part3 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out    (scan_out[3*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .in_valid    (part_in_valid[3]),
    .in_chan     (part_in_chan[3]),
    .in_data     (part_in_data[3]),
    .in_ready    (part_in_ready[3]),
    .cfg_enable  (part_cfg_enable[3]),
    .cfg_qam256  (part_cfg_qam256[3]),
    .cfg_depth   (part_cfg_depth[3]),
    .cfg_incr    (part_cfg_incr[3]),
    .bist_en     (part_bist_en[3]),
    .bist_valid  (part_bist_valid[3]),
    .bist_write  (part_bist_write[3]),
    .bist_addr   (part_bist_addr[3]),
    .bist_value  (part_bist_value[3]),
    .bist_fail   (part_bist_fail[3]),
    .sym_data    (part_sym_data[3]),
    .sym_stb     (part_sym_stb[3]),
    .perf_busy   (part_perf_busy[3]),
    .perf_symbol (part_perf_symbol[3])
  );

  // east output registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_data <= '0;
      sym_stb  <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        sym_data[8*CHANNELS*p +: 8*CHANNELS] <= part_sym_data[p];
        sym_stb[CHANNELS*p +: CHANNELS]      <= part_sym_stb[p];
      end
    end
  end

  // The top's own chains (three on core_clk, one on hclk) are stitched in the
  // layout, so their scan_in bits are unread and scan_out is tied low here.
  assign scan_out[SCAN_CHAINS_TOP-1:PART_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS_TOP-1:PART_CHAINS] top_chain_in;
  assign top_chain_in = scan_in[SCAN_CHAINS_TOP-1:PART_CHAINS];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
