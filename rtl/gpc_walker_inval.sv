// Invalidation command: range compare, walk marks, walk-cache clear, done flag
module gpc_walker_inval
  import gpc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Command port
  input  logic                            inv_cmd_valid,
  output logic                            inv_cmd_ready,
  input  logic [GRANULE_BITS-1:0]         inv_cmd_base,
  input  logic [GRANULE_BITS-1:0]         inv_cmd_last,
  input  logic                            inv_cmd_seq,
  output logic                            inv_done,

  // Walks
  input  logic [WALKS-1:0]                busy,
  input  logic [WALKS-1:0][LINE_BITS-1:0] line,
  input  logic                            emit_valid,
  input  logic [3:0]                      emit_slot,
  input  logic                            emit_last,

  // Actions
  output logic                            hold,
  output logic                            apply,
  output logic [WALKS-1:0]                in_range,
  output logic [127:0]                    sets,
  output logic [GRANULE_BITS-1:0]         base,
  output logic [GRANULE_BITS-1:0]         last,
  output logic                            seq
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RANGE = 3'd1;
  localparam logic [2:0] MASK = 3'd2;
  localparam logic [2:0] APPLY = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic             port_valid;
  logic             port_taken;
  logic             accept;
  logic [2:0]       state;
  logic             not_empty;
  logic [WALKS-1:0] overlap;
  logic [6:0]       first_set;
  logic [6:0]       last_set;
  logic             all_sets;
  logic [21:0]      index_span;
  logic [127:0]     sets_next;
  logic [WALKS-1:0] waiting;
  logic [WALKS-1:0] finished;

  // Port register. Ready is raised for single cycles, because a transfer is
  // seen only a cycle later and a second command must not slip in behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= inv_cmd_valid;
      port_taken <= inv_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_cmd_ready) begin
      base <= inv_cmd_base;
      last <= inv_cmd_last;
      seq <= inv_cmd_seq;
    end
  end

  assign accept = port_valid && port_taken;

  // Range against every walk's 128 granules
  assign index_span = last[39:18] - base[39:18];

  for (genvar s = 0; s < WALKS; s++) begin : g_overlap
    assign overlap[s] = (line[s] >= base[39:7]) && (line[s] <= last[39:7]);
  end

  // Walk-cache sets touched, a circular range of level-0 indices
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      if (all_sets) begin
        sets_next[s] = not_empty;
      end else if (first_set <= last_set) begin
        sets_next[s] = not_empty && (7'(s) >= first_set) && (7'(s) <= last_set);
      end else begin
        sets_next[s] = not_empty && ((7'(s) >= first_set) || (7'(s) <= last_set));
      end
    end
  end

  assign finished = emit_valid && emit_last ? (WALKS'(1) << emit_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      inv_cmd_ready <= 1'b0;
      inv_done <= 1'b0;
      waiting <= '0;
    end else begin
      inv_cmd_ready <= (state == IDLE) && !inv_cmd_ready && !accept;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          state <= MASK;
        end
        MASK: begin
          state <= APPLY;
        end
        APPLY: begin
          waiting <= busy & in_range;
          state <= DRAIN;
        end
        default: begin
          waiting <= waiting & ~finished;
          if (waiting == '0) begin
            inv_done <= seq;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RANGE) begin
      not_empty <= (last >= base);
      in_range <= overlap;
      first_set <= base[24:18];
      last_set <= last[24:18];
      all_sets <= (index_span >= 22'd127);
    end
    if (state == MASK) begin
      sets <= sets_next;
      in_range <= in_range & {WALKS{not_empty}};
    end
  end

  assign hold = (state == RANGE) || (state == MASK) || (state == APPLY);
  assign apply = (state == APPLY);

endmodule
