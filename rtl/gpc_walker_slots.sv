// Walk table: one slot per AXI ID, with merge and allocation of line requests
module gpc_walker_slots
  import gpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Intake head
  input  logic                                 head_valid,
  input  logic [LINE_BITS-1:0]                 head_line,
  input  logic                                 hold,
  output logic                                 head_pop,

  // New walk into the lookup pipeline
  output logic                                 lookup_valid,
  output logic [3:0]                           lookup_slot,
  output logic [LINE_BITS-1:0]                 lookup_line,

  // Walk-cache result
  input  logic                                 result_valid,
  input  logic [3:0]                           result_slot,
  input  logic                                 result_miss,
  input  logic                                 result_table,
  input  logic [GRANULE_BITS-1:0]              result_base,
  input  logic [3:0]                           result_gpi,
  input  logic                                 result_error,

  // Read issued
  input  logic                                 issue_valid,
  input  logic [3:0]                           issue_slot,

  // Level-0 entry returned
  input  logic                                 level0_valid,
  input  logic [3:0]                           level0_slot,
  input  logic                                 level0_table,
  input  logic [GRANULE_BITS-1:0]              level0_base,
  input  logic [3:0]                           level0_gpi,
  input  logic                                 level0_error,

  // Fill item sent
  input  logic                                 emit_valid,
  input  logic [3:0]                           emit_slot,
  input  logic                                 emit_last,

  // Invalidation marks
  input  logic                                 inv_apply,
  input  logic [WALKS-1:0]                     inv_in_range,

  // Slot state
  output logic [WALKS-1:0]                     busy,
  output logic [WALKS-1:0]                     issue_request,
  output logic [WALKS-1:0]                     issue_level1,
  output logic [WALKS-1:0]                     uniform_request,
  output logic [WALKS-1:0]                     wait_level0,
  output logic [WALKS-1:0]                     wait_level1,
  output logic [WALKS-1:0]                     stale,
  output logic [WALKS-1:0]                     no_install,
  output logic [WALKS-1:0][1:0]                beat_count,
  output logic [WALKS-1:0][LINE_BITS-1:0]      line,
  output logic [WALKS-1:0][GRANULE_BITS-1:0]   table_base,
  output logic [WALKS-1:0][3:0]                gpi,
  output logic [WALKS-1:0]                     error
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] LEVEL0_REQUEST = 3'd2;
  localparam logic [2:0] LEVEL0_WAIT = 3'd3;
  localparam logic [2:0] LEVEL1_REQUEST = 3'd4;
  localparam logic [2:0] LEVEL1_WAIT = 3'd5;
  localparam logic [2:0] UNIFORM = 3'd6;

  logic [WALKS-1:0][2:0] phase;
  logic [WALKS-1:0]      forwarded;
  logic [WALKS-1:0]      match;
  logic                  merge;
  logic                  free_found;
  logic [3:0]            free_slot;
  logic                  go;
  logic                  allocate;

  // Merge or allocate
  for (genvar s = 0; s < WALKS; s++) begin : g_match
    assign match[s] = busy[s] && !stale[s] && !forwarded[s] && (line[s] == head_line);
  end

  always_comb begin
    free_slot = 4'd0;
    for (int s = WALKS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign merge = |match;
  assign free_found = !(&busy);
  assign go = head_valid && !hold;
  assign head_pop = go && (merge || free_found);
  assign allocate = go && !merge && free_found;
  assign lookup_valid = allocate;
  assign lookup_slot = free_slot;
  assign lookup_line = head_line;

  // Slots
  for (genvar s = 0; s < WALKS; s++) begin : g_slot
    logic                    take;
    logic                    result_here;
    logic                    level0_here;
    logic                    issue_here;
    logic                    emit_here;
    logic                    payload_load;
    logic                    line_clk;
    logic                    payload_clk;
    logic [2:0]              result_phase;
    logic [2:0]              level0_phase;
    logic [LINE_BITS-1:0]    stored_line;
    logic [GRANULE_BITS-1:0] stored_base;
    logic [3:0]              stored_gpi;
    logic                    stored_error;

    assign take = allocate && (free_slot == 4'(s));
    assign result_here = result_valid && (result_slot == 4'(s));
    assign level0_here = level0_valid && (level0_slot == 4'(s));
    assign issue_here = issue_valid && (issue_slot == 4'(s));
    assign emit_here = emit_valid && (emit_slot == 4'(s));
    assign payload_load = result_here || level0_here;

    assign result_phase = result_miss ? LEVEL0_REQUEST : (result_table ? LEVEL1_REQUEST : UNIFORM);
    assign level0_phase = level0_table ? LEVEL1_REQUEST : UNIFORM;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[s] <= IDLE;
        stale[s] <= 1'b0;
        no_install[s] <= 1'b0;
        forwarded[s] <= 1'b0;
        beat_count[s] <= 2'd0;
      end else begin
        if (take) begin
          phase[s] <= LOOKUP;
        end else if (result_here) begin
          phase[s] <= result_phase;
        end else if (issue_here) begin
          phase[s] <= (phase[s] == LEVEL1_REQUEST) ? LEVEL1_WAIT : LEVEL0_WAIT;
        end else if (level0_here) begin
          phase[s] <= level0_phase;
        end else if (emit_here && emit_last) begin
          phase[s] <= IDLE;
        end

        if (take) begin
          beat_count[s] <= 2'd0;
        end else if (emit_here) begin
          beat_count[s] <= beat_count[s] + 2'd1;
        end

        if (take) begin
          forwarded[s] <= 1'b0;
        end else if (emit_here) begin
          forwarded[s] <= 1'b1;
        end

        if (take) begin
          stale[s] <= 1'b0;
        end else if (inv_apply && busy[s] && inv_in_range[s]) begin
          stale[s] <= 1'b1;
        end

        if (take) begin
          no_install[s] <= 1'b0;
        end else if (inv_apply && busy[s]) begin
          no_install[s] <= 1'b1;
        end
      end
    end

    // Line
    gpc_clock_gate u_line_gate (
      .clk(clk),
      .enable(take),
      .scan_en(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored_line <= head_line;
    end

    assign line[s] = stored_line;

    // Table base or uniform GPI
    gpc_clock_gate u_payload_gate (
      .clk(clk),
      .enable(payload_load),
      .scan_en(scan_en),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (result_here) begin
        stored_base <= result_base;
        stored_gpi <= result_gpi;
        stored_error <= result_error;
      end else begin
        stored_base <= level0_base;
        stored_gpi <= level0_gpi;
        stored_error <= level0_error;
      end
    end

    assign table_base[s] = stored_base;
    assign gpi[s] = stored_gpi;
    assign error[s] = stored_error;

    assign busy[s] = (phase[s] != IDLE);
    assign issue_request[s] = (phase[s] == LEVEL0_REQUEST) || (phase[s] == LEVEL1_REQUEST);
    assign issue_level1[s] = (phase[s] == LEVEL1_REQUEST);
    assign uniform_request[s] = (phase[s] == UNIFORM);
    assign wait_level0[s] = (phase[s] == LEVEL0_WAIT);
    assign wait_level1[s] = (phase[s] == LEVEL1_WAIT);
  end

endmodule
