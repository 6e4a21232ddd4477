// AHB-Lite slave and the fabric-side registers. A transfer is captured at the
// end of its address phase and answered from registers, so a read of a fabric
// register has one wait state and an accepted write has two (the write data is
// captured before it is checked). Configuration writes and BIST start wait
// until the crossing is free, and core reads wait for their own handshake.
module ahb_slave
  import eqam_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // bit 0 only tells SEQ from NONSEQ, and both are served alike
  input  logic [1:0]           ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  // crossing
  input  logic                 core_up,
  input  logic                 crossing_free,
  input  logic                 read_done,
  input  logic [31:0]          read_data,
  input  logic                 sync_busy,
  input  logic                 bist_busy,
  output logic                 config_start,
  output logic [CHAN_BITS-1:0] config_chan,
  output logic [36:0]          config_payload,
  output logic                 read_start,
  output logic [7:0]           read_index,
  output logic                 bist_start,
  output logic [36:0]          registers [NCH]
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WRITE,
    HOLD,
    CORE_READ,
    ERROR
  } state_t;

  localparam logic [9:0] WORD_ID          = 10'd0;
  localparam logic [9:0] WORD_LATENCY     = 10'd1;
  localparam logic [9:0] WORD_STATUS      = 10'd2;
  localparam logic [9:0] WORD_BIST_CTRL   = 10'd3;
  localparam logic [9:0] WORD_BIST_RESULT = 10'd4;
  localparam logic [9:0] WORD_PERF        = 10'd8;
  localparam logic [9:0] WORD_CHANNEL_CFG = 10'd64;
  localparam logic [9:0] WORD_COUNTER     = 10'd128;
  localparam logic [2:0] LAST_DEPTH       = 3'(DEPTH_CODES - 1);

  // Highest strobe increment accepted, 6.5625 Msymbol/s less one step. Four 256-QAM channels at
  // this rate use 81% of a partition's encoder turns, and C stays within 16 symbol periods.
  localparam logic [31:0] LAST_INCR       = 32'h0FFF_FFFF;

  state_t      state;
  logic [11:0] address_q;
  logic        write_q;
  logic        size_ok_q;
  logic [31:0] hwdata_q;
  logic        read_started;
  logic        transfer_start;

  logic [NCH-1:0] ctrl_enable;
  logic [NCH-1:0] ctrl_qam256;
  logic [2:0]     ctrl_depth [NCH];
  logic [31:0]    incr       [NCH];

  logic [9:0]           word;
  logic                 word_ok;
  logic                 is_perf;
  logic                 is_channel_cfg;
  logic                 is_counter;
  logic                 is_core;
  logic                 is_mapped;
  logic                 is_writable;
  logic [CHAN_BITS-1:0] chan;
  logic                 incr_selected;
  logic [31:0]          fabric_value;

  logic                 reject;
  logic                 needs_crossing;
  logic                 write_go;
  logic                 hold;

  // Transfers are recognized from the raw address-phase pins, because
  // ahb_hreadyout is a register that must be low in the first data-phase cycle.
  assign transfer_start = ahb_hsel && ahb_htrans[1] && ahb_hready;

  for (genvar c = 0; c < NCH; c++) begin : gen_registers
    assign registers[c] = {ctrl_enable[c], ctrl_qam256[c], ctrl_depth[c], incr[c]};
  end

  // address decode
  always_comb begin
    word           = address_q[11:2];
    word_ok        = size_ok_q && (address_q[1:0] == 2'b00);
    is_perf        = (word >= WORD_PERF) && (word < WORD_PERF + 10'(2*PARTITIONS));
    is_channel_cfg = (word >= WORD_CHANNEL_CFG) && (word < WORD_CHANNEL_CFG + 10'(2*NCH));
    is_counter     = (word >= WORD_COUNTER) && (word < WORD_COUNTER + 10'(4*NCH));
    is_core        = (word == WORD_BIST_RESULT) || is_perf || is_counter;
    is_mapped      = word_ok && ((word <= WORD_BIST_RESULT) || is_perf || is_channel_cfg || is_counter);
    is_writable    = is_channel_cfg || (word == WORD_BIST_CTRL);
    chan           = word[CHAN_BITS:1];
    incr_selected  = word[0];

    fabric_value = '0;
    case (word)
      WORD_ID:      fabric_value = BLOCK_ID;
      WORD_LATENCY: fabric_value = 32'(LATENCY_CYCLES);
      WORD_STATUS:  fabric_value = {29'd0, bist_busy, sync_busy, core_up};
      default: begin
        if (is_channel_cfg)
          fabric_value = incr_selected ? incr[chan]
                                       : {27'd0, ctrl_depth[chan], ctrl_qam256[chan], ctrl_enable[chan]};
      end
    endcase
  end

  // write rules, checked on the captured write data
  always_comb begin
    reject         = 1'b0;
    needs_crossing = 1'b1;
    config_chan    = chan;
    config_payload = registers[chan];
    if (word == WORD_BIST_CTRL) begin
      needs_crossing = hwdata_q[0];
      reject         = hwdata_q[0] && (!core_up || (|ctrl_enable) || bist_busy);
    end else if (incr_selected) begin
      reject                = ctrl_enable[chan] || (hwdata_q > LAST_INCR);
      config_payload[31:0]  = hwdata_q;
    end else if (ctrl_enable[chan]) begin
      reject              = hwdata_q[0];
      config_payload[36]  = 1'b0;
    end else begin
      reject                = (hwdata_q[4:2] > LAST_DEPTH) || (hwdata_q[0] && bist_busy);
      config_payload[36:32] = {hwdata_q[0], hwdata_q[1], hwdata_q[4:2]};
    end

    hold         = needs_crossing && core_up && !crossing_free;
    write_go     = (state == WRITE || state == HOLD) && !reject && !hold;
    config_start = write_go && (word != WORD_BIST_CTRL) && core_up;
    bist_start   = write_go && (word == WORD_BIST_CTRL) && hwdata_q[0];
    read_start   = (state == CORE_READ) && !read_started && core_up && crossing_free;
    read_index   = word[7:0];
  end

  // port registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      hwdata_q <= '0;
    else
      hwdata_q <= ahb_hwdata;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= IDLE;
      address_q     <= '0;
      write_q       <= 1'b0;
      size_ok_q     <= 1'b0;
      read_started  <= 1'b0;
      ahb_hrdata    <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        DECODE: begin
          if (!is_mapped || (write_q && !is_writable) || (is_core && !core_up)) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (write_q) begin
            state <= WRITE;
          end else if (is_core) begin
            read_started <= 1'b0;
            state        <= CORE_READ;
          end else begin
            ahb_hrdata    <= fabric_value;
            ahb_hreadyout <= 1'b1;
            state         <= IDLE;
          end
        end
        WRITE, HOLD: begin
          if (reject) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (hold) begin
            state <= HOLD;
          end else begin
            ahb_hreadyout <= 1'b1;
            state         <= IDLE;
          end
        end
        CORE_READ: begin
          if (read_start)
            read_started <= 1'b1;
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (read_done) begin
            ahb_hrdata    <= read_data;
            ahb_hreadyout <= 1'b1;
            state         <= IDLE;
          end
        end
        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state         <= IDLE;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (transfer_start) begin
            address_q     <= ahb_haddr;
            write_q       <= ahb_hwrite;
            size_ok_q     <= (ahb_hsize == 3'd2);
            ahb_hreadyout <= 1'b0;
            state         <= DECODE;
          end
        end
      endcase
    end
  end

  // channel registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= '0;
      ctrl_qam256 <= '0;
      for (int c = 0; c < NCH; c++) begin
        ctrl_depth[c] <= '0;
        incr[c]       <= '0;
      end
    end else if (write_go && word != WORD_BIST_CTRL) begin
      {ctrl_enable[chan], ctrl_qam256[chan], ctrl_depth[chan], incr[chan]} <= config_payload;
    end
  end

endmodule
