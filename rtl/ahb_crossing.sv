// Fabric half of the crossings. One command is in flight at a time: a
// channel's configuration, pushed after a register write or after a reset, or
// the read of a core register. The command is held while the request level is
// high and dropped when the synchronized acknowledge comes back; the next one
// starts after the acknowledge has fallen. BIST start has a request and
// acknowledge pair of its own. While the core is in reset nothing is in
// flight and every channel is marked for a push, which starts once the core
// is up again. A write or core read also carries the push of one marked
// channel in a slot of its command, so accesses back to back cannot hold the
// pushes off.
module ahb_crossing
  import eqam_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,

  // core side, raw
  input  logic                 core_up,
  input  logic                 acknowledge,
  input  logic                 bist_acknowledge,

  // to the core side, held
  output logic                 request,
  output logic                 command_read,
  output logic [7:0]           command_index,
  output logic [36:0]          command_payload,
  output logic                 command_push_valid,
  output logic [CHAN_BITS-1:0] command_push_index,
  output logic [36:0]          command_push_payload,
  output logic                 bist_request,

  // slave
  input  logic                 config_start,
  input  logic [CHAN_BITS-1:0] config_chan,
  input  logic [36:0]          config_payload,
  input  logic                 read_start,
  input  logic [7:0]           read_index,
  input  logic                 bist_start,
  input  logic [36:0]          registers [NCH],
  output logic                 core_up_sync,
  output logic                 crossing_free,
  output logic                 read_done,
  output logic                 sync_busy,
  output logic                 bist_busy
);

  logic           acknowledge_sync;
  logic           bist_acknowledge_sync;
  logic [NCH-1:0] pending;
  logic [NCH-1:0] push_candidates;
  logic           push_found;
  logic           push;
  logic [CHAN_BITS-1:0] push_chan;

  // The core_up synchronizer has no reset: it must keep showing the core's
  // state across a fabric reset, so that an access just after hresetn rises
  // is served.
  synchronizer u_core_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_sync)
  );

  synchronizer u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  synchronizer u_bist_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bist_acknowledge),
    .q     (bist_acknowledge_sync)
  );

  assign crossing_free = core_up_sync && !request && !acknowledge_sync;
  assign read_done     = request && acknowledge_sync && command_read;
  assign sync_busy     = (|pending) || ((request || acknowledge_sync) && (!command_read || command_push_valid));
  assign bist_busy     = bist_request || bist_acknowledge_sync;

  // lowest channel still to push, other than the one being written
  always_comb begin
    push_candidates = pending;
    if (config_start)
      push_candidates[config_chan] = 1'b0;

    push_chan = '0;
    for (int c = NCH - 1; c >= 0; c--) begin
      if (push_candidates[c])
        push_chan = CHAN_BITS'(c);
    end
    push_found = |push_candidates;
    push       = crossing_free && !config_start && !read_start && (|pending);
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request         <= 1'b0;
      command_read    <= 1'b0;
      command_index   <= '0;
      command_payload <= '0;
      pending         <= '1;
      bist_request    <= 1'b0;

      command_push_valid   <= 1'b0;
      command_push_index   <= '0;
      command_push_payload <= '0;
    end else if (!core_up_sync) begin
      request      <= 1'b0;
      pending      <= '1;
      bist_request <= 1'b0;
    end else begin
      if (request && acknowledge_sync)
        request <= 1'b0;

      if (crossing_free && config_start) begin
        request              <= 1'b1;
        command_read         <= 1'b0;
        command_index        <= 8'(config_chan);
        command_payload      <= config_payload;
        pending[config_chan] <= 1'b0;
      end else if (crossing_free && read_start) begin
        request       <= 1'b1;
        command_read  <= 1'b1;
        command_index <= read_index;
      end else if (push) begin
        request            <= 1'b1;
        command_read       <= 1'b0;
        command_index      <= 8'(push_chan);
        command_payload    <= registers[push_chan];
        pending[push_chan] <= 1'b0;
      end

      // push slot of a write or read
      if (crossing_free && (config_start || read_start)) begin
        command_push_valid   <= push_found;
        command_push_index   <= push_chan;
        command_push_payload <= registers[push_chan];
        if (push_found)
          pending[push_chan] <= 1'b0;
      end else if (push) begin
        command_push_valid <= 1'b0;
      end

      if (bist_start)
        bist_request <= 1'b1;
      else if (bist_request && bist_acknowledge_sync)
        bist_request <= 1'b0;
    end
  end

endmodule
