// Check slice. A check is looked up in a two-way descriptor cache by a fixed
// pipeline (S0 request, S1 SRAM data and compare, S2 verdict or miss
// allocation, S3 verdict register) that takes one check a cycle while it hits.
// Misses wait in the pending-check buffer, coalesced by table line in the miss
// queue, and take their verdict straight from the fill beat on the broadcast
// bus. Resolved misses and cache installs borrow S0 slots, which are handed
// out a cycle ahead, so chk_req_ready comes from a register.
module gpc_slice
  import gpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  input  logic         chk_req_valid,
  output logic         chk_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0]  chk_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   chk_req_world,
  input  logic [9:0]   chk_req_id,

  output logic         chk_vrd_valid,
  input  logic         chk_vrd_ready,
  output logic         chk_vrd_allow,
  output logic [9:0]   chk_vrd_id,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [32:0]  miss_line,

  input  logic         bcast_valid,
  input  logic         bcast_inv,
  input  logic [32:0]  bcast_line,
  input  logic [1:0]   bcast_beat,
  input  logic         bcast_all,
  input  logic         bcast_error,
  input  logic         bcast_stale,
  input  logic [127:0] bcast_data,

  output logic         inv_done,

  input  logic         cfg_enable
);

  localparam int VERDICT_DEPTH = 8;
  localparam int INSTALL_DEPTH = 4;
  localparam int PENDING_INDEX_BITS = $clog2(PENDING_ENTRIES);
  localparam int LINE_INDEX_BITS = $clog2(LINE_ENTRIES);
  localparam int PENDING_COUNT_BITS = $clog2(PENDING_ENTRIES + 1);
  localparam int LINE_COUNT_BITS = $clog2(LINE_ENTRIES + 1);
  localparam int VERDICT_COUNT_BITS = $clog2(VERDICT_DEPTH + 1);

  // Pipeline operations
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_VERDICT = 2'd1;
  localparam logic [1:0] OP_TAG_READ = 2'd2;
  localparam logic [1:0] OP_INSTALL_WRITE = 2'd3;

  assign scan_out = 2'b00;

  // Beat register
  logic         beat_valid_q;
  logic         beat_inv_q;
  logic [32:0]  beat_line_q;
  logic [1:0]   beat_number_q;
  logic         beat_all_q;
  logic         beat_error_q;
  logic         beat_stale_q;
  logic [127:0] beat_data_q;
  logic         cfg_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      cfg_enable_q <= 1'b0;
    end else begin
      beat_valid_q <= bcast_valid;
      cfg_enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    beat_inv_q <= bcast_inv;
    beat_line_q <= bcast_line;
    beat_number_q <= bcast_beat;
    beat_all_q <= bcast_all;
    beat_error_q <= bcast_error;
    beat_stale_q <= bcast_stale;
    beat_data_q <= bcast_data;
  end

  logic inv_now;
  logic fill_now;
  logic fresh_now;

  assign inv_now = beat_valid_q && beat_inv_q;
  assign fill_now = beat_valid_q && !beat_inv_q;
  assign fresh_now = fill_now && !beat_stale_q;

  // Invalidation range
  logic [39:0] inv_base;
  logic [39:0] inv_last;
  logic        inv_nonempty;
  logic [35:0] inv_descriptor_span;

  assign inv_base = beat_data_q[39:0];
  assign inv_last = beat_data_q[79:40];
  assign inv_nonempty = inv_last >= inv_base;
  assign inv_descriptor_span = inv_last[39:4] - inv_base[39:4];

  // Slot register and port ready
  logic                          ready_q;
  logic                          slot_valid_q;
  logic [1:0]                    slot_op_q;
  logic                          slot_older_q;
  logic [39:0]                   slot_granule_q;
  logic [9:0]                    slot_id_q;
  logic                          slot_allow_q;
  logic [PENDING_INDEX_BITS-1:0] slot_index_q;
  logic [63:0]                   slot_data_q;

  // S0
  logic                          s0_valid_q;
  logic [1:0]                    s0_op_q;
  logic                          s0_older_q;
  logic [39:0]                   s0_granule_q;
  logic [1:0]                    s0_world_q;
  logic [9:0]                    s0_id_q;
  logic                          s0_allow_q;
  logic [PENDING_INDEX_BITS-1:0] s0_index_q;
  logic [63:0]                   s0_data_q;

  // S1
  logic                          s1_valid_q;
  logic [1:0]                    s1_op_q;
  logic                          s1_older_q;
  logic [39:0]                   s1_granule_q;
  logic [1:0]                    s1_world_q;
  logic [9:0]                    s1_id_q;
  logic                          s1_allow_q;
  logic                          s1_resolved_q;
  logic [PENDING_INDEX_BITS-1:0] s1_index_q;

  // S2
  logic                          s2_valid_q;
  logic [1:0]                    s2_op_q;
  logic                          s2_older_q;
  logic [39:0]                   s2_granule_q;
  logic [1:0]                    s2_world_q;
  logic [9:0]                    s2_id_q;
  logic                          s2_allow_q;
  logic                          s2_resolved_q;
  logic                          s2_hit_q;
  logic                          s2_hit_way_q;
  logic [PENDING_INDEX_BITS-1:0] s2_index_q;

  // S0 request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
      s0_op_q <= OP_LOOKUP;
      s0_older_q <= 1'b0;
    end else if (ready_q) begin
      s0_valid_q <= chk_req_valid;
      s0_op_q <= OP_LOOKUP;
      s0_older_q <= inv_now;
    end else begin
      // An invalidation kills any install that has not written yet
      s0_valid_q <= slot_valid_q && !(inv_now && slot_op_q[1]);
      s0_op_q <= slot_op_q;
      s0_older_q <= slot_older_q || inv_now;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      s0_granule_q <= chk_req_addr[51:12];
      s0_world_q <= chk_req_world;
      s0_id_q <= chk_req_id;
    end else begin
      s0_granule_q <= slot_granule_q;
      s0_world_q <= 2'b00;
      s0_id_q <= slot_id_q;
    end
    s0_allow_q <= slot_allow_q;
    s0_index_q <= slot_index_q;
    s0_data_q <= slot_data_q;
  end

  logic s0_lookup;
  logic s0_check;
  logic s0_tag_read;
  logic s0_install;
  logic s0_match;
  logic s0_match_allow;

  assign s0_lookup = s0_valid_q && (s0_op_q == OP_LOOKUP);
  assign s0_check = s0_valid_q && !s0_op_q[1];
  assign s0_tag_read = s0_valid_q && (s0_op_q == OP_TAG_READ);
  assign s0_install = s0_valid_q && (s0_op_q == OP_INSTALL_WRITE) && !inv_now;

  gpc_slice_beat_match u_s0_match (
    .beat_fresh(fresh_now),
    .beat_line(beat_line_q),
    .beat_number(beat_number_q),
    .beat_all(beat_all_q),
    .beat_error(beat_error_q),
    .beat_data(beat_data_q),
    .granule(s0_granule_q),
    .world(s0_world_q),
    .match(s0_match),
    .allow(s0_match_allow)
  );

  // Cache arrays
  logic [63:0] tag_rdata;
  logic [63:0] data0_rdata;
  logic [63:0] data1_rdata;
  logic        read_valid0;
  logic        read_valid1;
  logic        read_lru;
  logic [27:0] install_tag;
  logic        install_hit0;
  logic        install_hit1;
  logic        install_way;
  logic [63:0] tag_wdata;
  logic        tag_enable;
  logic [1:0]  data_enable;

  logic        clear_pending_q;
  logic        clear_all_q;
  logic [7:0]  clear_first_q;
  logic [7:0]  clear_last_q;
  logic        clearing_q;

  // Install write merges into the tag word read a cycle earlier
  assign install_tag = s0_granule_q[39:12];
  assign install_hit0 = read_valid0 && (tag_rdata[27:0] == install_tag);
  assign install_hit1 = read_valid1 && (tag_rdata[59:32] == install_tag);

  always_comb begin
    if (install_hit0) begin
      install_way = 1'b0;
    end else if (install_hit1) begin
      install_way = 1'b1;
    end else if (!read_valid0) begin
      install_way = 1'b0;
    end else if (!read_valid1) begin
      install_way = 1'b1;
    end else begin
      install_way = read_lru;
    end
  end

  assign tag_wdata = install_way ? {4'h0, install_tag, tag_rdata[31:0]} : {tag_rdata[63:32], 4'h0, install_tag};
  assign tag_enable = s0_lookup || s0_tag_read || s0_install;
  assign data_enable[0] = s0_lookup || (s0_install && !install_way);
  assign data_enable[1] = s0_lookup || (s0_install && install_way);

  logic       s2_lookup;
  logic       s2_verdict;

  gpc_slice_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .set(s0_granule_q[11:4]),
    .tag_enable(tag_enable),
    .tag_write(s0_install),
    .tag_wdata(tag_wdata),
    .data_enable(data_enable),
    .data_write(s0_install),
    .data_wdata(s0_data_q),
    .tag_rdata(tag_rdata),
    .data0_rdata(data0_rdata),
    .data1_rdata(data1_rdata),
    .read_valid0(read_valid0),
    .read_valid1(read_valid1),
    .read_lru(read_lru),
    .install_valid(s0_install),
    .install_way(install_way),
    .hit_valid(s2_lookup && s2_hit_q),
    .hit_set(s2_granule_q[11:4]),
    .hit_way(s2_hit_way_q),
    .clear_valid(clearing_q && clear_pending_q),
    .clear_all(clear_all_q),
    .clear_first(clear_first_q),
    .clear_last(clear_last_q)
  );

  // S1 lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_op_q <= OP_LOOKUP;
      s1_older_q <= 1'b0;
      s1_resolved_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid_q && !(s0_op_q == OP_INSTALL_WRITE);
      s1_op_q <= s0_op_q;
      s1_older_q <= s0_older_q || inv_now;
      s1_resolved_q <= s0_match;
    end
  end

  always_ff @(posedge clk) begin
    s1_granule_q <= s0_granule_q;
    s1_world_q <= s0_world_q;
    s1_id_q <= s0_id_q;
    s1_allow_q <= s0_lookup ? s0_match_allow : s0_allow_q;
    s1_index_q <= s0_index_q;
  end

  logic       s1_lookup;
  logic       s1_check;
  logic       hit0;
  logic       hit1;
  logic       hit;
  logic [3:0] gpi0;
  logic [3:0] gpi1;
  logic       allow0;
  logic       allow1;
  logic       hit_allow;
  logic       s1_match;
  logic       s1_match_allow;
  logic       s1_done;
  logic       s1_allow;

  assign s1_lookup = s1_valid_q && (s1_op_q == OP_LOOKUP);
  assign s1_check = s1_valid_q && !s1_op_q[1];

  assign hit0 = read_valid0 && (tag_rdata[27:0] == s1_granule_q[39:12]);
  assign hit1 = read_valid1 && (tag_rdata[59:32] == s1_granule_q[39:12]);
  assign hit = hit0 || hit1;

  // Field select runs beside the tag compare
  assign gpi0 = data0_rdata[s1_granule_q[3:0]*4 +: 4];
  assign gpi1 = data1_rdata[s1_granule_q[3:0]*4 +: 4];
  assign allow0 = (gpi0 == GPI_ALL_ACCESS) || (gpi0 == (GPI_WORLD_BASE | {2'b00, s1_world_q}));
  assign allow1 = (gpi1 == GPI_ALL_ACCESS) || (gpi1 == (GPI_WORLD_BASE | {2'b00, s1_world_q}));
  assign hit_allow = hit0 ? allow0 : allow1;

  gpc_slice_beat_match u_s1_match (
    .beat_fresh(fresh_now),
    .beat_line(beat_line_q),
    .beat_number(beat_number_q),
    .beat_all(beat_all_q),
    .beat_error(beat_error_q),
    .beat_data(beat_data_q),
    .granule(s1_granule_q),
    .world(s1_world_q),
    .match(s1_match),
    .allow(s1_match_allow)
  );

  // A cache hit wins over the beat
  always_comb begin
    s1_done = 1'b1;
    s1_allow = s1_allow_q;
    if (s1_lookup) begin
      s1_done = !cfg_enable_q || hit || s1_match || s1_resolved_q;
      if (!cfg_enable_q) begin
        s1_allow = 1'b1;
      end else if (hit) begin
        s1_allow = hit_allow;
      end else if (s1_match) begin
        s1_allow = s1_match_allow;
      end
    end
  end

  // S2 resolution and allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_op_q <= OP_LOOKUP;
      s2_older_q <= 1'b0;
      s2_resolved_q <= 1'b0;
      s2_hit_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_check;
      s2_op_q <= s1_op_q;
      s2_older_q <= s1_older_q || inv_now;
      s2_resolved_q <= s1_done;
      s2_hit_q <= s1_lookup && hit;
    end
  end

  always_ff @(posedge clk) begin
    s2_granule_q <= s1_granule_q;
    s2_world_q <= s1_world_q;
    s2_id_q <= s1_id_q;
    s2_allow_q <= s1_allow;
    s2_hit_way_q <= !hit0;
    s2_index_q <= s1_index_q;
  end

  logic s2_check;
  logic s2_match;
  logic s2_match_allow;
  logic s2_done;
  logic s2_allow;
  logic s2_miss;
  logic s2_push;
  logic s2_older;

  assign s2_lookup = s2_valid_q && (s2_op_q == OP_LOOKUP);
  assign s2_verdict = s2_valid_q && (s2_op_q == OP_VERDICT);
  assign s2_check = s2_lookup || s2_verdict;

  gpc_slice_beat_match u_s2_match (
    .beat_fresh(fresh_now),
    .beat_line(beat_line_q),
    .beat_number(beat_number_q),
    .beat_all(beat_all_q),
    .beat_error(beat_error_q),
    .beat_data(beat_data_q),
    .granule(s2_granule_q),
    .world(s2_world_q),
    .match(s2_match),
    .allow(s2_match_allow)
  );

  assign s2_done = s2_resolved_q || s2_match;
  assign s2_allow = s2_resolved_q ? s2_allow_q : s2_match_allow;
  assign s2_push = (s2_lookup && s2_done) || s2_verdict;
  assign s2_miss = s2_lookup && !s2_done;
  assign s2_older = s2_older_q || inv_now;

  // Miss queue
  logic [LINE_INDEX_BITS-1:0] line_index;
  logic [LINE_ENTRIES-1:0]    line_accept;
  logic [LINE_COUNT_BITS-1:0] line_free;

  gpc_slice_lines u_lines (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(s2_miss),
    .request_line(s2_granule_q[39:7]),
    .request_index(line_index),
    .beat_fill(fill_now),
    .beat_line(beat_line_q),
    .beat_number(beat_number_q),
    .beat_all(beat_all_q),
    .beat_stale(beat_stale_q),
    .accept(line_accept),
    .inv_valid(inv_now && inv_nonempty),
    .inv_first(inv_base[39:7]),
    .inv_last(inv_last[39:7]),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .free_count(line_free)
  );

  // Pending-check buffer
  logic                          issue_valid;
  logic [PENDING_INDEX_BITS-1:0] issue_index;
  logic [9:0]                    issue_id;
  logic                          issue_allow;
  logic                          issue_older;
  logic                          take_verdict;
  logic [PENDING_COUNT_BITS-1:0] pending_free;
  logic                          pending_older;
  logic [7:0]                    pending_descriptors;

  gpc_slice_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .alloc_valid(s2_miss),
    .alloc_granule(s2_granule_q),
    .alloc_world(s2_world_q),
    .alloc_id(s2_id_q),
    .alloc_line(line_index),
    .alloc_older(s2_older),
    .line_accept(line_accept),
    .beat_number(beat_number_q),
    .beat_all(beat_all_q),
    .beat_error(beat_error_q),
    .beat_data(beat_data_q),
    .inv_valid(inv_now),
    .inv_base(inv_base),
    .inv_last(inv_last),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .issue_id(issue_id),
    .issue_allow(issue_allow),
    .issue_older(issue_older),
    .issue_take(take_verdict),
    .release_valid(s2_verdict),
    .release_index(s2_index_q),
    .free_count(pending_free),
    .any_older(pending_older),
    .resolve_descriptors(pending_descriptors)
  );

  // Verdict queue and port
  logic [VERDICT_COUNT_BITS-1:0] verdict_free;
  logic                          verdict_older;

  gpc_slice_verdict_queue #(
    .DEPTH(VERDICT_DEPTH)
  ) u_verdicts (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(s2_push),
    .push_id(s2_id_q),
    .push_allow(s2_allow),
    .push_older(s2_older),
    .inv_valid(inv_now),
    .vrd_valid(chk_vrd_valid),
    .vrd_ready(chk_vrd_ready),
    .vrd_allow(chk_vrd_allow),
    .vrd_id(chk_vrd_id),
    .free_count(verdict_free),
    .any_older(verdict_older)
  );

  // Descriptors that resolved a check
  logic [7:0] stage_descriptors;
  logic [7:0] install_descriptors;

  always_comb begin
    stage_descriptors = 8'h00;
    if (s0_lookup && s0_match) begin
      stage_descriptors[s0_granule_q[6:4]] = 1'b1;
    end
    if (s1_lookup && !s1_resolved_q && s1_match) begin
      stage_descriptors[s1_granule_q[6:4]] = 1'b1;
    end
    if (s2_lookup && !s2_resolved_q && s2_match) begin
      stage_descriptors[s2_granule_q[6:4]] = 1'b1;
    end
  end

  assign install_descriptors = stage_descriptors | pending_descriptors;

  // Install queue
  logic        install_valid;
  logic [35:0] install_descriptor;
  logic [63:0] install_data;
  logic        take_install;

  gpc_slice_install #(
    .DEPTH(INSTALL_DEPTH)
  ) u_install (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(fresh_now && !beat_error_q),
    .beat_line(beat_line_q),
    .beat_data(beat_data_q),
    .beat_descriptors(install_descriptors),
    .flush(inv_now),
    .head_valid(install_valid),
    .head_descriptor(install_descriptor),
    .head_data(install_data),
    .pop(take_install)
  );

  // Credits for the check that the next ready would admit
  logic       slot_verdict;
  logic       install_write_next;
  logic [2:0] verdict_need;
  logic [2:0] lookup_need;
  logic       credit_verdict;
  logic       credit_lookup;
  logic       ready_next;

  assign slot_verdict = slot_valid_q && (slot_op_q == OP_VERDICT);
  assign install_write_next = slot_valid_q && (slot_op_q == OP_TAG_READ) && !inv_now;

  assign verdict_need = 3'(s0_check) + 3'(s1_check) + 3'(s2_check) + 3'(ready_q || slot_verdict);
  assign lookup_need = 3'(s0_lookup) + 3'(s1_lookup) + 3'(s2_lookup && !s2_resolved_q) + 3'(ready_q);

  assign credit_verdict = verdict_free > VERDICT_COUNT_BITS'(verdict_need);
  assign credit_lookup = (pending_free > PENDING_COUNT_BITS'(lookup_need)) && (line_free > LINE_COUNT_BITS'(lookup_need));

  // Slot order: install write, oldest resolved miss, tag read, port
  assign take_verdict = !install_write_next && issue_valid && credit_verdict;
  assign take_install = !install_write_next && !take_verdict && install_valid && !inv_now;
  assign ready_next = !install_write_next && !take_verdict && !take_install && credit_verdict && credit_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      slot_valid_q <= 1'b0;
      slot_op_q <= OP_LOOKUP;
      slot_older_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      slot_valid_q <= install_write_next || take_verdict || take_install;
      if (install_write_next) begin
        slot_op_q <= OP_INSTALL_WRITE;
      end else if (take_verdict) begin
        slot_op_q <= OP_VERDICT;
      end else begin
        slot_op_q <= OP_TAG_READ;
      end
      slot_older_q <= take_verdict && (issue_older || inv_now);
    end
  end

  always_ff @(posedge clk) begin
    if (take_verdict) begin
      slot_index_q <= issue_index;
      slot_id_q <= issue_id;
      slot_allow_q <= issue_allow;
    end
    if (take_install) begin
      slot_granule_q <= {install_descriptor, 4'h0};
      slot_data_q <= install_data;
    end
  end

  assign chk_req_ready = ready_q;

  // Pipeline checks. They start at the first reset, because a slice started
  // from all ones runs unreset until the top's reset pipeline fills.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= checks_on || !rst_n;
    if (rst_n && checks_on) begin
      // Only one tag read-modify-write in flight, and always on the set it read
      install_follows_read: assert (!(s0_valid_q && (s0_op_q == OP_INSTALL_WRITE))
        || (s1_valid_q && (s1_op_q == OP_TAG_READ) && (s1_granule_q[11:4] == s0_granule_q[11:4])));
      pending_room: assert (!s2_miss || (pending_free != '0));
    end
  end

  // Invalidation completion
  logic any_older;
  logic any_older_q;
  logic waiting_q;
  logic sequence_q;

  assign any_older = (slot_verdict && slot_older_q)
                  || (s0_check && s0_older_q)
                  || (s1_check && s1_older_q)
                  || (s2_check && s2_older_q)
                  || verdict_older
                  || pending_older;

  always_ff @(posedge clk) begin
    if (inv_now) begin
      clear_first_q <= inv_base[11:4];
      clear_last_q <= inv_last[11:4];
      clear_all_q <= inv_descriptor_span > 36'd255;
      clear_pending_q <= inv_nonempty;
      sequence_q <= beat_data_q[80];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
      waiting_q <= 1'b0;
      any_older_q <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      clearing_q <= inv_now;
      any_older_q <= any_older;
      if (inv_now) begin
        waiting_q <= 1'b0;
      end else if (clearing_q) begin
        waiting_q <= 1'b1;
      end else if (waiting_q && !any_older_q) begin
        waiting_q <= 1'b0;
        inv_done <= sequence_q;
      end
    end
  end

endmodule
