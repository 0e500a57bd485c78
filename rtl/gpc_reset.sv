// Reset synchronisers, the core reset pipeline and the resets seen across domains
module gpc_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       walker_rst_n,
  output logic       top_rst_n,
  output logic       ring_node_rst_n,
  output logic       core_rst_n_at_ring,
  output logic       ring_rst_n_at_core
);

  logic core_sync_n;
  logic core_stage_n;

  // Core reset
  gpc_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_core_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
  end

  // The last stage has one copy per partition and one for the top, so every
  // copy can sit beside its loads while all of them keep the same depth.
  (* keep *) logic [3:0] slice_stage_n;
  (* keep *) logic       walker_stage_n;
  (* keep *) logic       top_stage_n;

  always_ff @(posedge clk) begin
    slice_stage_n <= {4{core_stage_n}};
    walker_stage_n <= core_stage_n;
    top_stage_n <= core_stage_n;
  end

  assign slice_rst_n = slice_stage_n;
  assign walker_rst_n = walker_stage_n;
  assign top_rst_n = top_stage_n;

  // Ring reset
  gpc_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(ring_rst_n),
    .q(ring_node_rst_n)
  );

  // Each domain's reset as seen by the other
  gpc_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_core_to_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(top_stage_n),
    .q(core_rst_n_at_ring)
  );

  gpc_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_ring_to_core_sync (
    .clk(clk),
    .rst(1'b0),
    .d(ring_node_rst_n),
    .q(ring_rst_n_at_core)
  );

endmodule
