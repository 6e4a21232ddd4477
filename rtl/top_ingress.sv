// Stream ingress for every channel. The port takes a beat when st_valid meets
// the ready register of st_chan, captures it, and checks it a cycle later
// against the state of its channel. Each partition gets one answer per cycle
// in its forward register. A channel's fill for the last position of a slot
// that we answer is granted at once when the next slot's first request is in,
// and waits as a deferred fill if the register is taken. Deferred fills go
// first, then checked beats in arrival order (through a short queue while
// anything is waiting), then other null or fill beats, chosen in turn.
module top_ingress
  import eqam_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  st_valid,
  input  logic [CHAN_BITS-1:0]  st_chan,
  input  logic                  st_sop,
  input  logic [31:0]           st_data,
  output logic [NCH-1:0]        st_ready,
  input  logic [NCH-1:0]        enable,
  input  logic [NCH-1:0]        request,
  output logic [PARTITIONS-1:0] forward_valid,
  output logic [LOCAL_BITS-1:0] forward_chan [PARTITIONS],
  output logic [31:0]           forward_data [PARTITIONS],
  output logic [NCH-1:0]        count_null,
  output logic [NCH-1:0]        count_error,
  output logic [NCH-1:0]        count_resync,
  output logic [NCH-1:0]        count_discard
);

  logic [NCH-1:0] request_q;
  logic [NCH-1:0] ready;
  logic [NCH-1:0] take;
  logic [NCH-1:0] answers_request;
  logic [NCH-1:0] check_valid;
  logic [NCH-1:0] emit_request;
  logic [NCH-1:0] emit_urgent;
  logic [NCH-1:0] emit_grant;
  logic [NCH-1:0] head_null;
  logic [NCH-1:0] check_forward;
  logic [NCH-1:0] check_replace;

  logic                 capture_valid;
  logic                 capture_answers;
  logic [CHAN_BITS-1:0] capture_chan;
  logic                 capture_sop;
  logic [31:0]          capture_data;
  logic                 capture_sync_ok;

  // second west-strip register of the requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_q <= '0;
    else
      request_q <= request;
  end

  // The take is decoded from the raw pins and the ready registers. This is the
  // one place where input pins feed logic ahead of a flop: it keeps a second
  // beat from being taken on the edge after ready has fallen.
  always_comb begin
    for (int c = 0; c < NCH; c++)
      take[c] = st_valid && (st_chan == CHAN_BITS'(c)) && ready[c];
  end

  // port capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      capture_answers <= 1'b0;
      capture_chan    <= '0;
      capture_sop     <= 1'b0;
      capture_data    <= '0;
    end else begin
      capture_valid   <= |take;
      capture_answers <= |(take & answers_request);
      capture_chan    <= st_chan;
      capture_sop     <= st_sop;
      capture_data    <= st_data;
    end
  end

  assign capture_sync_ok = (capture_data[31:24] == SYNC_BYTE);

  always_comb begin
    for (int c = 0; c < NCH; c++)
      check_valid[c] = capture_valid && (capture_chan == CHAN_BITS'(c));
  end

  for (genvar c = 0; c < NCH; c++) begin : gen_channel
    top_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (enable[c]),
      .request         (request_q[c]),
      .take            (take[c]),
      .check_valid     (check_valid[c]),
      .check_answers   (capture_answers),
      .check_sop       (capture_sop),
      .check_sync_ok   (capture_sync_ok),
      .emit_grant      (emit_grant[c]),
      .ready           (ready[c]),
      .answers_request (answers_request[c]),
      .emit_request    (emit_request[c]),
      .emit_urgent     (emit_urgent[c]),
      .head_null       (head_null[c]),
      .check_forward   (check_forward[c]),
      .check_replace   (check_replace[c]),
      .count_null      (count_null[c]),
      .count_error     (count_error[c]),
      .count_resync    (count_resync[c]),
      .count_discard   (count_discard[c])
    );
  end

  assign st_ready = ready;

  // answers to each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_partition
    localparam int BASE = p * CHANNELS;

    // Waiting answers never outnumber the channels that turned urgent since the register was
    // last free, less the answer sent in the first busy cycle. When that answer is a checked
    // beat, its channel needs 47 more requests before it can turn urgent within the run, so
    // CHANNELS - 1 entries are enough.
    localparam int QUEUE_DEPTH = (CHANNELS > 1) ? CHANNELS - 1 : 1;

    logic [LOCAL_BITS-1:0] last_grant;
    logic [LOCAL_BITS-1:0] next_chan;
    logic [31:0]           next_data;
    logic                  next_valid;
    logic                  checked;
    logic [LOCAL_BITS-1:0] check_chan;
    logic [31:0]           check_data;
    logic                  granted;
    logic [LOCAL_BITS-1:0] grant_chan;
    logic [CHANNELS-1:0]   grant;
    int                    nearest;

    logic [CHANNELS-1:0]   urgent;
    logic [LOCAL_BITS-1:0] urgent_chan;
    logic                  urgent_sent;
    logic [CHANNELS-1:0]   deferred_q;
    logic [CHANNELS-1:0]   deferred_next;
    logic [LOCAL_BITS-1:0] deferred_chan;
    logic                  deferred_sent;

    logic [QUEUE_DEPTH-1:0] queue_valid_q;
    logic [LOCAL_BITS-1:0]  queue_chan_q [QUEUE_DEPTH];
    logic [31:0]            queue_data_q [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_valid_next;
    logic [LOCAL_BITS-1:0]  queue_chan_next [QUEUE_DEPTH];
    logic [31:0]            queue_data_next [QUEUE_DEPTH];
    logic                  queue_push;
    logic                  queue_pop;
    logic                  placed;
    logic                  waiting;
    logic                  check_sent;

    assign urgent = emit_urgent[BASE +: CHANNELS];

    always_comb begin
      checked    = 1'b0;
      check_chan = '0;
      check_data = FILL_BEAT;
      for (int l = 0; l < CHANNELS; l++) begin
        if (check_forward[BASE+l] || check_replace[BASE+l]) begin
          checked    = 1'b1;
          check_chan = LOCAL_BITS'(l);
          if (check_forward[BASE+l])
            check_data = capture_data;
          else if (head_null[BASE+l])
            check_data = NULL_BEAT0;
        end
      end

      // lowest deferred and lowest urgent channel
      deferred_chan = '0;
      urgent_chan   = '0;
      for (int l = CHANNELS - 1; l >= 0; l--) begin
        if (deferred_q[l])
          deferred_chan = LOCAL_BITS'(l);
        if (urgent[l])
          urgent_chan = LOCAL_BITS'(l);
      end

      // other owed answers in turn
      granted    = 1'b0;
      grant_chan = '0;
      nearest    = CHANNELS;
      for (int l = 0; l < CHANNELS; l++) begin
        int distance;
        distance = (l + CHANNELS - 1 - int'(last_grant)) % CHANNELS;
        if (emit_request[BASE+l] && distance < nearest) begin
          nearest    = distance;
          granted    = 1'b1;
          grant_chan = LOCAL_BITS'(l);
        end
      end

      // A deferred fill goes ahead of every checked beat, so it always reaches the
      // partition before the later beats of its own channel.
      waiting       = (|deferred_q) || queue_valid_q[0];
      deferred_sent = |deferred_q;
      queue_pop     = !deferred_sent && queue_valid_q[0];
      check_sent    = !waiting && checked;
      urgent_sent   = !waiting && !checked && (|urgent);
      queue_push    = checked && waiting;
      if (waiting || checked || (|urgent))
        granted = 1'b0;

      next_chan = '0;
      next_data = FILL_BEAT;
      if (deferred_sent) begin
        next_chan = deferred_chan;
      end else if (queue_pop) begin
        next_chan = queue_chan_q[0];
        next_data = queue_data_q[0];
      end else if (check_sent) begin
        next_chan = check_chan;
        next_data = check_data;
      end else if (urgent_sent) begin
        next_chan = urgent_chan;
      end

      for (int l = 0; l < CHANNELS; l++) begin
        grant[l] = urgent[l] || (granted && (grant_chan == LOCAL_BITS'(l)));
        deferred_next[l] = (deferred_q[l] && !(deferred_sent && (deferred_chan == LOCAL_BITS'(l))))
                           || (urgent[l] && !(urgent_sent && (urgent_chan == LOCAL_BITS'(l))));
        if (granted && (grant_chan == LOCAL_BITS'(l))) begin
          next_chan = grant_chan;
          next_data = head_null[BASE+l] ? NULL_BEAT0 : FILL_BEAT;
        end
      end
      next_valid = waiting || checked || (|urgent) || granted;

      // queue moves up on a pop, and a checked beat that has to wait joins at its end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop && i < QUEUE_DEPTH - 1) begin
          queue_valid_next[i] = queue_valid_q[i+1];
          queue_chan_next[i]  = queue_chan_q[i+1];
          queue_data_next[i]  = queue_data_q[i+1];
        end else begin
          queue_valid_next[i] = queue_valid_q[i] && !queue_pop;
          queue_chan_next[i]  = queue_chan_q[i];
          queue_data_next[i]  = queue_data_q[i];
        end
      end
      placed = !queue_push;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (!placed && !queue_valid_next[i]) begin
          placed              = 1'b1;
          queue_valid_next[i] = 1'b1;
          queue_chan_next[i]  = check_chan;
          queue_data_next[i]  = check_data;
        end
      end
    end

    assign emit_grant[BASE +: CHANNELS] = grant;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_grant         <= '0;
        deferred_q         <= '0;
        queue_valid_q      <= '0;
        forward_valid[p]   <= 1'b0;
        forward_chan[p]    <= '0;
        forward_data[p]    <= '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue_chan_q[i] <= '0;
          queue_data_q[i] <= '0;
        end
      end else begin
        if (granted)
          last_grant <= grant_chan;
        deferred_q       <= deferred_next;
        queue_valid_q    <= queue_valid_next;
        queue_chan_q     <= queue_chan_next;
        queue_data_q     <= queue_data_next;
        forward_valid[p] <= next_valid;
        forward_chan[p]  <= next_chan;
        forward_data[p]  <= next_data;
      end
    end

    // order of each channel's answers
    assert property (@(posedge clk)
                     queue_push && !queue_pop |-> !queue_valid_q[QUEUE_DEPTH-1])
      else $error("forward queue of partition %0d overflowed", p);

    for (genvar l = 0; l < CHANNELS; l++) begin : gen_order
      logic queued;

      always_comb begin
        queued = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++)
          if (queue_valid_q[i] && queue_chan_q[i] == LOCAL_BITS'(l))
            queued = 1'b1;
      end

      assert property (@(posedge clk)
                       urgent[l] |-> !deferred_q[l] && !queued)
        else $error("urgent answer of channel %0d behind its own beats", BASE + l);

      assert property (@(posedge clk)
                       (queue_pop && queue_chan_q[0] == LOCAL_BITS'(l))
                       || (check_sent && check_chan == LOCAL_BITS'(l)) |-> !deferred_q[l])
        else $error("beat of channel %0d passed its deferred fill", BASE + l);
    end
  end

endmodule
