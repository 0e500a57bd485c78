// Walk cache of level-0 entries: lookup pipeline, installs and range clear
module gpc_walker_cache
  import gpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // New walk
  input  logic                    lookup_valid,
  input  logic [3:0]              lookup_slot,
  input  logic [LINE_BITS-1:0]    lookup_line,
  input  logic [LINE_BITS-1:0]    outside_mask,

  // Result
  output logic                    result_valid,
  output logic [3:0]              result_slot,
  output logic                    result_miss,
  output logic                    result_table,
  output logic [GRANULE_BITS-1:0] result_base,
  output logic [3:0]              result_gpi,
  output logic                    result_error,

  // Install request
  input  logic                    install_valid,
  input  logic [6:0]              install_set,
  input  logic [63:0]             install_word,
  output logic                    install_hold,

  // Range clear
  input  logic                    inv_apply,
  input  logic [127:0]            inv_sets
);

  localparam int SETS = 128;
  localparam int INSTALL_ENTRIES = 2;

  // Walk-cache word fields
  localparam int TAG_LSB = 0;
  localparam int TYPE_LSB = 15;
  localparam int GPI_LSB = 19;
  localparam int BASE_LSB = 23;

  logic [SETS-1:0] valid0;
  logic [SETS-1:0] valid1;
  logic [SETS-1:0] lru;

  // Stage 0
  logic                 stage0_valid;
  logic [3:0]           stage0_slot;
  logic [LINE_BITS-1:0] stage0_line;
  logic [6:0]           stage0_set;

  // Stage 1
  logic        stage1_valid;
  logic [3:0]  stage1_slot;
  logic [14:0] stage1_tag;
  logic [6:0]  stage1_set;
  logic        stage1_valid0;
  logic        stage1_valid1;
  logic        stage1_outside;
  // Bit 63 of the word is spare
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read0;
  logic [63:0] read1;
  // verilator lint_on UNUSEDSIGNAL
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic [3:0]              entry_type;
  logic [3:0]              entry_gpi;
  logic [GRANULE_BITS-1:0] entry_base;

  // Stage 2
  logic                    stage2_valid;
  logic [3:0]              stage2_slot;
  logic [6:0]              stage2_set;
  logic                    stage2_hit;
  logic                    stage2_way;
  logic                    stage2_miss;
  logic                    stage2_table;
  logic [GRANULE_BITS-1:0] stage2_base;
  logic [3:0]              stage2_gpi;
  logic                    stage2_error;

  // Install queue
  logic [INSTALL_ENTRIES-1:0]       queue_valid;
  logic [INSTALL_ENTRIES-1:0][6:0]  queue_set;
  logic [INSTALL_ENTRIES-1:0][63:0] queue_word;
  logic [INSTALL_ENTRIES-1:0]       queue_load;
  logic [INSTALL_ENTRIES-1:0]       queue_clk;
  logic                             queue_head;
  logic                             queue_tail;
  logic                             write_now;
  logic [6:0]                       write_set;
  logic [63:0]                      write_word;
  logic                             write_way;
  logic                             push;
  logic [1:0]                       queue_count;

  // SRAM ports
  logic       ram0_enable;
  logic       ram1_enable;
  logic       ram0_write;
  logic       ram1_write;
  logic [6:0] ram_addr;

  // Stage 0 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= lookup_valid;
    end
  end

  // Loaded every cycle, to keep the merge decision off the load select
  always_ff @(posedge clk) begin
    stage0_slot <= lookup_slot;
    stage0_line <= lookup_line;
  end

  assign stage0_set = stage0_line[17:11];

  // Install write when stage 0 leaves the SRAMs free
  assign write_now = queue_valid[queue_head] && !stage0_valid && !inv_apply;
  assign write_set = queue_set[queue_head];
  assign write_word = queue_word[queue_head];

  always_comb begin
    if (!valid0[write_set]) begin
      write_way = 1'b0;
    end else if (!valid1[write_set]) begin
      write_way = 1'b1;
    end else begin
      write_way = lru[write_set];
    end
  end

  assign ram_addr = stage0_valid ? stage0_set : write_set;
  assign ram0_write = write_now && !write_way;
  assign ram1_write = write_now && write_way;
  assign ram0_enable = stage0_valid || ram0_write;
  assign ram1_enable = stage0_valid || ram1_write;

  gpc_sram_128x64 u_way0 (
    .clk(clk),
    .enable(ram0_enable),
    .write(ram0_write),
    .addr(ram_addr),
    .wdata(write_word),
    .rdata(read0)
  );

  gpc_sram_128x64 u_way1 (
    .clk(clk),
    .enable(ram1_enable),
    .write(ram1_write),
    .addr(ram_addr),
    .wdata(write_word),
    .rdata(read1)
  );

  // Stage 1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      stage1_slot <= stage0_slot;
      stage1_tag <= stage0_line[32:18];
      stage1_set <= stage0_set;
      stage1_valid0 <= valid0[stage0_set];
      stage1_valid1 <= valid1[stage0_set];
      stage1_outside <= |(stage0_line & outside_mask);
    end
  end

  // Tag compare
  assign hit0 = stage1_valid0 && (read0[TAG_LSB +: 15] == stage1_tag);
  assign hit1 = stage1_valid1 && (read1[TAG_LSB +: 15] == stage1_tag);
  assign hit = hit0 || hit1;
  assign entry_type = hit0 ? read0[TYPE_LSB +: 4] : read1[TYPE_LSB +: 4];
  assign entry_gpi = hit0 ? read0[GPI_LSB +: 4] : read1[GPI_LSB +: 4];
  assign entry_base = hit0 ? read0[BASE_LSB +: GRANULE_BITS] : read1[BASE_LSB +: GRANULE_BITS];

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_slot <= stage1_slot;
      stage2_set <= stage1_set;
      stage2_hit <= hit && !stage1_outside;
      stage2_way <= !hit0;
      stage2_miss <= !hit && !stage1_outside;
      stage2_table <= hit && !stage1_outside && (entry_type == L0_TABLE);
      stage2_base <= entry_base;
      stage2_error <= stage1_outside;
      if (hit && !stage1_outside && (entry_type == L0_BLOCK)) begin
        stage2_gpi <= entry_gpi;
      end else begin
        stage2_gpi <= GPI_NO_ACCESS;
      end
    end
  end

  assign result_valid = stage2_valid;
  assign result_slot = stage2_slot;
  assign result_miss = stage2_miss;
  assign result_table = stage2_table;
  assign result_base = stage2_base;
  assign result_gpi = stage2_gpi;
  assign result_error = stage2_error;

  // Valid and LRU bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= '0;
      valid1 <= '0;
      lru <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (inv_apply && inv_sets[s]) begin
          valid0[s] <= 1'b0;
          valid1[s] <= 1'b0;
        end else if (write_now && (write_set == 7'(s))) begin
          if (write_way) begin
            valid1[s] <= 1'b1;
          end else begin
            valid0[s] <= 1'b1;
          end
        end

        if (write_now && (write_set == 7'(s))) begin
          lru[s] <= !write_way;
        end else if (stage2_valid && stage2_hit && (stage2_set == 7'(s))) begin
          lru[s] <= !stage2_way;
        end
      end
    end
  end

  // Install queue
  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  assign push = install_valid && !inv_apply && (!queue_valid[queue_tail] || write_now);

  for (genvar q = 0; q < INSTALL_ENTRIES; q++) begin : g_queue
    logic [6:0]  stored_set;
    logic [63:0] stored_word;

    assign queue_load[q] = push && (queue_tail == 1'(q));

    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(queue_load[q]),
      .scan_en(scan_en),
      .gated_clk(queue_clk[q])
    );

    always_ff @(posedge queue_clk[q]) begin
      stored_set <= install_set;
      stored_word <= install_word;
    end

    assign queue_set[q] = stored_set;
    assign queue_word[q] = stored_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else if (inv_apply) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      for (int q = 0; q < INSTALL_ENTRIES; q++) begin
        if (push && (queue_tail == 1'(q))) begin
          queue_valid[q] <= 1'b1;
        end else if (write_now && (queue_head == 1'(q))) begin
          queue_valid[q] <= 1'b0;
        end
      end
      if (push) begin
        queue_tail <= !queue_tail;
      end
      if (write_now) begin
        queue_head <= !queue_head;
      end
    end
  end

  // Hold the intake so that the next cycle leaves the SRAMs to an install
  assign install_hold = (queue_count == 2'd2) || ((queue_count == 2'd1) && stage0_valid);

endmodule
