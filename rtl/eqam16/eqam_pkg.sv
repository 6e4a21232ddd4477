// Alturas-EQAM sixteen-channel build: constants shared by both levels
package eqam_pkg;

  // sizing
  localparam int CHANNELS    = 4;
  localparam int PARTITIONS  = 4;
  localparam int NCH         = PARTITIONS * CHANNELS;
  localparam int CHAN_BITS   = $clog2(NCH);
  localparam int LOCAL_BITS  = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;
  localparam int SCAN_CHAINS_PART = 4;
  localparam int SCAN_CHAINS_TOP  = PARTITIONS * SCAN_CHAINS_PART + 5;

  // latency budget in core cycles
  localparam int REQUEST_CYCLES  = 2;
  localparam int READY_PIPE      = 3;
  localparam int LEAD_CYCLES     = 165;
  localparam int LATENCY_CYCLES  = LEAD_CYCLES - REQUEST_CYCLES - READY_PIPE;
  localparam int DEADLINE_CYCLES = 32;

  // transport stream
  localparam int          BEATS_PER_PACKET = 47;
  localparam logic [31:0] NULL_BEAT0       = 32'h471F_FF10;
  localparam logic [31:0] FILL_BEAT        = 32'hFFFF_FFFF;
  localparam logic [7:0]  SYNC_BYTE        = 8'h47;

  // registers
  localparam logic [31:0] BLOCK_ID = 32'h4551_414D;

  // interleaver depth codes: (128,1) (64,2) (32,4) (16,8) (8,16)
  localparam int DEPTH_CODES = 5;

  function automatic logic [7:0] depth_branches(input logic [2:0] code);
    case (code)
      3'd0:    depth_branches = 8'd128;
      3'd1:    depth_branches = 8'd64;
      3'd2:    depth_branches = 8'd32;
      3'd3:    depth_branches = 8'd16;
      default: depth_branches = 8'd8;
    endcase
  endfunction

  function automatic logic [4:0] depth_cells(input logic [2:0] code);
    case (code)
      3'd0:    depth_cells = 5'd1;
      3'd1:    depth_cells = 5'd2;
      3'd2:    depth_cells = 5'd4;
      3'd3:    depth_cells = 5'd8;
      default: depth_cells = 5'd16;
    endcase
  endfunction

  function automatic logic [3:0] depth_control_word(input logic [2:0] code);
    case (code)
      3'd0:    depth_control_word = 4'd1;
      3'd1:    depth_control_word = 4'd3;
      3'd2:    depth_control_word = 4'd5;
      3'd3:    depth_control_word = 4'd7;
      default: depth_control_word = 4'd9;
    endcase
  endfunction

endpackage
