// Core half of the register crossing. The fabric side holds a command (a
// channel's whole configuration, or a core register to read) and raises a
// request level; we synchronize the request, copy the held command, load the
// shadows or sample the register, and raise the acknowledge until the request
// falls again. A command can also carry a second channel's push, which goes on
// the load bus in the cycle of a read's sample or in the cycle after a write's
// own load.
module top_crossing
  import eqam_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,

  // fabric side, held while the request is high
  input  logic                 request,
  input  logic                 command_read,
  input  logic [7:0]           command_index,
  input  logic [36:0]          command_payload,
  input  logic                 command_push_valid,
  input  logic [CHAN_BITS-1:0] command_push_index,
  input  logic [36:0]          command_push_payload,
  output logic                 acknowledge,
  output logic [31:0]          read_data,

  // core register read
  output logic [7:0]           read_index,
  input  logic [31:0]          read_value,

  // shadow load bus
  output logic                 load_valid,
  output logic [CHAN_BITS-1:0] load_chan,
  output logic [36:0]          load_payload,

  output logic                 core_up
);

  typedef enum logic [1:0] {
    IDLE,
    ACT,
    PUSH,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        read_q;
  logic [7:0]  index_q;
  logic [36:0] payload_q;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      read_q       <= 1'b0;
      index_q      <= '0;
      payload_q    <= '0;
      acknowledge  <= 1'b0;
      load_valid   <= 1'b0;
      load_chan    <= '0;
      load_payload <= '0;
    end else begin
      load_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            read_q    <= command_read;
            index_q   <= command_index;
            payload_q <= command_payload;
            state     <= ACT;
          end
        end
        ACT: begin
          if (read_q) begin
            load_valid <= command_push_valid;
            if (command_push_valid) begin
              load_chan    <= command_push_index;
              load_payload <= command_push_payload;
            end
            state <= DONE;
          end else begin
            load_valid   <= 1'b1;
            load_chan    <= index_q[CHAN_BITS-1:0];
            load_payload <= payload_q;
            state        <= PUSH;
          end
          acknowledge <= 1'b1;
        end
        // The fabric changes its command only after the acknowledge has
        // fallen, so the push slot is still held one cycle after it rose.
        // The bus keeps the last load while the slot is empty, because with
        // scan_en high every shadow takes whatever the bus carries.
        PUSH: begin
          load_valid <= command_push_valid;
          if (command_push_valid) begin
            load_chan    <= command_push_index;
            load_payload <= command_push_payload;
          end
          state <= DONE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  assign read_index = index_q;

  // Read data has no reset. The fabric can still take an answered read for a
  // cycle or two after the core reset starts, and it must then get the value
  // sampled before the reset rather than a cleared or half-cleared word.
  always_ff @(posedge clk) begin
    if (state == ACT && read_q)
      read_data <= read_value;
  end

  // core_up tells the fabric side that the core is out of reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

endmodule
