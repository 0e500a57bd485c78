// Pending-check buffer: misses waiting for their fill beat
module gpc_slice_pending #(
  parameter int ENTRIES = gpc_pkg::PENDING_ENTRIES,
  parameter int LINES = gpc_pkg::LINE_ENTRIES,
  parameter int INDEX_BITS = $clog2(ENTRIES),
  parameter int LINE_INDEX_BITS = $clog2(LINES),
  parameter int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       alloc_valid,
  input  logic [39:0]                alloc_granule,
  input  logic [1:0]                 alloc_world,
  input  logic [9:0]                 alloc_id,
  input  logic [LINE_INDEX_BITS-1:0] alloc_line,
  input  logic                       alloc_older,

  input  logic [LINES-1:0]           line_accept,
  input  logic [1:0]                 beat_number,
  input  logic                       beat_all,
  input  logic                       beat_error,
  input  logic [127:0]               beat_data,

  input  logic                       inv_valid,
  input  logic [39:0]                inv_base,
  input  logic [39:0]                inv_last,

  output logic                       issue_valid,
  output logic [INDEX_BITS-1:0]      issue_index,
  output logic [9:0]                 issue_id,
  output logic                       issue_allow,
  output logic                       issue_older,
  input  logic                       issue_take,

  input  logic                       release_valid,
  input  logic [INDEX_BITS-1:0]      release_index,

  output logic [COUNT_BITS-1:0]      free_count,
  output logic                       any_older,
  output logic [7:0]                 resolve_descriptors
);

  import gpc_pkg::*;

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Control state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] resolved_q;
  logic [ENTRIES-1:0] issued_q;
  logic [ENTRIES-1:0] older_q;
  logic [ENTRIES-1:0] allow_q;
  logic [PAIRS-1:0]   age_q;

  // Payload
  logic [39:0]                granule_q [ENTRIES];
  logic [1:0]                 world_q [ENTRIES];
  logic [9:0]                 id_q [ENTRIES];
  logic [LINE_INDEX_BITS-1:0] line_q [ENTRIES];

  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] resolve;
  logic [ENTRIES-1:0] resolve_allow;
  logic [ENTRIES-1:0] in_range;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] oldest;

  // Age pair index, row i older than column j for i < j
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic older_than(input logic [PAIRS-1:0] age, input int a, input int b);
    if (a < b) begin
      return age[pair(a, b)];
    end
    return !age[pair(b, a)];
  endfunction

  // Free entry pick
  always_comb begin
    logic found;
    found = 1'b0;
    free_pick = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (!valid_q[j] && !found) begin
        free_pick[j] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign alloc_select = alloc_valid ? free_pick : '0;

  always_comb begin
    free_count = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      free_count = free_count + COUNT_BITS'(!valid_q[j]);
    end
  end

  // Payload banks
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_select[j]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[j])
    );

    logic [39:0]                granule;
    logic [1:0]                 world;
    logic [9:0]                 id;
    logic [LINE_INDEX_BITS-1:0] line;

    always_ff @(posedge entry_clk[j]) begin
      granule <= alloc_granule;
      world <= alloc_world;
      id <= alloc_id;
      line <= alloc_line;
    end

    assign granule_q[j] = granule;
    assign world_q[j] = world;
    assign id_q[j] = id;
    assign line_q[j] = line;
  end

  // Resolution by an accepted beat
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic [3:0] gpi;
      logic beat_equal;
      beat_equal = beat_all || (beat_number == granule_q[j][6:5]);
      resolve[j] = valid_q[j] && !resolved_q[j] && line_accept[line_q[j]] && beat_equal;
      gpi = beat_data[granule_q[j][4:0]*4 +: 4];
      resolve_allow[j] = !beat_error && ((gpi == GPI_ALL_ACCESS) || (gpi == (GPI_WORLD_BASE | {2'b00, world_q[j]})));
    end
  end

  always_comb begin
    resolve_descriptors = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (resolve[j]) begin
        resolve_descriptors[granule_q[j][6:4]] = 1'b1;
      end
    end
  end

  // Invalidation range
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      in_range[j] = inv_valid && valid_q[j] && (granule_q[j] >= inv_base) && (granule_q[j] <= inv_last);
    end
  end

  // Oldest resolved entry
  assign candidate = valid_q & resolved_q & ~issued_q;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic blocked;
      blocked = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        if (k != j) begin
          blocked = blocked || (candidate[k] && older_than(age_q, k, j));
        end
      end
      oldest[j] = candidate[j] && !blocked;
    end
  end

  always_comb begin
    issue_valid = |candidate;
    issue_index = '0;
    issue_id = '0;
    issue_allow = 1'b0;
    issue_older = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      issue_index = issue_index | (oldest[j] ? INDEX_BITS'(j) : '0);
      issue_id = issue_id | (oldest[j] ? id_q[j] : '0);
      issue_allow = issue_allow | (oldest[j] && allow_q[j]);
      issue_older = issue_older | (oldest[j] && older_q[j]);
    end
  end

  assign any_older = |(valid_q & older_q);

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      resolved_q <= '0;
      issued_q <= '0;
      older_q <= '0;
    end else begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (alloc_select[j]) begin
          valid_q[j] <= 1'b1;
          resolved_q[j] <= 1'b0;
          issued_q[j] <= 1'b0;
          older_q[j] <= alloc_older;
        end else begin
          if (release_valid && (release_index == INDEX_BITS'(j))) begin
            valid_q[j] <= 1'b0;
          end
          if (resolve[j]) begin
            resolved_q[j] <= 1'b1;
          end
          if (issue_take && oldest[j]) begin
            issued_q[j] <= 1'b1;
          end
          if (in_range[j]) begin
            older_q[j] <= 1'b1;
          end
        end
      end
    end
  end

  // Verdict of a resolved entry
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (resolve[j]) begin
        allow_q[j] <= resolve_allow[j];
      end
    end
  end

  // Allocation order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j > i) begin
            if (alloc_select[j]) begin
              age_q[pair(i, j)] <= 1'b1;
            end else if (alloc_select[i]) begin
              age_q[pair(i, j)] <= 1'b0;
            end
          end
        end
      end
    end
  end

endmodule
