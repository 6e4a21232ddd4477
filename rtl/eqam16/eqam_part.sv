// Encoder partition of the derivative: CHANNELS channels sharing one encoder, with their banks and
// context SRAM. Every pin has its own register at the edge. A channel that is enabled first runs its
// fill pass, then its timelines, which request beats and send labels at fixed offsets from the lead
// strobes. Registers that hold in most cycles (configuration, SRAM read data) sit behind clock gates.
module eqam_part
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

  typedef logic [LOCAL_BITS-1:0] chan_t;

  logic clk;
  logic core_rst_n;

  assign clk = core_clk;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // input pin registers
  logic                    in_valid_q;
  chan_t                   in_chan_q;
  logic [31:0]             in_data_q;
  logic [CHANNELS-1:0]     enable_q;
  logic [CHANNELS-1:0]     qam256_q;
  logic [3*CHANNELS-1:0]   depth_q;
  logic [32*CHANNELS-1:0]  incr_q;
  logic                    bist_en_q;
  logic                    bist_valid_q;
  logic                    bist_write_q;
  logic [9:0]              bist_addr_q;
  logic                    bist_value_q;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      in_valid_q   <= 1'b0;
      in_chan_q    <= '0;
      in_data_q    <= '0;
      enable_q     <= '0;
      bist_en_q    <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q  <= '0;
      bist_value_q <= 1'b0;
    end else begin
      in_valid_q   <= in_valid;
      in_chan_q    <= in_chan;
      in_data_q    <= in_data;
      enable_q     <= cfg_enable;
      bist_en_q    <= bist_en;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_addr_q  <= bist_addr;
      bist_value_q <= bist_value;
    end

  // A channel's configuration can change only while the channel is disabled, and the top sends it
  // with the enable in one cycle. So its registers are clocked only while enable_q is low, and
  // they take the new value in the cycle that turns the channel on.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_config
    logic        config_clk;
    logic        qam256_hold;
    logic [2:0]  depth_hold;
    logic [31:0] incr_hold;

    clock_gate u_config_gate (
      .clk        (clk),
      .enable     (!enable_q[c]),
      .test_enable(scan_en),
      .gated_clk  (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n)
      if (!core_rst_n) begin
        qam256_hold <= 1'b0;
        depth_hold  <= '0;
        incr_hold   <= '0;
      end else begin
        qam256_hold <= cfg_qam256[c];
        depth_hold  <= cfg_depth[3*c +: 3];
        incr_hold   <= cfg_incr[32*c +: 32];
      end

    assign qam256_q[c]        = qam256_hold;
    assign depth_q[3*c +: 3]  = depth_hold;
    assign incr_q[32*c +: 32] = incr_hold;
  end

  // turn phase, free running
  logic [1:0] phase;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      phase <= '0;
    else
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  // Channel states: idle, clear, fill pass, running. The clear state lasts one cycle and resets every
  // unit's state of the channel, from a register, because it reaches a few hundred flops.
  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_CLEAR = 2'd1;
  localparam logic [1:0] STATE_FILL  = 2'd2;
  localparam logic [1:0] STATE_RUN   = 2'd3;

  logic [1:0]          state [CHANNELS];
  logic [CHANNELS-1:0] start;
  logic [CHANNELS-1:0] filling;
  logic [CHANNELS-1:0] running;
  logic [CHANNELS-1:0] fill_done;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_state
    assign start[c]   = (state[c] == STATE_CLEAR);
    assign filling[c] = enable_q[c] && (state[c] == STATE_FILL);
    assign running[c] = enable_q[c] && (state[c] == STATE_RUN);

    always_ff @(posedge clk or negedge core_rst_n)
      if (!core_rst_n)
        state[c] <= STATE_IDLE;
      else if (!enable_q[c])
        state[c] <= STATE_IDLE;
      else
        case (state[c])
          STATE_IDLE:  state[c] <= bist_en_q ? STATE_IDLE : STATE_CLEAR;
          STATE_CLEAR: state[c] <= STATE_FILL;
          STATE_FILL:  state[c] <= fill_done[c] ? STATE_RUN : STATE_FILL;
          default:     state[c] <= STATE_RUN;
        endcase
  end

  // timelines
  logic [CHANNELS-1:0] out_strobe;
  logic [CHANNELS-1:0] request;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_timeline
    part_timeline u_timeline (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .start      (start[c]),
      .run        (running[c]),
      .qam256     (qam256_q[c]),
      .incr       (incr_q[32*c +: 32]),
      .out_strobe (out_strobe[c]),
      .request    (request[c])
    );
  end

  // beat buffers and packer
  logic [CHANNELS-1:0] symbol_ready;
  logic                take_valid;
  chan_t               take_chan;
  logic [6:0]          info;

  part_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .running     (running),
    .beat_valid  (in_valid_q),
    .beat_chan   (in_chan_q),
    .beat_data   (in_data_q),
    .symbol_ready(symbol_ready),
    .take_valid  (take_valid),
    .take_chan   (take_chan),
    .info        (info)
  );

  // encoder
  logic [CHANNELS-1:0]       room;
  logic                      serve_valid;
  chan_t                     serve_chan;
  logic                      slot_valid;
  chan_t                     slot_chan;
  logic [6:0]                slot_symbol;
  logic                      busy;
  logic                      symbol_done;

  logic [CHANNELS-1:0]       bank_men;
  logic [CHANNELS-1:0]       bank_wen;
  logic [CHANNELS-1:0]       bank_ren;
  logic [CHANNELS-1:0][9:0]  bank_addr;
  logic [CHANNELS-1:0][63:0] bank_din;
  logic [CHANNELS-1:0][63:0] bank_bm;
  logic [CHANNELS-1:0][63:0] bank_dout;
  logic [CHANNELS-1:0][63:0] bank_dout_q;
  logic                      ctx_men;
  logic                      ctx_wen;
  logic                      ctx_ren;
  logic [8:0]                ctx_addr;
  logic [31:0]               ctx_din;
  logic [31:0]               ctx_bm;
  logic [31:0]               ctx_dout;
  logic [31:0]               ctx_dout_q;

  part_encoder u_encoder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .bist_active (bist_en_q),
    .start       (start),
    .filling     (filling),
    .running     (running),
    .qam256      (qam256_q),
    .depth       (depth_q),
    .fill_done   (fill_done),
    .symbol_ready(symbol_ready),
    .take_valid  (take_valid),
    .take_chan   (take_chan),
    .info        (info),
    .room        (room),
    .serve_valid (serve_valid),
    .serve_chan  (serve_chan),
    .out_valid   (slot_valid),
    .out_chan    (slot_chan),
    .out_symbol  (slot_symbol),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_ren    (bank_ren),
    .bank_addr   (bank_addr),
    .bank_din    (bank_din),
    .bank_bm     (bank_bm),
    .bank_dout   (bank_dout_q),
    .ctx_men     (ctx_men),
    .ctx_wen     (ctx_wen),
    .ctx_ren     (ctx_ren),
    .ctx_addr    (ctx_addr),
    .ctx_din     (ctx_din),
    .ctx_bm      (ctx_bm),
    .ctx_pointer (ctx_dout_q[6:0]),
    .busy        (busy),
    .symbol_done (symbol_done)
  );

  // bit buffers, trellis coder and label FIFOs
  logic [CHANNELS-1:0]      label_strobe;
  logic [CHANNELS-1:0][7:0] label;

  assign label_strobe = out_strobe & running;

  part_output u_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .phase      (phase),
    .start      (start),
    .running    (running),
    .qam256     (qam256_q),
    .depth      (depth_q),
    .serve_valid(serve_valid),
    .serve_chan (serve_chan),
    .room       (room),
    .in_valid   (slot_valid),
    .in_chan    (slot_chan),
    .in_symbol  (slot_symbol),
    .out_strobe (label_strobe),
    .label      (label)
  );

  // BIST slave
  logic                    sram_bist_en;
  logic [CHANNELS-1:0]     bist_bank_men;
  logic                    bist_ctx_men;
  logic                    bist_wen;
  logic                    bist_ren;
  logic [9:0]              bist_sram_addr;
  logic [CHANNELS:0]       bist_sram_value;

  part_bist_slave u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en_q),
    .bist_valid  (bist_valid_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_value  (bist_value_q),
    .sram_bist_en(sram_bist_en),
    .bank_men    (bist_bank_men),
    .ctx_men     (bist_ctx_men),
    .sram_wen    (bist_wen),
    .sram_ren    (bist_ren),
    .sram_addr   (bist_sram_addr),
    .sram_value  (bist_sram_value),
    .bank_dout   (bank_dout_q),
    .ctx_dout    (ctx_dout_q),
    .fail        (bist_fail)
  );

  // SRAMs
  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    bank_ram u_bank (
      .clk      (clk),
      .men      (bank_men[c]),
      .wen      (bank_wen[c]),
      .ren      (bank_ren[c]),
      .addr     (bank_addr[c]),
      .din      (bank_din[c]),
      .bm       (bank_bm[c]),
      .dout     (bank_dout[c]),
      .bist_en  (sram_bist_en),
      .bist_men (bist_bank_men[c]),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_sram_addr),
      .bist_din ({64{bist_sram_value[c]}}),
      .bist_bm  ({64{1'b1}})
    );
  end

  ctx_ram u_ctx (
    .clk      (clk),
    .men      (ctx_men),
    .wen      (ctx_wen),
    .ren      (ctx_ren),
    .addr     (ctx_addr),
    .din      (ctx_din),
    .bm       (ctx_bm),
    .dout     (ctx_dout),
    .bist_en  (sram_bist_en),
    .bist_men (bist_ctx_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_sram_addr[8:0]),
    .bist_din ({32{bist_sram_value[CHANNELS]}}),
    .bist_bm  ({32{1'b1}})
  );

  // Read data goes straight into these registers, because the SRAM access time fills most of the
  // cycle. An SRAM holds A_DOUT until its next read, so each register is clocked only in the cycle
  // after a read of its SRAM, from either port, and holds the same value as before in the others.
  logic [CHANNELS-1:0] bank_read_q;
  logic                ctx_read_q;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      bank_read_q <= '0;
      ctx_read_q  <= 1'b0;
    end else begin
      bank_read_q <= (bank_men & bank_ren) | (bist_bank_men & {CHANNELS{bist_ren}});
      ctx_read_q  <= (ctx_men && ctx_ren) || (bist_ctx_men && bist_ren);
    end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank_read
    logic        read_clk;
    logic [63:0] read_word;

    clock_gate u_read_gate (
      .clk        (clk),
      .enable     (bank_read_q[c]),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk or negedge core_rst_n)
      if (!core_rst_n)
        read_word <= '0;
      else
        read_word <= bank_dout[c];

    assign bank_dout_q[c] = read_word;
  end

  logic ctx_read_clk;

  clock_gate u_ctx_read_gate (
    .clk        (clk),
    .enable     (ctx_read_q),
    .test_enable(scan_en),
    .gated_clk  (ctx_read_clk)
  );

  always_ff @(posedge ctx_read_clk or negedge core_rst_n)
    if (!core_rst_n)
      ctx_dout_q <= '0;
    else
      ctx_dout_q <= ctx_dout;

  // output pin registers
  logic [CHANNELS-1:0]      in_ready_q;
  logic [CHANNELS-1:0][7:0] sym_data_q;
  logic [CHANNELS-1:0]      sym_stb_q;
  logic                     perf_busy_q;
  logic                     perf_symbol_q;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      in_ready_q    <= '0;
      sym_stb_q     <= '0;
      perf_busy_q   <= 1'b0;
      perf_symbol_q <= 1'b0;
    end else begin
      in_ready_q    <= request & running;
      sym_stb_q     <= label_strobe;
      perf_busy_q   <= busy;
      perf_symbol_q <= symbol_done;
    end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sym_data
    always_ff @(posedge clk or negedge core_rst_n)
      if (!core_rst_n)
        sym_data_q[c] <= '0;
      else if (label_strobe[c])
        sym_data_q[c] <= label[c];
  end

  assign in_ready    = in_ready_q;
  assign sym_data    = sym_data_q;
  assign sym_stb     = sym_stb_q;
  assign perf_busy   = perf_busy_q;
  assign perf_symbol = perf_symbol_q;

  // checks
  // With scan_en high every configuration gate is open, so the configuration may change then.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_config_check
    config_static_while_enabled: assert property (
      @(posedge clk) disable iff (!core_rst_n)
      (enable_q[c] && $past(enable_q[c]) && !$past(scan_en)) |->
        ($stable(qam256_q[c]) && $stable(depth_q[3*c +: 3]) && $stable(incr_q[32*c +: 32])))
      else $error("configuration of channel %0d changed while it is enabled", c);
  end

endmodule
