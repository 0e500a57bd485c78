// GPT walker. Line requests from the slices are merged into a fresh walk of
// the same line or start a new one in one of 16 slots, whose number is also
// the AXI ID. Each walk looks up its level-0 entry in a two-way walk cache,
// reads the entry or the 64-byte level-1 line over AXI, and sends four beats
// or one uniform beat on the fill stream, where invalidation commands are
// queued in order with them.
module gpc_walker
  import gpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]              scan_out,

  // Line requests
  input  logic                    walk_req_valid,
  output logic                    walk_req_ready,
  input  logic [LINE_BITS-1:0]    walk_req_line,

  // Fill stream
  output logic                    fill_valid,
  output logic                    fill_inv,
  output logic [LINE_BITS-1:0]    fill_line,
  output logic [1:0]              fill_beat,
  output logic                    fill_all,
  output logic                    fill_error,
  output logic                    fill_stale,
  output logic [127:0]            fill_data,

  // Invalidation
  input  logic                    inv_cmd_valid,
  output logic                    inv_cmd_ready,
  input  logic [GRANULE_BITS-1:0] inv_cmd_base,
  input  logic [GRANULE_BITS-1:0] inv_cmd_last,
  input  logic                    inv_cmd_seq,
  output logic                    inv_done,

  // Configuration
  input  logic [GRANULE_BITS-1:0] cfg_gpt_base,
  input  logic [5:0]              cfg_pps,

  // AXI4 read port
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [PA_BITS-1:0]      axi_araddr,
  output logic [3:0]              axi_arid,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  output logic                    axi_arlock,
  output logic [3:0]              axi_arcache,
  output logic [2:0]              axi_arprot,
  output logic [3:0]              axi_arqos,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [127:0]            axi_rdata,
  input  logic [3:0]              axi_rid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast
  // verilator lint_on UNUSEDSIGNAL
);

  // Configuration registers
  logic [GRANULE_BITS-1:0] gpt_base;
  logic [5:0]              pps;
  logic [LINE_BITS-1:0]    outside_mask;

  // Intake
  logic                 head_valid;
  logic [LINE_BITS-1:0] head_line;
  logic                 head_pop;

  // Walk table
  logic                                busy;
  logic [WALKS-1:0]                    slot_busy;
  logic [WALKS-1:0]                    issue_request;
  logic [WALKS-1:0]                    issue_level1;
  logic [WALKS-1:0]                    uniform_request;
  logic [WALKS-1:0]                    wait_level0;
  logic [WALKS-1:0]                    wait_level1;
  logic [WALKS-1:0]                    stale;
  logic [WALKS-1:0]                    no_install;
  logic [WALKS-1:0][1:0]               beat_count;
  logic [WALKS-1:0][LINE_BITS-1:0]     line;
  logic [WALKS-1:0][GRANULE_BITS-1:0]  table_base;
  logic [WALKS-1:0][3:0]               gpi;
  logic [WALKS-1:0]                    error;

  // Lookup
  logic                    lookup_valid;
  logic [3:0]              lookup_slot;
  logic [LINE_BITS-1:0]    lookup_line;
  logic                    result_valid;
  logic [3:0]              result_slot;
  logic                    result_miss;
  logic                    result_table;
  logic [GRANULE_BITS-1:0] result_base;
  logic [3:0]              result_gpi;
  logic                    result_error;
  logic                    install_hold;

  // Read issue
  logic       issue_valid;
  logic [3:0] issue_slot;

  // Beats
  logic         beat_valid;
  logic [3:0]   beat_slot;
  logic         beat_level0;
  logic         beat_level1;
  logic         beat_error;
  logic [127:0] beat_data;
  logic         beat_pop;

  // Fill
  logic                    level0_valid;
  logic [3:0]              level0_slot;
  logic                    level0_table;
  logic [GRANULE_BITS-1:0] level0_base;
  logic [3:0]              level0_gpi;
  logic                    level0_error;
  logic                    install_valid;
  logic [6:0]              install_set;
  logic [63:0]             install_word;
  logic                    emit_valid;
  logic [3:0]              emit_slot;
  logic                    emit_last;

  // Invalidation
  logic                    inv_hold;
  logic                    inv_apply;
  logic [WALKS-1:0]        inv_in_range;
  logic [127:0]            inv_sets;
  logic [GRANULE_BITS-1:0] inv_base;
  logic [GRANULE_BITS-1:0] inv_last;
  logic                    inv_seq;

  assign scan_out = 2'b00;

  // Fixed AR fields
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b001;
  assign axi_arqos = 4'b0000;

  // Configuration. A line is outside the protected size when any of its
  // address bits PA[51:19] at or above PPS is set.
  always_ff @(posedge clk) begin
    gpt_base <= cfg_gpt_base;
    pps <= cfg_pps;
    for (int k = 0; k < LINE_BITS; k++) begin
      outside_mask[k] <= (k + 19) >= int'(pps);
    end
  end

  gpc_walker_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_line(walk_req_line),
    .head_valid(head_valid),
    .head_line(head_line),
    .head_pop(head_pop)
  );

  assign busy = inv_hold || install_hold;

  gpc_walker_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_line(head_line),
    .hold(busy),
    .head_pop(head_pop),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_line(lookup_line),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_miss(result_miss),
    .result_table(result_table),
    .result_base(result_base),
    .result_gpi(result_gpi),
    .result_error(result_error),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .level0_valid(level0_valid),
    .level0_slot(level0_slot),
    .level0_table(level0_table),
    .level0_base(level0_base),
    .level0_gpi(level0_gpi),
    .level0_error(level0_error),
    .emit_valid(emit_valid),
    .emit_slot(emit_slot),
    .emit_last(emit_last),
    .inv_apply(inv_apply),
    .inv_in_range(inv_in_range),
    .busy(slot_busy),
    .issue_request(issue_request),
    .issue_level1(issue_level1),
    .uniform_request(uniform_request),
    .wait_level0(wait_level0),
    .wait_level1(wait_level1),
    .stale(stale),
    .no_install(no_install),
    .beat_count(beat_count),
    .line(line),
    .table_base(table_base),
    .gpi(gpi),
    .error(error)
  );

  gpc_walker_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_line(lookup_line),
    .outside_mask(outside_mask),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_miss(result_miss),
    .result_table(result_table),
    .result_base(result_base),
    .result_gpi(result_gpi),
    .result_error(result_error),
    .install_valid(install_valid),
    .install_set(install_set),
    .install_word(install_word),
    .install_hold(install_hold),
    .inv_apply(inv_apply),
    .inv_sets(inv_sets)
  );

  gpc_walker_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_request(issue_request),
    .issue_level1(issue_level1),
    .line(line),
    .table_base(table_base),
    .gpt_base(gpt_base),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize)
  );

  gpc_walker_beats u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rerror(axi_rresp[1]),
    .wait_level0(wait_level0),
    .wait_level1(wait_level1),
    .head_valid(beat_valid),
    .head_slot(beat_slot),
    .head_level0(beat_level0),
    .head_level1(beat_level1),
    .head_error(beat_error),
    .head_data(beat_data),
    .head_pop(beat_pop)
  );

  gpc_walker_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(beat_valid),
    .head_slot(beat_slot),
    .head_level0(beat_level0),
    .head_level1(beat_level1),
    .head_error(beat_error),
    .head_data(beat_data),
    .head_pop(beat_pop),
    .uniform_request(uniform_request),
    .stale(stale),
    .no_install(no_install),
    .beat_count(beat_count),
    .line(line),
    .gpi(gpi),
    .error(error),
    .level0_valid(level0_valid),
    .level0_slot(level0_slot),
    .level0_table(level0_table),
    .level0_base(level0_base),
    .level0_gpi(level0_gpi),
    .level0_error(level0_error),
    .install_valid(install_valid),
    .install_set(install_set),
    .install_word(install_word),
    .emit_valid(emit_valid),
    .emit_slot(emit_slot),
    .emit_last(emit_last),
    .inv_apply(inv_apply),
    .inv_base(inv_base),
    .inv_last(inv_last),
    .inv_seq(inv_seq),
    .fill_valid(fill_valid),
    .fill_inv(fill_inv),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_all(fill_all),
    .fill_error(fill_error),
    .fill_stale(fill_stale),
    .fill_data(fill_data)
  );

  gpc_walker_inval u_inval (
    .clk(clk),
    .rst_n(rst_n),
    .inv_cmd_valid(inv_cmd_valid),
    .inv_cmd_ready(inv_cmd_ready),
    .inv_cmd_base(inv_cmd_base),
    .inv_cmd_last(inv_cmd_last),
    .inv_cmd_seq(inv_cmd_seq),
    .inv_done(inv_done),
    .busy(slot_busy),
    .line(line),
    .emit_valid(emit_valid),
    .emit_slot(emit_slot),
    .emit_last(emit_last),
    .hold(inv_hold),
    .apply(inv_apply),
    .in_range(inv_in_range),
    .sets(inv_sets),
    .base(inv_base),
    .last(inv_last),
    .seq(inv_seq)
  );

endmodule
