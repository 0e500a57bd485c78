// Range invalidation engine. It takes one invalidation at a time, sends it to
// the walker with a new sequence bit, and acknowledges once the walker and all
// four slices report that bit as done. An empty range is acknowledged without
// a command, and then the sequence bit is left as it was.
module gpc_inv_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        inv_req_valid,
  output logic        inv_req_ready,
  input  logic [39:0] inv_req_base,
  input  logic [39:0] inv_req_last,
  output logic        inv_ack_valid,
  input  logic        inv_ack_ready,
  output logic        inv_cmd_valid,
  input  logic        inv_cmd_ready,
  output logic [39:0] inv_cmd_base,
  output logic [39:0] inv_cmd_last,
  output logic        inv_cmd_seq,
  input  logic [3:0]  slice_inv_done,
  input  logic        walker_inv_done
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_COMMAND,
    STATE_WAIT,
    STATE_ACK
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic        ack_valid_q;
  logic        command_valid_q;
  logic        sequence_q;
  logic        accept;
  logic [39:0] base_q;
  logic [39:0] last_q;
  logic        all_done;

  assign accept = inv_req_valid && ready_q;

  // Port registers stay on ungated clock branches, so the range register
  // loads through an enable rather than a clock gate.
  always_ff @(posedge clk) begin
    if (accept) begin
      base_q <= inv_req_base;
      last_q <= inv_req_last;
    end
  end

  assign all_done = (slice_inv_done == {4{sequence_q}}) && (walker_inv_done == sequence_q);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      ready_q <= 1'b0;
      ack_valid_q <= 1'b0;
      command_valid_q <= 1'b0;
      sequence_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          ready_q <= !accept;
          if (accept) begin
            state_q <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (last_q < base_q) begin
            state_q <= STATE_ACK;
            ack_valid_q <= 1'b1;
          end else begin
            state_q <= STATE_COMMAND;
            command_valid_q <= 1'b1;
            sequence_q <= !sequence_q;
          end
        end
        STATE_COMMAND: begin
          if (inv_cmd_ready) begin
            state_q <= STATE_WAIT;
            command_valid_q <= 1'b0;
          end
        end
        STATE_WAIT: begin
          if (all_done) begin
            state_q <= STATE_ACK;
            ack_valid_q <= 1'b1;
          end
        end
        STATE_ACK: begin
          if (inv_ack_ready) begin
            state_q <= STATE_IDLE;
            ack_valid_q <= 1'b0;
            ready_q <= 1'b1;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign inv_req_ready = ready_q;
  assign inv_ack_valid = ack_valid_q;
  assign inv_cmd_valid = command_valid_q;
  assign inv_cmd_base = base_q;
  assign inv_cmd_last = last_q;
  assign inv_cmd_seq = sequence_q;

endmodule
