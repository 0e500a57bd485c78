// Fill stream register with one copy for each slice
module gpc_broadcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fill_valid,
  input  logic              fill_inv,
  input  logic [32:0]       fill_line,
  input  logic [1:0]        fill_beat,
  input  logic              fill_all,
  input  logic              fill_error,
  input  logic              fill_stale,
  input  logic [127:0]      fill_data,
  output logic [3:0]        bcast_valid,
  output logic [3:0]        bcast_inv,
  output logic [3:0][32:0]  bcast_line,
  output logic [3:0][1:0]   bcast_beat,
  output logic [3:0]        bcast_all,
  output logic [3:0]        bcast_error,
  output logic [3:0]        bcast_stale,
  output logic [3:0][127:0] bcast_data
);

  // The four copies always hold the same values. They exist so that each can
  // be placed beside its slice, which splits the 128-bit fan-out into two
  // register stages. keep stops synthesis from merging them.
  for (genvar s = 0; s < 4; s++) begin : g_copy
    logic payload_clk;

    (* keep *) logic         valid_q;
    (* keep *) logic         inv_q;
    (* keep *) logic [32:0]  line_q;
    (* keep *) logic [1:0]   beat_q;
    (* keep *) logic         all_q;
    (* keep *) logic         error_q;
    (* keep *) logic         stale_q;
    (* keep *) logic [127:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= fill_valid;
      end
    end

    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(fill_valid),
      .scan_en(scan_en),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      inv_q <= fill_inv;
      line_q <= fill_line;
      beat_q <= fill_beat;
      all_q <= fill_all;
      error_q <= fill_error;
      stale_q <= fill_stale;
      data_q <= fill_data;
    end

    assign bcast_valid[s] = valid_q;
    assign bcast_inv[s] = inv_q;
    assign bcast_line[s] = line_q;
    assign bcast_beat[s] = beat_q;
    assign bcast_all[s] = all_q;
    assign bcast_error[s] = error_q;
    assign bcast_stale[s] = stale_q;
    assign bcast_data[s] = data_q;
  end

endmodule
