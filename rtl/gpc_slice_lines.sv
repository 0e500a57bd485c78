// Miss queue: one entry per table line in flight, with its line request
module gpc_slice_lines #(
  parameter int ENTRIES = gpc_pkg::LINE_ENTRIES,
  parameter int INDEX_BITS = $clog2(ENTRIES),
  parameter int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  request_valid,
  input  logic [32:0]           request_line,
  output logic [INDEX_BITS-1:0] request_index,

  input  logic                  beat_fill,
  input  logic [32:0]           beat_line,
  input  logic [1:0]            beat_number,
  input  logic                  beat_all,
  input  logic                  beat_stale,
  output logic [ENTRIES-1:0]    accept,

  input  logic                  inv_valid,
  input  logic [32:0]           inv_first,
  input  logic [32:0]           inv_last,

  output logic                  miss_valid,
  input  logic                  miss_ready,
  output logic [32:0]           miss_line,

  output logic [COUNT_BITS-1:0] free_count
);

  // Control state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] stale_q;
  logic [ENTRIES-1:0] waiting_q;
  logic [3:0]         mask_q [ENTRIES];

  // Payload
  logic [32:0]        line_q [ENTRIES];

  logic [ENTRIES-1:0] join_match;
  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] complete;
  logic [3:0]         beat_bits;
  logic               join_found;
  logic [INDEX_BITS-1:0] join_index;
  logic [INDEX_BITS-1:0] free_index;

  // Request register state
  logic                  loaded_q;
  logic [INDEX_BITS-1:0] miss_index_q;
  logic [INDEX_BITS-1:0] send_index;
  logic                  send_any;

  // Join a fresh entry that has seen no beat
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      join_match[j] = valid_q[j] && !stale_q[j] && (mask_q[j] == 4'b0000) && (line_q[j] == request_line);
    end
  end

  assign join_found = |join_match;

  always_comb begin
    join_index = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      join_index = join_index | (join_match[j] ? INDEX_BITS'(j) : '0);
    end
  end

  // Free entry pick
  always_comb begin
    logic found;
    found = 1'b0;
    free_pick = '0;
    free_index = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (!valid_q[j] && !found) begin
        free_pick[j] = 1'b1;
        free_index = INDEX_BITS'(j);
        found = 1'b1;
      end
    end
  end

  assign alloc_select = (request_valid && !join_found) ? free_pick : '0;

  // Credits leave a free line entry for every miss
  always @(posedge clk) begin
    if (rst_n) begin
      line_room: assert (!request_valid || join_found || (free_pick != '0));
    end
  end
  assign request_index = join_found ? join_index : free_index;

  always_comb begin
    free_count = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      free_count = free_count + COUNT_BITS'(!valid_q[j]);
    end
  end

  // Beat acceptance
  assign beat_bits = beat_all ? 4'b1111 : (4'b0001 << beat_number);

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      accept[j] = beat_fill && valid_q[j] && (line_q[j] == beat_line) && (stale_q[j] || !beat_stale);
      complete[j] = accept[j] && ((mask_q[j] | beat_bits) == 4'b1111);
    end
  end

  // Line addresses
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_select[j]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[j])
    );

    logic [32:0] line;

    always_ff @(posedge entry_clk[j]) begin
      line <= request_line;
    end

    assign line_q[j] = line;
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      stale_q <= '0;
      waiting_q <= '0;
      for (int j = 0; j < ENTRIES; j++) begin
        mask_q[j] <= 4'b0000;
      end
    end else begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (alloc_select[j]) begin
          valid_q[j] <= 1'b1;
          stale_q[j] <= 1'b0;
          waiting_q[j] <= 1'b1;
          mask_q[j] <= 4'b0000;
        end else if (complete[j]) begin
          valid_q[j] <= 1'b0;
          waiting_q[j] <= 1'b0;
        end else begin
          if (accept[j]) begin
            mask_q[j] <= mask_q[j] | beat_bits;
          end
          if (inv_valid && valid_q[j] && (line_q[j] >= inv_first) && (line_q[j] <= inv_last)) begin
            stale_q[j] <= 1'b1;
          end
          // Cleared a cycle after the request register took it, so that
          // miss_ready only selects hold or load there
          if (loaded_q && (miss_index_q == INDEX_BITS'(j))) begin
            waiting_q[j] <= 1'b0;
          end
        end
      end
    end
  end

  // Next request, skipping the one already in the request register
  always_comb begin
    logic found;
    found = 1'b0;
    send_index = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (valid_q[j] && waiting_q[j] && !(miss_valid && (miss_index_q == INDEX_BITS'(j))) && !found) begin
        send_index = INDEX_BITS'(j);
        found = 1'b1;
      end
    end
    send_any = found;
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_line <= '0;
      miss_index_q <= '0;
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= send_any && (!miss_valid || miss_ready);
      if (!miss_valid || miss_ready) begin
        miss_valid <= send_any;
      end
      if ((!miss_valid || miss_ready) && send_any) begin
        miss_line <= line_q[send_index];
        miss_index_q <= send_index;
      end
    end
  end

endmodule
