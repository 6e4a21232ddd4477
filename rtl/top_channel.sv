// Stream ingress state of one channel. We count the partition's requests that
// have no answer yet, track the beat position in the packet slot, and decide
// for every request whether the mux answers it or we do (null or fill). Ready
// is a register, and the take comes straight from the port, so ready falls on
// the edge that takes the beat; the checks act a cycle later on the captured beat.
module top_channel
  import eqam_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic request,
  input  logic take,
  input  logic check_valid,
  input  logic check_answers,
  input  logic check_sop,
  input  logic check_sync_ok,
  input  logic emit_grant,
  output logic ready,
  output logic answers_request,
  output logic emit_request,
  output logic emit_urgent,
  output logic head_null,
  output logic check_forward,
  output logic check_replace,
  output logic count_null,
  output logic count_error,
  output logic count_resync,
  output logic count_discard
);

  typedef enum logic [1:0] {
    WAITING,
    ALIGNED,
    SEEK,
    COUNT
  } sync_state_t;

  typedef enum logic [1:0] {
    SLOT_MUX,
    SLOT_NULL,
    SLOT_FILL
  } slot_mode_t;

  localparam int LAST_POSITION = BEATS_PER_PACKET - 1;
  localparam int TIMER_BITS    = $clog2(DEADLINE_CYCLES);

  sync_state_t           sync_q;
  sync_state_t           sync_next;
  slot_mode_t            slot_q;
  slot_mode_t            slot_next;
  logic [5:0]            position_q;
  logic [5:0]            position_next;
  logic [1:0]            outstanding_q;
  logic [1:0]            outstanding_next;
  logic [TIMER_BITS-1:0] timer_q;
  logic [TIMER_BITS-1:0] timer_next;
  logic [5:0]            remaining_q;
  logic [5:0]            remaining_next;
  logic                  ready_q;
  logic                  ready_next;

  logic discarding;
  logic head_generate;
  logic deadline;
  logic check_answer;
  logic check_good;
  logic answered;
  logic advance;

  // request bookkeeping
  assign discarding      = (sync_q == SEEK) || (sync_q == COUNT);
  assign answers_request = !discarding;
  assign head_generate   = (outstanding_q != 2'd0)
                           && ((slot_q != SLOT_MUX) || ((position_q == 6'd0) && discarding));
  assign emit_request    = enable && head_generate;
  assign head_null       = (position_q == 6'd0);

  // Our answer to the last position is urgent once the next slot's first request is in. The
  // ingress grants it in this cycle whatever else the partition forwards, so ready rises for the
  // mux's position 0 on the next edge, exactly as after a slot of the mux.
  assign emit_urgent     = emit_request && !discarding && (position_q == 6'(LAST_POSITION))
                           && (request || outstanding_q[1]);
  assign deadline        = ready_q && !discarding && !take
                           && (timer_q == TIMER_BITS'(DEADLINE_CYCLES - 1));
  assign answered        = (take && answers_request) || emit_grant;

  // sync check of the captured beat
  assign check_answer  = enable && check_valid && check_answers;
  assign check_good    = (position_q == 6'd0) ? (check_sop && check_sync_ok) : !check_sop;
  assign check_forward = check_answer && !discarding && check_good;
  assign check_replace = check_answer && !check_forward;

  always_comb begin
    sync_next        = sync_q;
    slot_next        = slot_q;
    position_next    = position_q;
    remaining_next   = remaining_q;
    outstanding_next = outstanding_q + {1'b0, request} - {1'b0, answered};
    timer_next       = (ready_q && !take && !discarding) ? timer_q + 1'b1 : '0;
    advance          = 1'b0;
    count_null       = 1'b0;
    count_error      = 1'b0;
    count_resync     = 1'b0;
    count_discard    = 1'b0;

    if (sync_q == WAITING && outstanding_q != 2'd0 && position_q == 6'd0 && slot_q == SLOT_MUX)
      sync_next = ALIGNED;

    // discarding ends after the last beat of the count
    if (take && sync_q == COUNT) begin
      remaining_next = remaining_q - 1'b1;
      if (remaining_q == 6'd1)
        sync_next = WAITING;
    end

    if (enable && check_valid) begin
      if (check_answers && !discarding) begin
        advance = 1'b1;
        if (check_good) begin
          sync_next = ALIGNED;
        end else begin
          count_error   = 1'b1;
          count_resync  = 1'b1;
          count_discard = 1'b1;
          if (position_q != 6'd0) begin
            slot_next      = SLOT_FILL;
            sync_next      = COUNT;
            remaining_next = 6'(LAST_POSITION) - {5'd0, take};
          end else if (check_sop) begin
            slot_next      = SLOT_NULL;
            sync_next      = COUNT;
            remaining_next = 6'(LAST_POSITION) - {5'd0, take};
          end else begin
            slot_next = SLOT_NULL;
            sync_next = SEEK;
          end
        end
      end else begin
        count_discard = 1'b1;
        // a beat taken for a request just before the error is replaced too
        if (check_answers) begin
          advance = 1'b1;
          if (position_q == 6'd0) begin
            slot_next  = SLOT_NULL;
            count_null = 1'b1;
          end
        end
        if (sync_q == SEEK && check_sop) begin
          sync_next      = COUNT;
          remaining_next = 6'(LAST_POSITION) - {5'd0, take};
          count_resync   = 1'b1;
        end
      end
    end

    if (deadline) begin
      if (position_q == 6'd0) begin
        slot_next  = SLOT_NULL;
        count_null = 1'b1;
      end else begin
        slot_next    = SLOT_FILL;
        sync_next    = SEEK;
        count_error  = 1'b1;
        count_resync = 1'b1;
      end
    end

    // a slot that starts while we are not aligned is a null packet
    if (emit_grant) begin
      advance = 1'b1;
      if (position_q == 6'd0 && slot_q == SLOT_MUX) begin
        slot_next  = SLOT_NULL;
        count_null = 1'b1;
      end
    end

    if (advance) begin
      if (position_q == 6'(LAST_POSITION)) begin
        position_next = 6'd0;
        slot_next     = SLOT_MUX;
      end else begin
        position_next = position_q + 1'b1;
      end
    end

    if (deadline)
      ready_next = 1'b0;
    else if (sync_next == SEEK || sync_next == COUNT)
      ready_next = 1'b1;
    else
      ready_next = (slot_next == SLOT_MUX) && (outstanding_next != 2'd0);

    // disabling drops the requests and the slot in progress
    if (!enable) begin
      sync_next        = WAITING;
      slot_next        = SLOT_MUX;
      position_next    = 6'd0;
      remaining_next   = 6'd0;
      outstanding_next = 2'd0;
      timer_next       = '0;
      ready_next       = 1'b0;
      count_null       = 1'b0;
      count_error      = 1'b0;
      count_resync     = 1'b0;
      count_discard    = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q        <= WAITING;
      slot_q        <= SLOT_MUX;
      position_q    <= 6'd0;
      remaining_q   <= 6'd0;
      outstanding_q <= 2'd0;
      timer_q       <= '0;
      ready_q       <= 1'b0;
    end else begin
      sync_q        <= sync_next;
      slot_q        <= slot_next;
      position_q    <= position_next;
      remaining_q   <= remaining_next;
      outstanding_q <= outstanding_next;
      timer_q       <= timer_next;
      ready_q       <= ready_next;
    end
  end

  assign ready = ready_q;

  // request and answer rules
  assert property (@(posedge clk)
                   enable && take && answers_request |-> outstanding_q != 2'd0)
    else $error("beat taken without a request");

  assert property (@(posedge clk)
                   enable && request && outstanding_q == 2'd3 |-> answered)
    else $error("more than three requests waiting");

  assert property (@(posedge clk)
                   enable && take && answers_request && outstanding_q == 2'd1 && !request
                   && sync_next != SEEK && sync_next != COUNT |-> !ready_next)
    else $error("ready did not fall on the edge that took the last requested beat");

  assert property (@(posedge clk)
                   emit_grant |-> head_generate && !(take && answers_request))
    else $error("answer emitted out of turn");

  assert property (@(posedge clk)
                   emit_urgent |-> emit_grant)
    else $error("urgent answer not granted in its cycle");

  assert property (@(posedge clk)
                   emit_urgent |=> ready || !enable)
    else $error("ready did not rise after an urgent answer");

endmodule
