// Fill stream: beat handling, uniform fills, the invalidation command and
// the fill port register
module gpc_walker_fill
  import gpc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Beat buffer head
  input  logic                                head_valid,
  input  logic [3:0]                          head_slot,
  input  logic                                head_level0,
  input  logic                                head_level1,
  input  logic                                head_error,
  input  logic [127:0]                        head_data,
  output logic                                head_pop,

  // Slots
  input  logic [WALKS-1:0]                    uniform_request,
  input  logic [WALKS-1:0]                    stale,
  input  logic [WALKS-1:0]                    no_install,
  input  logic [WALKS-1:0][1:0]               beat_count,
  input  logic [WALKS-1:0][LINE_BITS-1:0]     line,
  input  logic [WALKS-1:0][3:0]               gpi,
  input  logic [WALKS-1:0]                    error,

  // Level-0 entry to the slot
  output logic                                level0_valid,
  output logic [3:0]                          level0_slot,
  output logic                                level0_table,
  output logic [GRANULE_BITS-1:0]             level0_base,
  output logic [3:0]                          level0_gpi,
  output logic                                level0_error,

  // Walk-cache install
  output logic                                install_valid,
  output logic [6:0]                          install_set,
  output logic [63:0]                         install_word,

  // Item sent
  output logic                                emit_valid,
  output logic [3:0]                          emit_slot,
  output logic                                emit_last,

  // Invalidation command
  input  logic                                inv_apply,
  input  logic [GRANULE_BITS-1:0]             inv_base,
  input  logic [GRANULE_BITS-1:0]             inv_last,
  input  logic                                inv_seq,

  // Fill port
  output logic                                fill_valid,
  output logic                                fill_inv,
  output logic [LINE_BITS-1:0]                fill_line,
  output logic [1:0]                          fill_beat,
  output logic                                fill_all,
  output logic                                fill_error,
  output logic                                fill_stale,
  output logic [127:0]                        fill_data
);

  logic                    uniform_found;
  logic [3:0]              uniform_slot;
  logic                    beat_ready;
  logic                    uniform_ready;
  logic                    grant_beat;
  logic                    grant_uniform;
  logic                    prefer_uniform;
  logic                    fill_load;
  logic [LINE_BITS-1:0]    head_line;
  logic                    entry_high;
  logic [3:0]              entry_type;
  logic [3:0]              entry_gpi;
  logic [GRANULE_BITS-1:0] entry_base;

  gpc_walker_pick #(
    .WIDTH(WALKS)
  ) u_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(uniform_request),
    .advance(grant_uniform),
    .found(uniform_found),
    .index(uniform_slot)
  );

  // Level-0 entry, in the half picked by address bit 3 = PA[30]
  assign head_line = line[head_slot];
  assign entry_high = head_line[11];
  assign entry_type = entry_high ? head_data[67:64] : head_data[3:0];
  assign entry_gpi = entry_high ? head_data[71:68] : head_data[7:4];
  assign entry_base = entry_high ? head_data[115:76] : head_data[51:12];

  assign level0_valid = head_valid && head_level0;
  assign level0_slot = head_slot;
  assign level0_table = !head_error && (entry_type == L0_TABLE);
  assign level0_base = entry_base;
  assign level0_error = head_error;
  assign level0_gpi = (!head_error && (entry_type == L0_BLOCK)) ? entry_gpi : GPI_NO_ACCESS;

  // Install word: tag, type, GPI and table base
  assign install_valid = level0_valid && !head_error && !no_install[head_slot] && !inv_apply;
  assign install_set = head_line[17:11];
  assign install_word = {1'b0, entry_base, entry_gpi, entry_type, head_line[32:18]};

  // The command goes first. Beats and uniform fills alternate while both wait.
  assign beat_ready = head_valid && head_level1 && !inv_apply;
  assign uniform_ready = uniform_found && !inv_apply;
  assign grant_beat = beat_ready && !(uniform_ready && prefer_uniform);
  assign grant_uniform = uniform_ready && !grant_beat;

  assign head_pop = head_valid && (!head_level1 || grant_beat);

  assign emit_valid = grant_beat || grant_uniform;
  assign emit_slot = grant_beat ? head_slot : uniform_slot;
  assign emit_last = grant_uniform || (beat_count[head_slot] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_uniform <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if (grant_beat) begin
        prefer_uniform <= 1'b1;
      end else if (grant_uniform) begin
        prefer_uniform <= 1'b0;
      end
      fill_valid <= fill_load;
    end
  end

  // Fill port register, on the ungated clock like every port register.
  // The flags reset, so that no output but the line and data is unknown.
  assign fill_load = inv_apply || emit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_inv <= 1'b0;
      fill_beat <= 2'd0;
      fill_all <= 1'b0;
      fill_error <= 1'b0;
      fill_stale <= 1'b0;
    end else if (inv_apply) begin
      fill_inv <= 1'b1;
      fill_beat <= 2'd0;
      fill_all <= 1'b0;
      fill_error <= 1'b0;
      fill_stale <= 1'b0;
    end else if (grant_beat) begin
      fill_inv <= 1'b0;
      fill_beat <= beat_count[head_slot];
      fill_all <= 1'b0;
      fill_error <= head_error;
      fill_stale <= stale[head_slot];
    end else if (grant_uniform) begin
      fill_inv <= 1'b0;
      fill_beat <= 2'd0;
      fill_all <= 1'b1;
      fill_error <= error[uniform_slot];
      fill_stale <= stale[uniform_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (inv_apply) begin
      fill_line <= '0;
      fill_data <= {47'd0, inv_seq, inv_last, inv_base};
    end else if (grant_beat) begin
      fill_line <= head_line;
      fill_data <= head_data;
    end else if (grant_uniform) begin
      fill_line <= line[uniform_slot];
      fill_data <= {32{gpi[uniform_slot]}};
    end
  end

endmodule
