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
  localparam int COMPARES = 2;
  localparam int GROUPS = WALKS / COMPARES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic             port_valid;
  logic             port_taken;
  logic             accept;
  logic [2:0]       state;
  logic             not_empty;
  logic [GROUP_BITS-1:0] group;
  logic [COMPARES-1:0]   overlap;
  logic [6:0]       first_set;
  logic [6:0]       last_set;
  logic             all_sets;
  logic [21:0]      index_span;
  logic [7:0]       high_above_first;
  logic [7:0]       high_at_first;
  logic [7:0]       high_below_last;
  logic [7:0]       high_at_last;
  logic [15:0]      low_from_first;
  logic [15:0]      low_to_last;
  logic [127:0]     from_first;
  logic [127:0]     to_last;
  logic             wrapped;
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

  assign index_span = last[39:18] - base[39:18];

  // Range against every walk's 128 granules. Two walks are compared a
  // cycle, because invalidations are rare and the compares are wide.
  for (genvar j = 0; j < COMPARES; j++) begin : g_overlap
    logic [LINE_BITS-1:0] walk_line;

    assign walk_line = line[(int'(group) * COMPARES) + j];
    assign overlap[j] = (walk_line >= base[39:7]) && (walk_line <= last[39:7]);
  end

  // Walk-cache sets touched, a circular range of level-0 indices. Each
  // bound is compared in two parts, the upper 3 and the lower 4 bits of the
  // set number, so that 128 sets share 16 small compares.
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      high_above_first[h] = 3'(h) > first_set[6:4];
      high_at_first[h] = 3'(h) == first_set[6:4];
      high_below_last[h] = 3'(h) < last_set[6:4];
      high_at_last[h] = 3'(h) == last_set[6:4];
    end
    for (int l = 0; l < 16; l++) begin
      low_from_first[l] = 4'(l) >= first_set[3:0];
      low_to_last[l] = 4'(l) <= last_set[3:0];
    end
  end

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      from_first[s] = high_above_first[s / 16] || (high_at_first[s / 16] && low_from_first[s % 16]);
      to_last[s] = high_below_last[s / 16] || (high_at_last[s / 16] && low_to_last[s % 16]);
    end
  end

  assign wrapped = first_set > last_set;

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      if (all_sets) begin
        sets_next[s] = not_empty;
      end else if (wrapped) begin
        sets_next[s] = not_empty && (from_first[s] || to_last[s]);
      end else begin
        sets_next[s] = not_empty && from_first[s] && to_last[s];
      end
    end
  end

  assign finished = emit_valid && emit_last ? (WALKS'(1) << emit_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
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
          group <= group + 1'b1;
          if (group == GROUP_BITS'(GROUPS - 1)) begin
            state <= MASK;
          end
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
      // Each group is written through a constant slice. A variable slice
      // is written out by Yosys as a part-select at a negative index, and
      // the netlist simulations read that wrongly.
      for (int k = 0; k < GROUPS; k++) begin
        if (group == GROUP_BITS'(k)) begin
          in_range[k * COMPARES +: COMPARES] <= overlap;
        end
      end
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
