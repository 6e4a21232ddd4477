// Core-side counters, each behind its own clock gate, and the read mux of the core registers
module top_status
  import eqam_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [NCH-1:0]        count_null,
  input  logic [NCH-1:0]        count_error,
  input  logic [NCH-1:0]        count_resync,
  input  logic [NCH-1:0]        count_discard,
  input  logic [PARTITIONS-1:0] perf_busy,
  input  logic [PARTITIONS-1:0] perf_symbol,
  input  logic [31:0]           bist_result,
  input  logic [7:0]            read_index,
  output logic [31:0]           read_value
);

  localparam logic [7:0] INDEX_BIST_RESULT = 8'h04;
  localparam logic [7:0] INDEX_PERF        = 8'h08;
  localparam logic [7:0] INDEX_CHANNEL     = 8'h80;

  logic [15:0] null_count    [NCH];
  logic [15:0] error_count   [NCH];
  logic [15:0] resync_count  [NCH];
  logic [15:0] discard_count [NCH];
  logic [31:0] busy_count    [PARTITIONS];
  logic [31:0] symbol_count  [PARTITIONS];

  logic [NCH-1:0] null_event;
  logic [NCH-1:0] error_event;
  logic [NCH-1:0] resync_event;
  logic [NCH-1:0] discard_event;

  // The events come straight from the stream port logic, so we register them
  // before the adders to keep the port paths short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      null_event    <= '0;
      error_event   <= '0;
      resync_event  <= '0;
      discard_event <= '0;
    end else begin
      null_event    <= count_null;
      error_event   <= count_error;
      resync_event  <= count_resync;
      discard_event <= count_discard;
    end
  end

  for (genvar c = 0; c < NCH; c++) begin : g_channel
    event_counter #(.WIDTH(16)) u_null (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .event_q (null_event[c]),
      .count   (null_count[c])
    );
    event_counter #(.WIDTH(16)) u_error (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .event_q (error_event[c]),
      .count   (error_count[c])
    );
    event_counter #(.WIDTH(16)) u_resync (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .event_q (resync_event[c]),
      .count   (resync_count[c])
    );
    event_counter #(.WIDTH(16)) u_discard (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .event_q (discard_event[c]),
      .count   (discard_count[c])
    );
  end

  // The performance pulses come from registers in the west strip.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    event_counter #(.WIDTH(32)) u_busy (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .event_q (perf_busy[p]),
      .count   (busy_count[p])
    );
    event_counter #(.WIDTH(32)) u_symbol (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .event_q (perf_symbol[p]),
      .count   (symbol_count[p])
    );
  end

  // read mux, indexed by the word address
  always_comb begin
    read_value = '0;
    if (read_index == INDEX_BIST_RESULT)
      read_value = bist_result;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (read_index == INDEX_PERF + 8'(2*p))
        read_value = busy_count[p];
      if (read_index == INDEX_PERF + 8'(2*p + 1))
        read_value = symbol_count[p];
    end
    for (int c = 0; c < NCH; c++) begin
      if (read_index == INDEX_CHANNEL + 8'(4*c))
        read_value = {16'd0, null_count[c]};
      if (read_index == INDEX_CHANNEL + 8'(4*c + 1))
        read_value = {16'd0, error_count[c]};
      if (read_index == INDEX_CHANNEL + 8'(4*c + 2))
        read_value = {16'd0, resync_count[c]};
      if (read_index == INDEX_CHANNEL + 8'(4*c + 3))
        read_value = {16'd0, discard_count[c]};
    end
  end

endmodule
