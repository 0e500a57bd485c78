`timescale 1ns/1ps
// Top-level testbench of gpc_top
module gpc_tb;
  import gpc_tb_pkg::*;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  int period_ps = 943;
  int ring_period_ps = 5000;
  int reset_ps = 30176;
  longint unsigned cycle_limit = 300000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Check channels
  logic        req_valid [4];
  logic        req_ready [4];
  logic [51:0] req_addr [4];
  logic [1:0]  req_world [4];
  logic [9:0]  req_id [4];
  int          req_expect [4];
  logic        vrd_valid [4];
  logic        vrd_ready [4];
  logic        vrd_allow [4];
  logic [9:0]  vrd_id [4];

  // Invalidation
  logic        inv_req_valid;
  logic        inv_req_ready;
  logic [39:0] inv_req_base;
  logic [39:0] inv_req_last;
  logic        inv_ack_valid;
  logic        inv_ack_ready;

  // AXI4 read
  logic         axi_arvalid;
  logic         axi_arready;
  logic [51:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // Register ring
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // Test ports
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  gpc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .chk0_req_valid(req_valid[0]),
    .chk0_req_ready(req_ready[0]),
    .chk0_req_addr(req_addr[0]),
    .chk0_req_world(req_world[0]),
    .chk0_req_id(req_id[0]),
    .chk0_vrd_valid(vrd_valid[0]),
    .chk0_vrd_ready(vrd_ready[0]),
    .chk0_vrd_allow(vrd_allow[0]),
    .chk0_vrd_id(vrd_id[0]),
    .chk1_req_valid(req_valid[1]),
    .chk1_req_ready(req_ready[1]),
    .chk1_req_addr(req_addr[1]),
    .chk1_req_world(req_world[1]),
    .chk1_req_id(req_id[1]),
    .chk1_vrd_valid(vrd_valid[1]),
    .chk1_vrd_ready(vrd_ready[1]),
    .chk1_vrd_allow(vrd_allow[1]),
    .chk1_vrd_id(vrd_id[1]),
    .chk2_req_valid(req_valid[2]),
    .chk2_req_ready(req_ready[2]),
    .chk2_req_addr(req_addr[2]),
    .chk2_req_world(req_world[2]),
    .chk2_req_id(req_id[2]),
    .chk2_vrd_valid(vrd_valid[2]),
    .chk2_vrd_ready(vrd_ready[2]),
    .chk2_vrd_allow(vrd_allow[2]),
    .chk2_vrd_id(vrd_id[2]),
    .chk3_req_valid(req_valid[3]),
    .chk3_req_ready(req_ready[3]),
    .chk3_req_addr(req_addr[3]),
    .chk3_req_world(req_world[3]),
    .chk3_req_id(req_id[3]),
    .chk3_vrd_valid(vrd_valid[3]),
    .chk3_vrd_ready(vrd_ready[3]),
    .chk3_vrd_allow(vrd_allow[3]),
    .chk3_vrd_id(vrd_id[3]),
    .inv_req_valid(inv_req_valid),
    .inv_req_ready(inv_req_ready),
    .inv_req_base(inv_req_base),
    .inv_req_last(inv_req_last),
    .inv_ack_valid(inv_ack_valid),
    .inv_ack_ready(inv_ack_ready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench agents
  for (genvar channel = 0; channel < 4; channel++) begin : g_port
    gpc_tb_check_port #(.CHANNEL(channel)) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(req_valid[channel]),
      .req_ready(req_ready[channel]),
      .req_addr(req_addr[channel]),
      .req_world(req_world[channel]),
      .req_id(req_id[channel]),
      .req_expect(req_expect[channel]),
      .vrd_valid(vrd_valid[channel]),
      .vrd_ready(vrd_ready[channel])
    );
  end

  gpc_tb_inv_port u_inv (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(inv_req_valid),
    .req_ready(inv_req_ready),
    .req_base(inv_req_base),
    .req_last(inv_req_last),
    .ack_valid(inv_ack_valid),
    .ack_ready(inv_ack_ready)
  );

  gpc_tb_axi_mem u_mem (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arid(axi_arid),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arlock(axi_arlock),
    .arcache(axi_arcache),
    .arprot(axi_arprot),
    .arqos(axi_arqos),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rid(axi_rid),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  gpc_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  // Clock generation
  initial begin
    int high_ps;
    int ring_offset_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    checks_reset();
    period_ps = int'(period_ns * 1000.0);
    reset_ps = 32 * period_ps;
    if (reset_ps < 6 * ring_period_ps) begin
      reset_ps = 6 * ring_period_ps;
    end
    high_ps = period_ps / 2;
    ring_offset_ps = 100 + int'(random_below(4800));
    fork
      begin
        #((reset_ps + 7) * 1ps);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      forever begin
        #(high_ps * 1ps) clk = 1'b1;
        #((period_ps - high_ps) * 1ps) clk = 1'b0;
      end
      begin
        #(ring_offset_ps * 1ps);
        forever begin
          #((ring_period_ps / 2) * 1ps) ring_clk = 1'b1;
          #((ring_period_ps / 2) * 1ps) ring_clk = 1'b0;
        end
      end
    join_none
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Core reset drops the fabric's side as well
  always @(negedge rst_n) begin
    checks_reset();
    invalidations_reset();
    registers_reset();
    walk_count_clear();
  end

  // Walk counter bounds
  longint unsigned walk_level1_base = 0;
  longint unsigned walk_accept_base = 0;

  function automatic longint unsigned total_accepted();
    return accepted[0] + accepted[1] + accepted[2] + accepted[3];
  endfunction

  function automatic void walk_count_clear();
    walk_level1_base = level1_reads;
    walk_accept_base = total_accepted();
  endfunction

  // Port monitor
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit request_ready_seen [4] = '{0, 0, 0, 0};
  bit inv_ready_seen = 0;
  int ready_after_reset_max = 0;

  bit trace_checks = 0;

  initial begin
    trace_checks = $test$plusargs("trace_checks");
  end

  always @(posedge clk) begin
    if (rst_n) begin

      // Checks
      for (int channel = 0; channel < 4; channel++) begin
        if (trace_checks && req_valid[channel] && req_ready[channel]) begin
          $display("cycle %0d: channel %0d accepts ID %0d address %h world %0d", cycle, channel, req_id[channel], req_addr[channel], req_world[channel]);
        end
        if (trace_checks && vrd_valid[channel] && vrd_ready[channel]) begin
          $display("cycle %0d: channel %0d verdict ID %0d %s", cycle, channel, vrd_id[channel], vrd_allow[channel] ? "allow" : "fault");
        end
        if (req_valid[channel] && req_ready[channel]) begin
          check_accepted(channel, req_id[channel], req_addr[channel], req_world[channel], req_expect[channel]);
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (vrd_valid[channel] && vrd_ready[channel]) begin
          check_retired(channel, vrd_id[channel], vrd_allow[channel]);
        end
      end

      // Invalidations
      if (invalidation_busy && inv_req_ready && cycle > invalidation_accept_cycle) begin
        fail("inv_req_ready high before the acknowledgement was taken");
      end
      if (inv_req_valid && inv_req_ready) begin
        invalidation_accepted(inv_req_base, inv_req_last);
      end
      if (inv_ack_valid) begin
        ack_presented();
      end
      if (inv_ack_valid && inv_ack_ready) begin
        ack_taken();
      end
      if (invalidation_busy && cycle - invalidation_accept_cycle == longint'(invalidation_timeout)) begin
        fail($sformatf("invalidation %h..%h not acknowledged after %0d cycles", invalidation_base, invalidation_last, invalidation_timeout));
      end
    end

    // Port state around a core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      for (int channel = 0; channel < 4; channel++) begin
        request_ready_seen[channel] = 1'b0;
      end
      inv_ready_seen = 1'b0;
      if (core_low_edges > 8) begin
        for (int channel = 0; channel < 4; channel++) begin
          if (req_ready[channel] !== 1'b0) begin
            fail($sformatf("chk%0d_req_ready is not low in reset", channel));
          end
        end
        if (inv_req_ready !== 1'b0) begin
          fail("inv_req_ready is not low in reset");
        end
        if (axi_arvalid !== 1'b0) begin
          fail("axi_arvalid is not low in reset");
        end
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      for (int channel = 0; channel < 4; channel++) begin
        if (req_ready[channel] && !request_ready_seen[channel]) begin
          request_ready_seen[channel] = 1'b1;
          if (core_high_edges > ready_after_reset_max) begin
            ready_after_reset_max = core_high_edges;
          end
        end
      end
      if (inv_req_ready) begin
        inv_ready_seen = 1'b1;
      end
      if (core_high_edges == 9) begin
        for (int channel = 0; channel < 4; channel++) begin
          if (!request_ready_seen[channel]) begin
            fail($sformatf("chk%0d_req_ready still low 8 cycles after the core reset", channel));
          end
        end
        if (!inv_ready_seen) begin
          fail("inv_req_ready still low 8 cycles after the core reset");
        end
      end
    end

    // Timeouts and watchdog
    if (cycle[8:0] == 0) begin
      verdict_age_check();
    end
    if (cycle >= cycle_limit || errors >= error_limit) begin
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      end
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
    cycle <= cycle + 1;
  end

  // Background traffic
  bit traffic_on = 0;
  int traffic_percent = 60;
  int traffic_gb_low = 0;
  int traffic_gb_high = 15;
  int traffic_hot_percent = 70;
  bit [51:0] hot_address [4][16];

  function automatic bit [51:0] granule_address(int gigabyte, int descriptor, int granule);
    return {22'(gigabyte), 14'(descriptor), 4'(granule), 12'(random_below(4096))};
  endfunction

  function automatic bit [51:0] random_address(int gb_low, int gb_high);
    return granule_address(random_range(gb_low, gb_high), random_below(64), random_below(16));
  endfunction

  function automatic void pick_hot_set(int gb_low, int gb_high);
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < 16; index++) begin
        hot_address[channel][index] = random_address(gb_low, gb_high);
      end
    end
  endfunction

  always @(posedge clk) begin
    bit [51:0] address;
    if (traffic_on && rst_n) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (check_queue[channel].size() < 2 && random_percent(traffic_percent)) begin
          if (random_percent(traffic_hot_percent)) begin
            address = hot_address[channel][random_below(16)];
            address[15:12] = 4'(random_below(16));
          end else begin
            address = random_address(traffic_gb_low, traffic_gb_high);
          end
          push_check(channel, address, 2'(random_below(4)));
        end
      end
    end
  end

  // Waiting
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (total_queued() > 0 || total_outstanding() > 0 || invalidation_queue.size() > 0 || invalidation_presented > 0 || invalidation_busy) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic wait_invalidations();
    while (invalidation_queue.size() > 0 || invalidation_presented > 0 || invalidation_busy) begin
      @(posedge clk);
    end
  endtask

  task automatic invalidate(bit [39:0] base, bit [39:0] last);
    push_invalidation(base, last);
    wait_invalidations();
  endtask

  task automatic wait_accepted(longint unsigned count);
    while (invalidations_accepted < count) begin
      @(posedge clk);
    end
  endtask

  // Reset pulses at the specification's minimum length
  task automatic pulse_reset(bit core, bit ring);
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(reset_ps * 1ps);
    if (core) begin
      rst_n = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic off_edge();
    int offset_ps;
    offset_ps = 100 + int'(random_below(period_ps - 200));
    @(posedge clk);
    #(offset_ps * 1ps);
  endtask

  // Register access
  localparam bit [4:0] ALLOW_OK = 5'b00001;
  localparam bit [4:0] ALLOW_BUSY = 5'b00010;
  localparam bit [4:0] ALLOW_RESET = 5'b00100;
  localparam bit [4:0] ALLOW_NO_REGISTER = 5'b01000;
  localparam bit [4:0] ALLOW_LOST = 5'b10000;

  function automatic bit mapped(bit [7:0] address);
    return address <= 8'h06 || (address >= 8'h08 && address <= 8'h0D);
  endfunction

  function automatic void model_write(bit [7:0] address, bit [31:0] data);
    case (address)
      REG_CTRL: reg_ctrl = {31'h0, data[0]};
      REG_PPS: reg_pps = {26'h0, data[5:0]};
      REG_GPT_BASE_LO: reg_base_lo = data;
      REG_GPT_BASE_HI: reg_base_hi = {24'h0, data[7:0]};
      REG_FAULT_COUNT: fault_count = 0;
      REG_FAULT_LAST: fault_last = 0;
      REG_WALK_COUNT: walk_count_clear();
      REG_INV_COUNT: inv_count = 0;
      default: begin
        if (address >= REG_CHECK_COUNT0 && address <= REG_CHECK_COUNT0 + 3) begin
          check_count[address - REG_CHECK_COUNT0] = 0;
        end
      end
    endcase
  endfunction

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    int status;
    bit [31:0] value;
    u_ring.access(1'b1, address, data, mapped(address) ? ALLOW_OK : ALLOW_NO_REGISTER, status, value);
    if (status == STATUS_OK) begin
      model_write(address, data);
    end
  endtask

  // Read while no check is in flight, so that counters are exact
  task automatic read_check(bit [7:0] address);
    int status;
    bit [31:0] value;
    bit [31:0] expected;
    bit good;
    longint unsigned low;
    longint unsigned high;
    u_ring.access(1'b0, address, 0, mapped(address) ? ALLOW_OK : ALLOW_NO_REGISTER, status, value);
    if (status != STATUS_OK && status != STATUS_NO_REGISTER) begin
      return;
    end
    good = 1'b1;
    expected = 0;
    case (address)
      REG_ID: expected = ID_VALUE;
      REG_CTRL: expected = reg_ctrl;
      REG_PPS: begin
        expected = reg_pps;
        if ((reg_pps < 32 || reg_pps > 52) && value == 52) begin
          expected = 52;
        end
      end
      REG_GPT_BASE_LO: expected = reg_base_lo;
      REG_GPT_BASE_HI: expected = reg_base_hi;
      REG_FAULT_COUNT: expected = fault_count;
      REG_FAULT_LAST: expected = fault_last;
      REG_INV_COUNT: expected = inv_count;
      REG_WALK_COUNT: begin
        low = level1_reads - walk_level1_base;
        high = total_accepted() - walk_accept_base;
        expected = value;
        if (value < low || value > high) begin
          fail($sformatf("WALK_COUNT %0d outside %0d to %0d", value, low, high));
        end
      end
      default: begin
        if (address >= REG_CHECK_COUNT0 && address <= REG_CHECK_COUNT0 + 3) begin
          expected = check_count[address - REG_CHECK_COUNT0];
        end
      end
    endcase
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic read_all_registers();
    for (int address = 0; address <= 13; address++) begin
      read_check(8'(address));
    end
  endtask

  task automatic configure(bit [51:0] base, bit [5:0] pps, bit enable);
    ring_write(REG_GPT_BASE_LO, base[43:12]);
    ring_write(REG_GPT_BASE_HI, {24'h0, base[51:44]});
    ring_write(REG_PPS, {26'h0, pps});
    ring_write(REG_CTRL, {31'h0, enable});
    invalidate(40'h0, '1);
  endtask

  // Standard table
  function automatic void standard_table();
    for (int gigabyte = 0; gigabyte < TABLE_COUNT; gigabyte++) begin
      poke(GPT_BASE + 52'(gigabyte * 8), table_entry(table_of(gigabyte)));
    end
    poke(GPT_BASE + 52'(2 * 8), block_entry(4'hF));
    poke(GPT_BASE + 52'(3 * 8), block_entry(4'h9));
    poke(GPT_BASE + 52'(4 * 8), 64'h0);
    poke(GPT_BASE + 52'(5 * 8), block_entry(4'h5));
    poke(GPT_BASE + 52'(14 * 8), 64'h0000_0000_0001_0005);
    poke(GPT_BASE + 52'(1500 * 8), block_entry(4'hF));
  endfunction

  function automatic bit [51:0] descriptor_word_address(bit [51:0] address);
    return table_of(int'(address[51:30])) + {address[29:16], 3'b000};
  endfunction

  // Replace the GPI of one granule in the current version
  function automatic void set_gpi(bit [51:0] address, bit [3:0] gpi);
    bit [51:0] word_address;
    bit [63:0] descriptor;
    word_address = descriptor_word_address(address);
    descriptor = word_now(word_address[51:3]);
    descriptor[address[15:12] * 4 +: 4] = gpi;
    poke(word_address, descriptor);
  endfunction

  function automatic bit [3:0] gpi_of(bit [51:0] address);
    bit [51:0] word_address;
    bit [63:0] descriptor;
    word_address = descriptor_word_address(address);
    descriptor = word_now(word_address[51:3]);
    return descriptor[address[15:12] * 4 +: 4];
  endfunction

  function automatic bit [1:0] world_with(bit [51:0] address, bit allow);
    for (int world = 0; world < 4; world++) begin
      if (verdict_now(address, 2'(world)) == allow) begin
        return 2'(world);
      end
    end
    return 2'(random_below(4));
  endfunction

  // Memory defaults
  task automatic memory_defaults();
    ar_ready_percent = 100;
    r_valid_percent = 100;
    latency_min = 4;
    latency_max_cycles = 12;
    long_latency_percent = 0;
    beat_gap = 0;
    interleave = 1'b1;
  endtask

  task automatic ports_defaults();
    for (int channel = 0; channel < 4; channel++) begin
      request_idle_percent[channel] = 0;
      verdict_ready_percent[channel] = 100;
      verdict_hold[channel] = 1'b0;
    end
    ack_ready_percent = 100;
    ack_hold = 1'b0;
  endtask

  task automatic start();
    standard_table();
    memory_defaults();
    ports_defaults();
    while (!rst_n || !ring_rst_n) begin
      @(posedge clk);
    end
    cycles(12);
  endtask

  task automatic finish_run();
    traffic_on = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      verdict_hold[channel] = 1'b0;
    end
    ack_hold = 1'b0;
    drain();
    u_ring.wait_quiet();
    cycles(20);
    if (total_outstanding() != 0) begin
      fail("checks still in flight at the end of the run");
    end
    $display("checks accepted %0d %0d %0d %0d, allowed %0d, faulted %0d, largest latency %0d",
             accepted[0], accepted[1], accepted[2], accepted[3], allowed_count, faulted_count, latency_max);
    $display("reads level 0 %0d level 1 %0d, most in flight %0d, invalidations %0d",
             level0_reads, level1_reads, reads_in_flight_max, invalidations_acked);
    $display("ring forwarded %0d, responses %0d, forward delay %0d, response delay %0d ring cycles",
             u_ring.packets_forwarded, u_ring.responses, u_ring.forward_delay_max, u_ring.response_delay_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // Sustained hit workload
  task automatic test_workload();
    bit [51:0] working [4][16];
    longint unsigned reads_before;
    longint unsigned rate;
    int passes;
    configure(GPT_BASE, 52, 1'b1);
    latency_min = 10;
    latency_max_cycles = 40;
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < 16; index++) begin
        working[channel][index] = granule_address(index < 12 ? 1 : 2, channel * 16 + index, 0);
      end
    end

    // Warm the caches until a whole pass hits
    passes = 0;
    reads_before = 1;
    while (reads_before != level0_reads + level1_reads && passes < 8) begin
      reads_before = level0_reads + level1_reads;
      for (int index = 0; index < 16; index++) begin
        for (int channel = 0; channel < 4; channel++) begin
          push_check(channel, working[channel][index] | 52'(random_below(16) << 12), 2'(random_below(4)));
        end
      end
      drain();
      passes++;
    end
    $display("warm after %0d passes", passes);

    // Measured window
    for (int channel = 0; channel < 4; channel++) begin
      for (int count = 0; count < 2600; count++) begin
        push_check(channel, working[channel][random_below(16)] | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
    end
    cycles(30);
    reads_before = level0_reads + level1_reads;
    window_accepted = 0;
    window_start = cycle + 1;
    window_end = window_start + 2200;
    while (cycle < window_end + 1) begin
      @(posedge clk);
    end
    if (level0_reads + level1_reads != reads_before) begin
      $display("note: %0d table reads during the measured window", level0_reads + level1_reads - reads_before);
    end
    drain();
    rate = window_accepted * 1000 / (window_end - window_start);
    $display("FIGURE hit_checks_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", window_latency_max);
    if (rate < 4000) begin
      fail($sformatf("hit throughput %0d checks per 1000 cycles, below 4000", rate));
    end
    if (window_latency_max > 6) begin
      fail($sformatf("hit latency %0d cycles, above 6", window_latency_max));
    end
  endtask

  // Misses on one line against each fill beat
  task automatic test_miss();
    int line;
    bit [51:0] first;
    bit [51:0] second;
    bit [51:0] third;
    int other;
    configure(GPT_BASE, 52, 1'b1);

    // Fill the first set of each group of 16, change and clear them, then
    // fill the other sets. A valid bit set again by an install elsewhere
    // shows as a stale hit.
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 1) begin
        new_version();
        for (int set = 0; set < 256; set += 16) begin
          first = granule_address(0, set, 0);
          poke(descriptor_word_address(first), word_now(descriptor_word_address(first) >> 3) ^ 64'h7777_7777_7777_7777);
        end
        invalidate(40'h0, 40'hFFF);
      end
      for (int set = 0; set < 256; set++) begin
        if ((set % 16 == 0) == (pass != 1)) begin
          for (int channel = 0; channel < 4; channel++) begin
            first = granule_address(0, set, random_below(16));
            push_check(channel, first, pass == 2 ? world_changed(first) : 2'(random_below(4)));
          end
        end
      end
      drain();
    end

    $display("beat sweep from cycle %0d", cycle);
    latency_min = 6;
    latency_max_cycles = 6;
    beat_gap = 2;
    interleave = 1'b0;
    verdict_timeout = 3000;
    line = 0;
    for (int mode = 0; mode < 3; mode++) begin
      for (int beat = 0; beat < 4; beat++) begin
        if (mode == 2 && (beat == 1 || beat == 2)) begin
          continue;
        end
        for (int delay = -1; delay < 21; delay++) begin
          first = granule_address(6 + line / 2048, (line % 2048) * 8 + 6 + int'(random_below(2)), random_below(16));
          second = granule_address(6 + line / 2048, (line % 2048) * 8 + beat * 2 + int'(random_below(2)), random_below(16));
          third = granule_address(6 + line / 2048, (line % 2048) * 8 + int'(random_below(8)), random_below(16));
          other = mode == 0 ? 0 : 1 + line % 3;
          line++;
          push_check(0, first, 2'(random_below(4)));
          if (delay >= 0) begin
            while (line_reads(first) == 0) begin
              @(posedge clk);
            end
            cycles(delay);
          end
          push_check(other, second, 2'(random_below(4)));
          if (mode == 2) begin
            push_check(other % 3 + 1, third, 2'(random_below(4)));
          end
          drain();
        end
      end
    end
    $display("miss trials %0d, level-1 reads %0d", line, level1_reads);
    memory_defaults();
    verdict_timeout = 20000;
    $display("cache sets from cycle %0d", cycle);
    cache_sets();
    $display("walk-cache sets from cycle %0d", cycle);
    walk_cache_sets();
    walk_cache_high_tables();
    walk_cache_valid_and_lru();
  endtask

  // One pass over the list on every channel
  task automatic check_pass(input bit [51:0] addresses [$], output longint unsigned reads);
    longint unsigned reads_before;
    bit [51:0] address;
    int index;
    reads_before = level0_reads + level1_reads;
    for (int step = 0; step < addresses.size(); step++) begin
      // Neighbours in the list share a table line, so they are spread out
      index = addresses.size() % 8 == 0 ? (step % (addresses.size() / 8)) * 8 + step / (addresses.size() / 8) : step;
      for (int channel = 0; channel < 4; channel++) begin
        address = addresses[index];
        address[15:12] = 4'(random_below(16));
        push_check(channel, address, 2'(random_below(4)));
      end
    end
    drain();
    reads = level0_reads + level1_reads - reads_before;
  endtask

  // Passes until one reads nothing
  task automatic warm_list(input bit [51:0] addresses [$], input string name);
    longint unsigned reads;
    int passes;
    reads = 1;
    passes = 0;
    while (reads != 0 && passes < 8) begin
      check_pass(addresses, reads);
      passes++;
    end
    if (reads != 0) begin
      fail($sformatf("%s still reads the table after %0d passes", name, passes));
    end
  endtask

  function automatic bit [1:0] world_changed(bit [51:0] address);
    for (int world = 0; world < 4; world++) begin
      if (verdict_at(address, 2'(world), version - 1) != verdict_now(address, 2'(world))) begin
        return 2'(world);
      end
    end
    return 2'(random_below(4));
  endfunction

  // Replacement and clearing in every set of every slice
  task automatic cache_sets();
    bit [51:0] first [$];
    bit [51:0] second [$];
    bit [51:0] third [$];
    bit [51:0] untouched [$];
    longint unsigned reads;
    bit [51:0] address;
    bit [39:0] base;
    int low [3] = '{3, 100, 201};
    int high [3] = '{20, 200, 255};
    for (int set = 0; set < 256; set++) begin
      first.push_back(granule_address(21, set, 0));
      second.push_back(granule_address(21, 256 + set, 0));
      third.push_back(granule_address(21, 512 + set, 0));
    end
    warm_list(first, "first tag in every set");
    warm_list(second, "second tag in every set");
    check_pass(first, reads);
    if (reads != 0) begin
      fail($sformatf("both ways of every set filled, yet %0d reads for the first tag", reads));
    end
    warm_list(third, "third tag in every set");
    check_pass(first, reads);
    if (reads != 0) begin
      fail($sformatf("a third tag evicted the most recently used way (%0d reads)", reads));
    end
    check_pass(third, reads);
    warm_list(second, "second tag again");
    check_pass(third, reads);
    if (reads != 0) begin
      fail($sformatf("a returning tag evicted the most recently used way (%0d reads)", reads));
    end

    // Range invalidations over parts of the sets
    for (int window = 0; window < 3; window++) begin
      warm_list(first, "first tag before an invalidation");
      warm_list(third, "third tag before an invalidation");
      for (int region = 0; region < 2; region++) begin
        new_version();
        for (int set = low[window]; set <= high[window]; set++) begin
          address = region == 0 ? first[set] : third[set];
          poke(descriptor_word_address(address), word_now(descriptor_word_address(address) >> 3) ^ 64'h7777_7777_7777_7777);
        end
        address = region == 0 ? first[low[window]] : third[low[window]];
        base = address[51:12] & ~40'hF;
        address = region == 0 ? first[high[window]] : third[high[window]];
        invalidate(base, address[51:12] | 40'hF);
      end

      // Sets outside the ranges keep their descriptors
      untouched.delete();
      for (int set = 0; set < 256; set++) begin
        if (set < low[window] || set > high[window]) begin
          untouched.push_back(first[set]);
          untouched.push_back(third[set]);
        end
      end
      check_pass(untouched, reads);
      if (reads != 0) begin
        fail($sformatf("an invalidation of sets %0d to %0d cleared other sets (%0d reads)", low[window], high[window], reads));
      end
      for (int set = low[window] - 1; set <= high[window] + 1; set++) begin
        if (set >= 0 && set < 256) begin
          for (int channel = 0; channel < 4; channel++) begin
            address = first[set] | 52'(random_below(16) << 12);
            push_check(channel, address, world_changed(address));
            address = third[set] | 52'(random_below(16) << 12);
            push_check(channel, address, world_changed(address));
          end
        end
      end
      drain();
    end
  endtask

  // A new line in every gigabyte each pass, so that only the walker can hit
  task automatic walk_pass(int low, int high, int most, inout int next_line, output longint unsigned reads);
    int passes;
    reads = 1;
    passes = 0;
    while (reads != 0 && passes < most) begin
      reads = level0_reads;
      for (int gigabyte = low; gigabyte < high; gigabyte++) begin
        push_check(gigabyte % 4, granule_address(gigabyte, next_line * 8, random_below(16)), 2'(random_below(4)));
      end
      drain();
      reads = level0_reads - reads;
      next_line++;
      passes++;
    end
    if (reads != 0 && most > 1) begin
      fail($sformatf("level-0 entries of gigabytes %0d to %0d still read after %0d passes", low, high - 1, passes));
    end
  endtask

  // Both ways of every walk-cache set, and invalidations over set ranges
  task automatic walk_cache_sets();
    bit [51:0] lines [$];
    longint unsigned reads;
    int next_line;
    int channel;
    bit touched;
    bit [51:0] address;
    bit [39:0] base;
    bit [39:0] last;
    bit [3:0] gpi_choice [6] = '{4'hF, 4'h9, 4'h8, 4'hB, 4'h0, 4'hA};
    int first_gigabyte [6] = '{256, 259, 287, 350, 424, 494};
    int last_gigabyte [6] = '{256, 275, 288, 400, 484, 511};
    bit partial [6] = '{0, 1, 0, 1, 1, 0};
    for (int gigabyte = 256; gigabyte < 768; gigabyte++) begin
      poke(GPT_BASE + 52'(gigabyte * 8), block_entry(gpi_choice[gigabyte % 6]));
    end
    invalidate(40'h0, '1);

    // Replacement with a third tag in every set
    next_line = 0;
    walk_pass(256, 512, 8, next_line, reads);
    walk_pass(256, 384, 1, next_line, reads);
    walk_pass(640, 768, 8, next_line, reads);
    walk_pass(256, 384, 1, next_line, reads);
    if (reads != 0) begin
      fail($sformatf("a third level-0 entry evicted the most recently used way (%0d reads)", reads));
    end
    walk_pass(640, 768, 1, next_line, reads);
    walk_pass(384, 512, 8, next_line, reads);
    walk_pass(640, 768, 1, next_line, reads);
    if (reads != 0) begin
      fail($sformatf("a returning level-0 entry evicted the most recently used way (%0d reads)", reads));
    end

    for (int window = 0; window < 6; window++) begin
      walk_pass(256, 512, 8, next_line, reads);
      new_version();
      for (int gigabyte = first_gigabyte[window]; gigabyte <= last_gigabyte[window]; gigabyte++) begin
        poke(GPT_BASE + 52'(gigabyte * 8), block_entry(gpi_choice[(gigabyte + window + 1) % 6]));
      end
      base = {22'(first_gigabyte[window]), 18'h0};
      last = {22'(last_gigabyte[window]), 18'h3FFFF};
      if (partial[window]) begin
        base = base + 40'h1234;
        last = last - 40'h2345;
      end
      invalidate(base, last);

      // Sets the range does not touch keep their entries
      reads = level0_reads;
      for (int gigabyte = 256; gigabyte < 512; gigabyte++) begin
        touched = last_gigabyte[window] - first_gigabyte[window] >= 127;
        for (int other = first_gigabyte[window]; other <= last_gigabyte[window]; other++) begin
          if (other % 128 == gigabyte % 128) begin
            touched = 1'b1;
          end
        end
        if (!touched) begin
          push_check(gigabyte % 4, granule_address(gigabyte, next_line * 8, random_below(16)), 2'(random_below(4)));
        end
      end
      next_line++;
      drain();
      if (level0_reads != reads) begin
        fail($sformatf("an invalidation of gigabytes %0d to %0d cleared other walk-cache sets (%0d reads)",
                       first_gigabyte[window], last_gigabyte[window], level0_reads - reads));
      end
      channel = 0;
      for (int gigabyte = first_gigabyte[window] - 1; gigabyte <= last_gigabyte[window] + 1; gigabyte++) begin
        address = granule_address(gigabyte, next_line * 8, 0);
        address[29:12] = partial[window] ? 18'h1234 + 18'(random_below(4096)) : 18'(random_below(262144));
        if (address[51:12] >= base && address[51:12] <= last) begin
          push_check(channel, address, world_changed(address));
          channel = (channel + 1) % 4;
        end
      end
      next_line++;
      drain();
    end
  endtask

  // Level-1 tables with high address bits, used again from both walk-cache ways
  task automatic walk_cache_high_tables();
    bit [51:0] table_base [2] = '{52'h8_1040_0100_0000, 52'h8_C0C0_0200_0000};
    int gigabyte [2] = '{100, 228};
    longint unsigned reads;
    bit [51:0] address;
    for (int index = 0; index < 2; index++) begin
      poke(GPT_BASE + 52'(gigabyte[index] * 8), table_entry(table_base[index]));
      for (int descriptor = 0; descriptor < 128; descriptor++) begin
        poke(table_base[index] + 52'(descriptor * 8), uniform_descriptor(descriptor % 3 == 0 ? 4'hF : 4'h8 + 4'(descriptor % 4)));
      end
    end
    invalidate(40'h0, '1);

    // First walks fill way 0 then way 1 of one set
    for (int index = 0; index < 2; index++) begin
      push_check(index, granule_address(gigabyte[index], 0, random_below(16)), 2'(random_below(4)));
      drain();
    end
    reads = level0_reads;
    for (int line = 1; line < 8; line++) begin
      for (int index = 0; index < 2; index++) begin
        address = granule_address(gigabyte[index], line * 8 + random_below(8), random_below(16));
        push_check(2 * index + line % 2, address, world_with(address, 1'b1));
        address = granule_address(gigabyte[index], line * 8 + random_below(8), random_below(16));
        push_check(2 * index + line % 2, address, world_with(address, 1'b0));
      end
    end
    drain();
    if (level0_reads != reads) begin
      fail($sformatf("walks through cached level-0 table entries read level 0 again (%0d reads)", level0_reads - reads));
    end

    // A range whose last granule is above its base only through bit 36
    new_version();
    poke(GPT_BASE + 52'(gigabyte[0] * 8), block_entry(4'h0));
    poke(GPT_BASE + 52'(gigabyte[1] * 8), block_entry(4'hF));
    invalidate({22'(gigabyte[0]), 18'h0}, 40'h10_0000_0000);
    for (int line = 8; line < 12; line++) begin
      for (int index = 0; index < 2; index++) begin
        push_check(2 * index + line % 2, granule_address(gigabyte[index], line * 8, random_below(16)), 2'(random_below(4)));
      end
    end
    drain();
  endtask

  // One walk per call, on a line not used before in that gigabyte
  int fresh_line = 200;

  task automatic walk_once(int gigabyte, int channel);
    push_check(channel, granule_address(gigabyte, fresh_line * 8, random_below(16)), 2'(random_below(4)));
    fresh_line++;
    drain();
  endtask

  // Valid bits of a cleared set stay clear while other sets fill, and LRU
  // order kept in two sets at once
  task automatic walk_cache_valid_and_lru();
    longint unsigned reads;
    int gigabytes [9] = '{101, 102, 103, 92, 220, 93, 221, 348, 349};
    foreach (gigabytes[index]) begin
      poke(GPT_BASE + 52'(gigabytes[index] * 8), block_entry(4'hF));
    end
    invalidate(40'h0, '1);

    // Sets filled, cleared, then others filled
    walk_once(101, 0);
    walk_once(102, 1);
    new_version();
    poke(GPT_BASE + 52'(101 * 8), block_entry(4'h0));
    poke(GPT_BASE + 52'(102 * 8), block_entry(4'h0));
    invalidate({22'(101), 18'h0}, {22'(102), 18'h3FFFF});
    walk_once(103, 2);
    walk_once(92, 3);
    walk_once(220, 0);
    reads = level0_reads;
    walk_once(101, 1);
    walk_once(102, 2);
    if (level0_reads - reads != 2) begin
      fail($sformatf("walks to cleared walk-cache sets made %0d level-0 reads, expected 2", level0_reads - reads));
    end

    // Set 92 holds 92 and 220, set 93 holds 93 and 221
    walk_once(93, 3);
    walk_once(221, 0);
    reads = level0_reads;
    walk_once(92, 1);
    walk_once(221, 2);
    walk_once(220, 3);
    walk_once(93, 0);
    if (level0_reads != reads) begin
      fail($sformatf("walks to cached level-0 entries made %0d level-0 reads", level0_reads - reads));
    end

    // Third tags replace the least recently used way of each set
    walk_once(348, 1);
    walk_once(349, 2);
    reads = level0_reads;
    walk_once(220, 3);
    walk_once(93, 0);
    if (level0_reads != reads) begin
      fail($sformatf("a third tag replaced the most recently used way (%0d level-0 reads)", level0_reads - reads));
    end
    walk_once(92, 1);
    walk_once(221, 2);
    if (level0_reads - reads != 2) begin
      fail($sformatf("a third tag kept the least recently used way (%0d level-0 reads, expected 2)", level0_reads - reads));
    end
  endtask

  // Verdict back-pressure, full buffers, misses in a hit stream
  task automatic test_backpressure();
    bit [51:0] warm [4][8];
    bit [51:0] fresh [4][32];
    int fresh_reads [4][32];
    int fresh_count [4];
    bit fresh_waiting [4];
    bit [51:0] address;
    configure(GPT_BASE, 52, 1'b1);

    // Full pending buffer and miss queue behind held verdicts
    latency_min = 150;
    latency_max_cycles = 200;
    for (int channel = 0; channel < 4; channel++) begin
      verdict_hold[channel] = channel != 2;
    end
    verdict_ready_percent[2] = 20;
    for (int index = 0; index < 40; index++) begin
      push_check(0, granule_address(7, (index / 2) * 8 + (index % 2) * 5, random_below(16)), 2'(random_below(4)));
    end
    for (int index = 0; index < 30; index++) begin
      push_check(1, granule_address(8, (index % 2) * 8 + int'(random_below(8)), random_below(16)), 2'(random_below(4)));
    end
    for (int index = 0; index < 30; index++) begin
      push_check(2, granule_address(9, (index / 2) * 8 + int'(random_below(8)), random_below(16)), 2'(random_below(4)));
    end
    for (int index = 0; index < 12; index++) begin
      push_check(3, granule_address(10, index * 8, random_below(16)), 2'(random_below(4)));
    end
    cycles(700);
    $display("held checks in flight %0d %0d %0d %0d, queued %0d %0d %0d %0d",
             outstanding[0], outstanding[1], outstanding[2], outstanding[3],
             check_queue[0].size(), check_queue[1].size(), check_queue[2].size(), check_queue[3].size());
    for (int channel = 0; channel < 4; channel++) begin
      verdict_hold[channel] = 1'b0;
    end
    drain();
    verdict_ready_percent[2] = 100;

    // Misses inside a sustained hit stream
    latency_min = 8;
    latency_max_cycles = 30;
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < 8; index++) begin
        warm[channel][index] = granule_address(1, channel * 16 + index, 0);
      end
      fresh_count[channel] = 0;
      fresh_waiting[channel] = 1'b0;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 8; index++) begin
        for (int channel = 0; channel < 4; channel++) begin
          push_check(channel, warm[channel][index] | 52'(random_below(16) << 12), 2'(random_below(4)));
        end
      end
      drain();
    end
    for (int step = 0; step < 2500; step++) begin
      @(posedge clk);
      for (int channel = 0; channel < 4; channel++) begin
        if (fresh_waiting[channel]) begin
          address = fresh[channel][fresh_count[channel] - 1];
          if (descriptor_retired.exists({2'(channel), address[51:16]})) begin
            fresh_waiting[channel] = 1'b0;
            fresh_reads[channel][fresh_count[channel] - 1] = line_reads(address);
          end
        end
        if (check_queue[channel].size() < 2) begin
          if (!fresh_waiting[channel] && fresh_count[channel] < 32 && random_percent(1)) begin
            address = granule_address(11 + channel, fresh_count[channel] * 8, random_below(16));
            fresh[channel][fresh_count[channel]] = address;
            fresh_count[channel]++;
            fresh_waiting[channel] = 1'b1;
          end else if (fresh_count[channel] > int'(fresh_waiting[channel]) && random_percent(30)) begin
            address = fresh[channel][random_below(fresh_count[channel] - int'(fresh_waiting[channel]))];
          end else begin
            address = warm[channel][random_below(8)];
          end
          address[15:12] = 4'(random_below(16));
          push_check(channel, address, 2'(random_below(4)));
        end
      end
    end
    drain();
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < fresh_count[channel] - int'(fresh_waiting[channel]); index++) begin
        if (line_reads(fresh[channel][index]) != fresh_reads[channel][index]) begin
          fail($sformatf("channel %0d descriptor %h walked %0d more times after its miss was resolved",
                         channel, fresh[channel][index][51:16], line_reads(fresh[channel][index]) - fresh_reads[channel][index]));
        end
      end
      $display("channel %0d resolved %0d new descriptors inside the hit stream", channel, fresh_count[channel]);
    end

    // Both descriptors of one beat missed together, then hit
    for (int round = 0; round < 8; round++) begin
      for (int channel = 0; channel < 4; channel++) begin
        address = granule_address(15, 1024 + (round * 4 + channel) * 8 + 2 * (round % 4), random_below(16));
        fresh[channel][round] = address;
        push_check(channel, address, 2'(random_below(4)));
        push_check(channel, address | 52'h1_0000, 2'(random_below(4)));
      end
      drain();
    end
    for (int channel = 0; channel < 4; channel++) begin
      for (int round = 0; round < 8; round++) begin
        fresh_reads[channel][round] = line_reads(fresh[channel][round]);
        push_check(channel, fresh[channel][round], 2'(random_below(4)));
        push_check(channel, fresh[channel][round] | 52'h1_0000, 2'(random_below(4)));
      end
    end
    drain();
    for (int channel = 0; channel < 4; channel++) begin
      for (int round = 0; round < 8; round++) begin
        if (line_reads(fresh[channel][round]) != fresh_reads[channel][round]) begin
          fail($sformatf("channel %0d: descriptors %h and %h of one beat resolved together, yet walked again",
                         channel, fresh[channel][round][51:16], fresh[channel][round][51:16] + 1));
        end
      end
    end

    pending_age_order();

    // Random verdict back-pressure
    for (int channel = 0; channel < 4; channel++) begin
      verdict_ready_percent[channel] = 30;
    end
    pick_hot_set(0, 3);
    traffic_gb_low = 0;
    traffic_gb_high = 3;
    traffic_on = 1'b1;
    cycles(1500);
    traffic_on = 1'b0;
    drain();
  endtask

  // Pending entries taken out of index order and resolved by one beat.
  // Entries 0 to first-1 wait on line A, entry first on B and entry first+1
  // on C. With B done, P and Q on line D take entries first and first+2.
  // With C done, R joins D and takes entry first+1. One beat of D then
  // resolves P, R and Q together, whose age order is P, Q, R.
  task automatic pending_age_order();
    bit [51:0] lines [4];
    bit [51:0] address;
    int base;
    memory_defaults();
    ports_defaults();
    for (int first = 0; first < 10; first++) begin
      base = 16 + first * 4;
      for (int line = 0; line < 4; line++) begin
        lines[line] = line_of(granule_address(41, (base + line) * 8, 0));
        hold_reads[lines[line]] = 1'b1;
      end
      for (int index = 0; index < first; index++) begin
        push_check(0, granule_address(41, base * 8, random_below(16)), 2'(random_below(4)));
      end
      push_check(0, granule_address(41, (base + 1) * 8, random_below(16)), 2'(random_below(4)));
      push_check(0, granule_address(41, (base + 2) * 8, random_below(16)), 2'(random_below(4)));
      for (int wait_cycles = 0; wait_cycles < 1000 && line_reads(granule_address(41, (base + 2) * 8, 0)) == 0; wait_cycles++) begin
        @(posedge clk);
      end
      hold_reads.delete(lines[1]);
      wait_outstanding(0, first + 1, 500, "pending age order, line B");

      address = granule_address(41, (base + 3) * 8, 0);
      push_check(0, address | 52'(1 << 12), 2'(random_below(4)));
      push_check(0, address | 52'(2 << 12), 2'(random_below(4)));
      for (int wait_cycles = 0; wait_cycles < 1000 && line_reads(address) == 0; wait_cycles++) begin
        @(posedge clk);
      end
      hold_reads.delete(lines[2]);
      wait_outstanding(0, first + 2, 500, "pending age order, line C");

      push_check(0, address | 52'(3 << 12), 2'(random_below(4)));
      cycles(20);
      hold_reads.delete(lines[3]);
      wait_outstanding(0, first, 500, "pending age order, line D");
      hold_reads.delete(lines[0]);
      wait_outstanding(0, 0, 500, "pending age order, line A");
    end
    drain();
  endtask

  // Invalidation under traffic
  task automatic change_range(bit [39:0] base, bit [39:0] last);
    bit [51:0] address;
    for (bit [40:0] granule = {1'b0, base}; granule <= {1'b0, last}; granule++) begin
      address = {granule[39:0], 12'h000};
      if (address[51:30] < TABLE_COUNT && word_now(level0_address(address) >> 3) == table_entry(table_of(int'(address[51:30])))) begin
        set_gpi(address, 4'(random_below(16)));
      end
    end
  endtask

  task automatic test_inv();
    bit [51:0] address;
    bit [51:0] other;
    bit [51:0] level0;
    bit [51:0] line_address;
    bit [39:0] base;
    bit [39:0] last;
    bit [1:0] world;
    longint unsigned acked;
    configure(GPT_BASE, 52, 1'b1);

    // Table changes under traffic
    latency_min = 4;
    latency_max_cycles = 30;
    ar_ready_percent = 80;
    r_valid_percent = 80;
    ack_ready_percent = 50;
    for (int channel = 0; channel < 4; channel++) begin
      verdict_ready_percent[channel] = 80;
    end
    pick_hot_set(0, 2);
    traffic_gb_low = 0;
    traffic_gb_high = 2;
    traffic_on = 1'b1;
    for (int round = 0; round < 16; round++) begin
      cycles(int'(random_range(60, 200)));
      new_version();
      if (round % 5 == 4) begin
        poke(GPT_BASE + 52'(2 * 8), block_entry(round % 2 == 0 ? 4'h9 : 4'hF));
        push_invalidation({22'd2, 18'h0}, {22'd2, 18'h3FFFF});
      end else begin
        address = round % 2 == 0 ? hot_address[random_below(4)][random_below(16)] : random_address(0, 1);
        if (address[51:30] == 2) begin
          address[51:30] = 1;
        end
        base = address[51:12] - 40'(random_below(3));
        last = base + 40'(random_below(40));
        change_range(base, last);
        push_invalidation(base, last);
      end
    end
    traffic_on = 1'b0;
    drain();
    ack_ready_percent = 100;
    for (int channel = 0; channel < 4; channel++) begin
      verdict_ready_percent[channel] = 100;
    end
    memory_defaults();

    // Older hits held behind verdict back-pressure
    address = granule_address(1, 5, 3);
    for (int pass = 0; pass < 2; pass++) begin
      push_check(0, address, 2'(random_below(4)));
      drain();
    end
    verdict_hold[0] = 1'b1;
    for (int index = 0; index < 8; index++) begin
      push_check(0, address, 2'(index % 4));
    end
    cycles(20);
    new_version();
    set_gpi(address, gpi_of(address) ^ 4'h6);
    acked = invalidations_acked;
    push_invalidation(address[51:12], address[51:12]);
    cycles(300);
    if (invalidations_acked != acked) begin
      fail("invalidation acknowledged while older verdicts in its range were held");
    end
    verdict_hold[0] = 1'b0;
    wait_invalidations();
    push_check(0, address, world_with(address, 1'b1));
    push_check(1, address, world_with(address, 1'b0));
    drain();

    // Acknowledgement held while new checks arrive
    ack_hold = 1'b1;
    new_version();
    set_gpi(address, gpi_of(address) ^ 4'h1);
    push_invalidation(address[51:12], address[51:12]);
    cycles(40);
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, address, 2'(random_below(4)));
    end
    cycles(60);
    ack_hold = 1'b0;
    drain();
    push_check(2, address, 2'(random_below(4)));
    drain();

    // Beats in flight and installs queued at the invalidation
    latency_min = 8;
    latency_max_cycles = 8;
    beat_gap = 1;
    interleave = 1'b0;
    for (int delay = -4; delay < 14; delay++) begin
      address = granule_address(12, (delay + 4) * 8 + 3, random_below(16));
      world = world_with(address, 1'b1);
      line_address = descriptor_word_address(address) & ~52'h3F;
      hold_reads[line_address] = 1'b1;
      for (int index = 0; index < 6; index++) begin
        push_check(1, granule_address(1, 16 + index, 0) | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
      push_check(1, address, world);
      for (int index = 0; index < 20; index++) begin
        push_check(1, granule_address(1, 16 + index % 6, 0) | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
      while (line_reads(address) == 0) begin
        @(posedge clk);
      end
      new_version();
      set_gpi(address, gpi_of(address) ^ 4'h7);
      if (delay < 0) begin
        hold_reads.delete(line_address);
        cycles(-delay);
        push_invalidation(address[51:16] << 4, (address[51:16] << 4) | 40'hF);
      end else begin
        acked = invalidations_accepted;
        push_invalidation(address[51:16] << 4, (address[51:16] << 4) | 40'hF);
        wait_accepted(acked + 1);
        cycles(delay);
        hold_reads.delete(line_address);
      end
      wait_invalidations();
      push_check(1, address, world);
      push_check(2, address, world);
      drain();
    end
    memory_defaults();

    // Out-of-range walk in the same gigabyte with a late level-0 read, at
    // several seeds so that the beat's timing does not rest on one
    for (int trial = 0; trial < 4; trial++) begin
      random_seed(seed * 16 + trial);
      out_of_range_walk(20 + trial, 40 + trial);
    end

    // Two invalidations with a stale walk answered late. The held check is
    // on descriptor 40 and the range covers descriptor 41 of the same line,
    // so only the walker's wait for its stale walk holds the first
    // acknowledgement back.
    other = granule_address(13, 40, 2);
    address = granule_address(13, 41, 7);
    line_address = descriptor_word_address(other) & ~52'h3F;
    hold_reads[line_address] = 1'b1;
    push_check(2, other, world_with(other, 1'b1));
    while (line_reads(other) == 0) begin
      @(posedge clk);
    end
    new_version();
    set_gpi(address, gpi_of(address) ^ 4'h3);
    acked = invalidations_acked;
    push_invalidation(address[51:12], address[51:12]);
    cycles(200);
    push_check(3, address, 2'(random_below(4)));
    cycles(50);
    hold_reads.delete(line_address);
    wait_invalidations();
    if (!last_beat_cycle.exists(line_address) || last_beat_cycle[line_address] >= last_ack_cycle) begin
      fail("invalidation acknowledged before its stale walk delivered its last beat");
    end
    new_version();
    set_gpi(address, gpi_of(address) ^ 4'h5);
    invalidate(address[51:12], address[51:12]);
    push_check(2, address, 2'(random_below(4)));
    push_check(3, address, 2'(random_below(4)));
    push_check(1, other, 2'(random_below(4)));
    drain();

    // Installs around an invalidation that changes earlier descriptors
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++) begin
        for (int channel = 0; channel < 4; channel++) begin
          push_check(channel, granule_address(16, round * 64 + index * 8, random_below(16)), 2'(random_below(4)));
        end
        drain();
      end
      new_version();
      for (int index = 0; index < 4; index++) begin
        address = granule_address(16, round * 64 + index * 8, 0);
        poke(descriptor_word_address(address), word_now(descriptor_word_address(address) >> 3) ^ 64'h7777_7777_7777_7777);
      end
      invalidate(granule_address(16, round * 64, 0) >> 12, (granule_address(16, round * 64 + 24, 0) >> 12) | 40'hF);
      for (int channel = 0; channel < 4; channel++) begin
        push_check(channel, granule_address(16, round * 64 + 40, random_below(16)), 2'(random_below(4)));
      end
      drain();
      for (int index = 0; index < 4; index++) begin
        for (int channel = 0; channel < 4; channel++) begin
          address = granule_address(16, round * 64 + index * 8, random_below(16));
          push_check(channel, address, world_changed(address));
        end
      end
      drain();
    end

    stale_walk_in_every_slot();
    line_entries_in_range();
    pending_entries_high_granule();
    ack_under_hit_stream();
    walk_around_compare();
    one_request_per_line_entry();

    // Empty range
    invalidate(40'h10, 40'h0F);
  endtask

  // A walk of another line in the same gigabyte has sampled the old block
  // entry, and its level-0 beat comes after the acknowledgement
  task automatic out_of_range_walk(int gigabyte, int table_gigabyte);
    bit [51:0] address;
    bit [51:0] other;
    bit [51:0] level0;
    memory_defaults();
    latency_min = 2 + int'(random_below(6));
    latency_max_cycles = latency_min + int'(random_below(20));
    address = granule_address(gigabyte, 100, 4);
    other = granule_address(gigabyte, 7, 9);
    level0 = level0_address(address);
    poke(level0, block_entry(4'hF));
    invalidate(40'h0, '1);
    hold_reads[level0] = 1'b1;
    push_check(0, address, 2'd1);
    while (!read_accept_cycle.exists(level0)) begin
      @(posedge clk);
    end
    new_version();
    poke(level0, table_entry(table_of(table_gigabyte)));
    poke(table_of(table_gigabyte) + 52'(100 * 8), uniform_descriptor(4'hF));
    poke(table_of(table_gigabyte) + 52'(7 * 8), 64'hFFFF_FFFF_FFFF_FFFF & ~(64'hF << (9 * 4)));
    push_invalidation(other[51:12], other[51:12]);
    for (int wait_cycles = 0; wait_cycles < 400 && (invalidation_busy || invalidation_presented > 0 || invalidation_queue.size() > 0); wait_cycles++) begin
      @(posedge clk);
    end
    if (invalidation_busy) begin
      $display("note: the acknowledgement waited for an out-of-range walk");
    end
    cycles(int'(random_below(40)));
    hold_reads.delete(level0);
    drain();
    push_check(1, other, 2'd1);
    push_check(0, other, 2'd1);
    push_check(0, address, 2'd1);
    drain();
    memory_defaults();
  endtask

  // One line request for each line entry. Every walk slot is held busy and
  // slice 3 keeps its line entries 0 to 2 waiting, so check X takes line
  // entry 3 and the last free slot, and a check B of slice 0 waits at the
  // walker's intake behind it. An invalidation then marks X's walk stale,
  // and two slots are freed. Any second request for X's line would now start
  // a walk of its own, so the line must still be read exactly once.
  task automatic one_request_per_line_entry();
    bit [51:0] held [$];
    bit [51:0] address;
    bit [51:0] blocked;
    int line_count;
    memory_defaults();
    ports_defaults();
    for (int gigabyte = 8; gigabyte < 12; gigabyte++) begin
      push_check(0, granule_address(gigabyte, 16, random_below(16)), 2'(random_below(4)));
    end
    drain();
    for (int index = 0; index < 15; index++) begin
      held.push_back(granule_address(8 + index % 3, 1024 + index * 8, random_below(16)));
      hold_reads[line_of(held[index])] = 1'b1;
    end
    for (int index = 0; index < 3; index++) begin
      push_check(3, held[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 3; wait_cycles++) begin
      @(posedge clk);
    end
    for (int index = 3; index < 14; index++) begin
      push_check(index % 2, held[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 14; wait_cycles++) begin
      @(posedge clk);
    end
    // The last held walk comes from slice 2, so the arbiter turns to slice 3
    // next
    push_check(2, held[14], 2'(random_below(4)));
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 15; wait_cycles++) begin
      @(posedge clk);
    end

    address = granule_address(11, 512, random_below(16));
    blocked = granule_address(8, 2048, random_below(16));
    hold_reads[line_of(address)] = 1'b1;
    hold_reads[line_of(blocked)] = 1'b1;
    line_count = line_reads(address);
    push_check(3, address, 2'(random_below(4)));
    push_check(0, blocked, 2'(random_below(4)));
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 16; wait_cycles++) begin
      @(posedge clk);
    end
    cycles(20);
    new_version();
    set_gpi(address, gpi_of(address) ^ 4'h6);
    push_invalidation({address[51:16], 4'h0}, {address[51:16], 4'hF});
    cycles(60);
    hold_reads.delete(line_of(held[3]));
    hold_reads.delete(line_of(held[4]));
    cycles(100);
    if (line_reads(address) - line_count != 1) begin
      fail($sformatf("line of one check read %0d times", line_reads(address) - line_count));
    end
    foreach (held[index]) begin
      hold_reads.delete(line_of(held[index]));
    end
    hold_reads.delete(line_of(address));
    hold_reads.delete(line_of(blocked));
    wait_invalidations();
    drain();
    push_check(3, address, 2'(random_below(4)));
    drain();
  endtask

  // Waiting on one channel while other channels keep checks in flight
  task automatic wait_retired(int channel, longint unsigned count, int limit, string what);
    for (int wait_cycles = 0; wait_cycles < limit && retired[channel] < count; wait_cycles++) begin
      @(posedge clk);
    end
    if (retired[channel] < count) begin
      fail($sformatf("%s: channel %0d has retired %0d of %0d checks after %0d cycles", what, channel, retired[channel], count, limit));
    end
  endtask

  task automatic wait_outstanding(int channel, int count, int limit, string what);
    for (int wait_cycles = 0; wait_cycles < limit && outstanding[channel] > count; wait_cycles++) begin
      @(posedge clk);
    end
    if (outstanding[channel] > count) begin
      fail($sformatf("%s: channel %0d still has %0d checks in flight after %0d cycles", what, channel, outstanding[channel], limit));
    end
  endtask

  function automatic bit [51:0] line_of(bit [51:0] address);
    return descriptor_word_address(address) & ~52'h3F;
  endfunction

  // An invalidation far from a sustained hit stream on all four channels.
  // Checks accepted after it are not among the older ones, so the
  // acknowledgement must not wait for the stream to stop.
  task automatic ack_under_hit_stream();
    longint unsigned acked;
    int saved_percent;
    int saved_hot;
    memory_defaults();
    ports_defaults();
    pick_hot_set(0, 1);
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < 16; index++) begin
        push_check(channel, hot_address[channel][index], 2'(random_below(4)));
      end
    end
    drain();
    saved_percent = traffic_percent;
    saved_hot = traffic_hot_percent;
    traffic_percent = 100;
    traffic_hot_percent = 100;
    traffic_on = 1'b1;
    cycles(100);
    acked = invalidations_acked;
    push_invalidation({22'd60, 14'd200, 4'h0}, {22'd60, 14'd200, 4'hF});
    for (int wait_cycles = 0; wait_cycles < 300 && invalidations_acked == acked; wait_cycles++) begin
      @(posedge clk);
    end
    if (invalidations_acked == acked) begin
      fail("invalidation of an unchecked granule not acknowledged within 300 cycles of a sustained hit stream");
    end
    traffic_on = 1'b0;
    traffic_percent = saved_percent;
    traffic_hot_percent = saved_hot;
    drain();
  endtask

  // A check whose line request reaches the walker in the cycles around an
  // invalidation's range compare. Its gigabyte's level-0 entry moves from an
  // all-access table to an empty one, and the walk cache holds the old entry
  // until the command. The range is the whole gigabyte. Slice 3 keeps line
  // entries 0 to 2 waiting on held reads, so the check takes entry 3. Every
  // offset must make exactly one level-1 read, and checks accepted after the
  // acknowledgement must fault.
  task automatic walk_around_compare();
    bit [51:0] held [3];
    bit [51:0] address;
    bit [51:0] old_table;
    bit [51:0] new_table;
    bit [39:0] base;
    int gigabyte;
    longint unsigned reads_before;
    longint unsigned retired_before;
    longint unsigned retired_target [4];
    memory_defaults();
    ports_defaults();
    for (int index = 0; index < 3; index++) begin
      held[index] = granule_address(33, index * 8, random_below(16));
      hold_reads[line_of(held[index])] = 1'b1;
      push_check(3, held[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && line_reads(held[2]) == 0; wait_cycles++) begin
      @(posedge clk);
    end

    for (int offset = -10; offset <= 10; offset++) begin
      gigabyte = 100 + offset;
      old_table = TABLE_AREA + 52'h100_0000 + 52'(offset + 10) * 52'h4_0000;
      new_table = old_table + 52'h2_0000;
      poke(GPT_BASE + 52'(gigabyte * 8), table_entry(old_table));
      for (int descriptor = 8; descriptor < 16; descriptor++) begin
        poke(old_table + 52'(descriptor * 8), uniform_descriptor(4'hF));
      end
      push_check(0, granule_address(gigabyte, 64, random_below(16)), 2'(random_below(4)));
      wait_retired(0, retired[0] + 1, 500, "walk-cache warm-up");
      // A walk of another gigabyte leaves its line in the free slot, so a
      // walk started there during the compare cycles is not in range by
      // the slot's old line
      push_check(0, granule_address(1, 2048 + (offset + 10) * 8, random_below(16)), 2'(random_below(4)));
      wait_retired(0, retired[0] + 1, 500, "walk of another gigabyte");

      new_version();
      poke(GPT_BASE + 52'(gigabyte * 8), table_entry(new_table));
      address = granule_address(gigabyte, 8, random_below(16));
      base = {22'(gigabyte), 18'h0};
      reads_before = level1_reads;
      retired_before = retired[3];
      if (offset < 0) begin
        push_check(3, address, 2'(random_below(4)));
        cycles(-offset);
        push_invalidation(base, base | 40'h3FFFF);
      end else begin
        push_invalidation(base, base | 40'h3FFFF);
        push_check(3, address, 2'(random_below(4)), offset);
      end
      wait_invalidations();
      wait_retired(3, retired_before + 1, 500, "check around the range compare");
      cycles(60);
      if (level1_reads - reads_before != 1) begin
        fail($sformatf("offset %0d: %0d level-1 reads for one check of a line", offset, level1_reads - reads_before));
      end
      for (int channel = 0; channel < 4; channel++) begin
        retired_target[channel] = retired[channel] + 1;
        push_check(channel, granule_address(gigabyte, 8, random_below(16)), 2'(random_below(4)));
      end
      for (int channel = 0; channel < 4; channel++) begin
        wait_retired(channel, retired_target[channel], 500, "checks after the acknowledgement");
      end
    end
    foreach (held[index]) begin
      hold_reads.delete(line_of(held[index]));
    end
    drain();
  endtask

  // Every line entry of one slice waiting on a held read at an invalidation
  // over all of their lines
  task automatic line_entries_in_range();
    bit [51:0] addresses [$];
    bit [51:0] line_address;
    push_check(0, granule_address(28, 200, random_below(16)), 2'(random_below(4)));
    drain();
    for (int line = 0; line < 7; line++) begin
      addresses.push_back(granule_address(28, (32 + line) * 8 + random_below(8), random_below(16)));
      hold_reads[descriptor_word_address(addresses[line]) & ~52'h3F] = 1'b1;
      push_check(0, addresses[line], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && line_reads(addresses[6]) == 0; wait_cycles++) begin
      @(posedge clk);
    end
    new_version();
    foreach (addresses[line]) begin
      set_gpi(addresses[line], gpi_of(addresses[line]) ^ 4'h6);
    end
    push_invalidation(granule_address(28, 32 * 8, 0) >> 12, (granule_address(28, 39 * 8, 0) >> 12) - 40'h1);
    cycles(30);
    foreach (addresses[line]) begin
      hold_reads.delete(descriptor_word_address(addresses[line]) & ~52'h3F);
    end
    wait_invalidations();
    drain();
    // Fresh checks of the same granules after the acknowledgement
    foreach (addresses[line]) begin
      push_check(line % 2, addresses[line], world_changed(addresses[line]));
    end
    drain();
  endtask

  // The eighth pending entry of a slice, behind seven checks on two held
  // lines, holds a granule with PA[39] set, alone in the range, and its
  // verdict is held back past the walk
  task automatic pending_entries_high_granule();
    bit [51:0] fillers [$];
    bit [51:0] address;
    bit [51:0] level0;
    push_check(0, granule_address(29, 200, random_below(16)), 2'(random_below(4)));
    poke(GPT_BASE + 52'(512 * 8), block_entry(4'hF));
    drain();
    for (int index = 0; index < 7; index++) begin
      fillers.push_back(granule_address(29, (40 + index % 2) * 8 + index / 2, random_below(16)));
      hold_reads[descriptor_word_address(fillers[index]) & ~52'h3F] = 1'b1;
      push_check(0, fillers[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && line_reads(fillers[6]) == 0; wait_cycles++) begin
      @(posedge clk);
    end
    address = granule_address(512, 0, random_below(16));
    level0 = level0_address(address);
    hold_reads[level0] = 1'b1;
    verdict_hold[0] = 1'b1;
    push_check(0, address, 2'(random_below(4)));
    while (!read_accept_cycle.exists(level0)) begin
      @(posedge clk);
    end
    push_invalidation(40'h800_0000, 40'hFFF_FFFF);
    cycles(30);
    hold_reads.delete(level0);
    cycles(200);
    foreach (fillers[index]) begin
      hold_reads.delete(descriptor_word_address(fillers[index]) & ~52'h3F);
    end
    verdict_hold[0] = 1'b0;
    wait_invalidations();
    drain();
  endtask

  // Every walk slot busy with held reads and more lines queued behind them.
  // A first invalidation covers the upper half of the line held on AXI ID 13,
  // whose own check lies below the range, so only that stale walk holds the
  // acknowledgement back. A check of the changed half and a second
  // invalidation over it follow before the stale beats are let through.
  task automatic stale_walk_in_every_slot();
    bit [51:0] checks [$];
    bit [51:0] lines [$];
    bit [51:0] address;
    bit [51:0] fresh;
    bit [1:0] fresh_world;
    bit [39:0] base;
    bit [39:0] last;
    int target;
    int gigabyte;
    int descriptor;
    bit found;
    longint unsigned accepted_before;
    longint unsigned reads_before;
    longint unsigned acked;
    int stale_id;
    memory_defaults();
    for (int index = 0; index < 4; index++) begin
      push_check(index, granule_address(24 + index, 8, random_below(16)), 2'(random_below(4)));
    end
    drain();
    reads_before = level1_reads;
    for (int index = 0; index < 22; index++) begin
      address = granule_address(24 + index % 4, (40 + index) * 8 + 64, random_below(16));
      checks.push_back(address);
      lines.push_back(descriptor_word_address(address) & ~52'h3F);
      hold_reads[lines[index]] = 1'b1;
      push_check(index % 4, address, 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 3000 && reads_in_flight < 16; wait_cycles++) begin
      @(posedge clk);
    end
    cycles(50);
    target = -1;
    if (!$value$plusargs("stale_id=%d", stale_id)) begin
      stale_id = 13;
    end
    if (u_mem.slot_busy[stale_id]) begin
      for (int index = 0; index < 22; index++) begin
        if (lines[index] == u_mem.slot_address[stale_id]) begin
          target = index;
        end
      end
    end
    if (target < 0) begin
      fail($sformatf("no held walk read on AXI ID %0d with 22 lines requested (%0d reads held)", stale_id, reads_in_flight));
      foreach (lines[index]) begin
        hold_reads.delete(lines[index]);
      end
      drain();
      return;
    end

    // The other reads and the queued lines go through
    foreach (lines[index]) begin
      if (index != target) begin
        hold_reads.delete(lines[index]);
      end
    end
    for (int wait_cycles = 0; wait_cycles < 3000 && (reads_in_flight > 1 || level1_reads - reads_before < 22); wait_cycles++) begin
      @(posedge clk);
    end

    // New contents for the upper half of the target line
    gigabyte = int'(checks[target][51:30]);
    descriptor = int'(checks[target][29:16]);
    new_version();
    for (int upper = 4; upper < 8; upper++) begin
      address = granule_address(gigabyte, descriptor + upper, 0);
      poke(descriptor_word_address(address), word_now(descriptor_word_address(address) >> 3) ^ 64'h7777_7777_7777_7777);
    end
    found = 1'b0;
    for (int upper = 4; upper < 8 && !found; upper++) begin
      for (int granule = 0; granule < 16 && !found; granule++) begin
        for (int world = 0; world < 4 && !found; world++) begin
          address = {granule_address(gigabyte, descriptor + upper, granule)[51:12], 12'h000};
          if (verdict_at(address, 2'(world), version - 1) != verdict_now(address, 2'(world))) begin
            fresh = address;
            fresh_world = 2'(world);
            found = 1'b1;
          end
        end
      end
    end
    base = {granule_address(gigabyte, descriptor + 4, 0)[51:16], 4'h0};
    last = {granule_address(gigabyte, descriptor + 7, 0)[51:16], 4'hF};
    acked = invalidations_acked;
    push_invalidation(base, last);
    cycles(150);
    if (invalidations_acked != acked) begin
      $display("note: cycle %0d, acknowledged before the held walk ended", cycle);
    end
    push_check(target % 4, fresh, fresh_world);
    push_check((target + 1) % 4, fresh, fresh_world);
    for (int wait_cycles = 0; wait_cycles < 300 && line_reads(fresh) < 2; wait_cycles++) begin
      @(posedge clk);
    end
    accepted_before = invalidations_accepted;
    push_invalidation(base, last);
    for (int wait_cycles = 0; wait_cycles < 200 && invalidations_accepted == accepted_before; wait_cycles++) begin
      @(posedge clk);
    end
    cycles(20);

    // The stale walk's beats first, then the fresh walk's
    only_id = stale_id;
    hold_reads.delete(lines[target]);
    while (u_mem.slot_busy[stale_id]) begin
      @(posedge clk);
    end
    only_id = -1;
    wait_invalidations();
    drain();
    push_check(target % 4, fresh, fresh_world);
    push_check((target + 2) % 4, fresh, fresh_world);
    drain();
  endtask

  // AXI4 errors and back-pressure
  task automatic test_axi();
    bit [51:0] address;
    bit [51:0] level0;
    bit [51:0] word_address;
    longint unsigned reads;
    int line_count;
    int idle_latency;
    configure(GPT_BASE, 52, 1'b1);

    // Level-0 read error
    address = granule_address(9, 3, 0);
    level0 = level0_address(address);
    set_error(level0, 1'b1);
    for (int index = 0; index < 4; index++) begin
      push_check(0, granule_address(9, index * 8, random_below(16)), 2'(random_below(4)));
      push_check(1, granule_address(9, index * 8 + 1, random_below(16)), 2'(random_below(4)));
    end
    drain();
    reads = level0_reads;
    push_check(2, granule_address(9, 0, 5), 2'(random_below(4)));
    push_check(0, granule_address(9, 0, 5), 2'(random_below(4)));
    drain();
    if (level0_reads == reads) begin
      fail("a check after a level-0 read error was answered without a new read");
    end
    set_error(level0, 1'b0);
    push_check(0, granule_address(9, 0, 5), world_with(granule_address(9, 0, 5), 1'b1));
    drain();

    // Level-1 beat error
    address = granule_address(1, 200 + 4, 6);
    word_address = descriptor_word_address(address);
    set_error(word_address, 1'b1);
    for (int descriptor = 0; descriptor < 8; descriptor++) begin
      address = granule_address(1, 200 + descriptor, descriptor);
      push_check(0, address, world_with(address, 1'b1));
    end
    push_check(3, granule_address(1, 205, 1), 2'd0);
    drain();
    address = granule_address(1, 204, 6);
    line_count = line_reads(address);
    push_check(0, address, 2'(random_below(4)));
    drain();
    if (line_reads(address) == line_count) begin
      fail("a check of an error beat was answered without a new read");
    end
    set_error(word_address, 1'b0);
    if (gpi_of(address) == 4'hF) begin
      set_gpi(address, 4'h8);
    end
    line_count = line_reads(address);
    push_check(0, address, world_with(address, 1'b0));
    drain();
    if (line_reads(address) == line_count) begin
      fail("an error beat was installed");
    end

    // Error beats while checks of several slices wait on one line
    address = granule_address(1, 216 + 2, 0);
    set_error(descriptor_word_address(address), 1'b1);
    for (int channel = 0; channel < 4; channel++) begin
      for (int descriptor = 0; descriptor < 8; descriptor += 3) begin
        push_check(channel, granule_address(1, 216 + descriptor, random_below(16)), 2'(random_below(4)));
      end
    end
    drain();
    set_error(descriptor_word_address(address), 1'b0);

    // Back-pressure, interleaving and long latency
    ar_ready_percent = 30;
    r_valid_percent = 40;
    latency_min = 1;
    latency_max_cycles = 60;
    long_latency_percent = 3;
    interleave = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      verdict_ready_percent[channel] = 70;
    end
    pick_hot_set(0, 15);
    traffic_gb_low = 0;
    traffic_gb_high = 15;
    traffic_hot_percent = 40;
    traffic_on = 1'b1;
    cycles(1500);

    // arready held low
    ar_ready_percent = 0;
    cycles(300);
    ar_ready_percent = 100;
    r_valid_percent = 100;
    cycles(500);
    traffic_on = 1'b0;
    drain();
    memory_defaults();
    for (int channel = 0; channel < 4; channel++) begin
      verdict_ready_percent[channel] = 100;
    end
    uniform_fill_turns(idle_latency);
    walk_rate(idle_latency);
  endtask

  // Level-1 beats and uniform fills take turns while both wait (plan,
  // section "Walker"). Fifteen held level-1 bursts are let go together,
  // and a walk-cache hit on a block entry then waits beside their beats.
  // Its verdict may lose at most a few cycles to them, not the whole
  // stream.
  task automatic uniform_fill_turns(output int idle_latency);
    bit [51:0] address;
    int loaded_latency;
    longint unsigned start_cycle;
    memory_defaults();
    ports_defaults();
    for (int index = 0; index < 4; index++) begin
      push_check(index, granule_address(index == 3 ? 2 : 8 + index, 4, random_below(16)), 2'(random_below(4)));
    end
    drain();

    start_cycle = cycle;
    push_check(3, granule_address(2, 400, random_below(16)), 2'(random_below(4)));
    drain();
    idle_latency = int'(cycle - start_cycle);

    for (int index = 0; index < 15; index++) begin
      address = granule_address(8 + index % 3, 512 + index * 8, random_below(16));
      hold_reads[line_of(address)] = 1'b1;
      push_check(index % 3, address, 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 15; wait_cycles++) begin
      @(posedge clk);
    end
    for (int index = 0; index < 15; index++) begin
      hold_reads.delete(line_of(granule_address(8 + index % 3, 512 + index * 8, 0)));
    end
    cycles(4);
    start_cycle = cycle;
    push_check(3, granule_address(2, 800, random_below(16)), 2'(random_below(4)));
    wait_retired(3, retired[3] + 1, 500, "uniform fill beside level-1 beats");
    loaded_latency = int'(cycle - start_cycle);
    $display("uniform fill verdict after %0d cycles alone, %0d beside 60 level-1 beats", idle_latency, loaded_latency);
    if (loaded_latency > idle_latency + 8) begin
      fail($sformatf("uniform fill waited %0d cycles beside level-1 beats, %0d alone", loaded_latency, idle_latency));
    end
    drain();
  endtask

  // Walk-cache hits on block entries, a new line from each slice every
  // cycle. The miss arbiter passes one line a cycle and the walk-cache
  // lookup is pipelined (plan, section "Walker"), so the last verdict may
  // come at most one cycle a line after a lone check's latency, with 10
  // cycles to spare.
  task automatic walk_rate(int idle_latency);
    longint unsigned start_cycle;
    int lines;
    memory_defaults();
    ports_defaults();
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(2 + channel % 2, 8, random_below(16)), 2'(random_below(4)));
    end
    drain();
    lines = 64;
    start_cycle = cycle;
    for (int index = 0; index < lines; index++) begin
      push_check(index % 4, granule_address(2 + index % 2, 1024 + index * 8, random_below(16)), 2'(random_below(4)));
    end
    drain();
    $display("%0d walk-cache hits on new lines in %0d cycles", lines, cycle - start_cycle);
    if (cycle - start_cycle > longint'(lines + idle_latency + 10)) begin
      fail($sformatf("%0d walk-cache hits on new lines took %0d cycles, a lone one %0d", lines, cycle - start_cycle, idle_latency));
    end
  endtask

  // Register ring
  task automatic test_ring();
    int status;
    int first;
    int second;
    int third;
    bit [31:0] value;
    bit [51:0] address;
    longint unsigned reads;
    bit [7:0] unmapped [6] = '{8'h07, 8'h0E, 8'h0F, 8'h10, 8'h5A, 8'hFF};

    // Reset values
    read_all_registers();

    // Writes and reads
    ring_write(REG_CTRL, 32'h1);
    read_check(REG_CTRL);
    ring_write(REG_CTRL, 32'hFFFF_FFFF);
    read_check(REG_CTRL);
    ring_write(REG_CTRL, 32'h0);
    read_check(REG_CTRL);
    ring_write(REG_PPS, 32'd40);
    read_check(REG_PPS);
    ring_write(REG_PPS, 32'hFFFF_FF14);
    read_check(REG_PPS);
    ring_write(REG_PPS, 32'd52);
    read_check(REG_PPS);
    ring_write(REG_GPT_BASE_LO, 32'hDEAD_BEEF);
    read_check(REG_GPT_BASE_LO);
    ring_write(REG_GPT_BASE_HI, 32'h1234_56A5);
    read_check(REG_GPT_BASE_HI);
    ring_write(REG_ID, 32'h0);
    read_check(REG_ID);
    for (int index = 0; index < 6; index++) begin
      read_check(unmapped[index]);
      ring_write(unmapped[index], 32'hFFFF_FFFF);
    end
    read_all_registers();

    // Disabled unit allows everything without a table read
    configure(GPT_BASE, 52, 1'b0);
    reads = level0_reads + level1_reads;
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(4, channel, 0), 2'(channel));
      push_check(channel, granule_address(5, channel, 0), 2'(channel));
      push_check(channel, random_address(0, 20), 2'(channel));
    end
    drain();
    if (level0_reads + level1_reads != reads) begin
      fail("the disabled unit read the table");
    end

    // Protected size
    configure(GPT_BASE, 40, 1'b1);
    reads = level0_reads + level1_reads;
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(1500, channel, 0), 2'(channel));
      push_check(channel, granule_address(1024, channel, 0), 2'(channel));
      push_check(channel, {52'hF_FFFF_FFFF_F000}, 2'(channel));
    end
    drain();
    if (level0_reads + level1_reads != reads) begin
      fail("a granule above the protected size was read from the table");
    end
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(1, channel, 1), 2'(channel));
      push_check(channel, granule_address(1023, channel, 0), 2'(channel));
    end
    drain();
    configure(GPT_BASE, 20, 1'b1);
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(1500, channel, 0), 2'(channel));
    end
    drain();
    poke(GPT_BASE + 52'(2100 * 8), block_entry(4'hF));
    configure(GPT_BASE, 41, 1'b1);
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(1500, channel + 4, 0), 2'(channel));
      push_check(channel, granule_address(2100, channel + 4, 0), 2'(channel));
      push_check(channel, granule_address(2047, channel + 4, 0), 2'(channel));
    end
    drain();
    // Every odd size, with an allowed gigabyte just below it
    for (int pps = 33; pps < 52; pps += 2) begin
      poke(GPT_BASE + 52'(((1 << (pps - 31)) + 3) * 8), block_entry(4'hF));
      ring_write(REG_PPS, pps);
      invalidate(40'h0, '1);
      push_check(pps % 4, granule_address((1 << (pps - 31)) + 3, pps, 0), 2'(pps % 4));
      push_check((pps + 1) % 4, granule_address((1 << (pps - 30)) + 3, pps, 0), 2'(pps % 4));
      drain();
    end
    // Every size from 32 to 52
    for (int pps = 32; pps <= 52; pps++) begin
      poke(GPT_BASE + 52'(((longint'(1) << (pps - 30)) - 1) * 8), block_entry(4'hF));
      ring_write(REG_PPS, pps);
      invalidate(40'h0, '1);
      // Last granule below the limit, then each address bit at or above it
      address = (52'(1) << pps) - 52'h1000 + 52'(random_below(4096));
      reads = level0_reads + level1_reads;
      push_check(pps % 4, address, 2'(random_below(4)));
      drain();
      if (level0_reads + level1_reads == reads) begin
        fail($sformatf("the last granule below protected size %0d was not read from the table", pps));
      end
      reads = level0_reads + level1_reads;
      for (int bit_index = pps; bit_index < 52; bit_index++) begin
        address = (52'(1) << bit_index) | 52'(random_below(1 << 30));
        push_check(bit_index % 4, address, 2'(random_below(4)));
      end
      drain();
      if (level0_reads + level1_reads != reads) begin
        fail($sformatf("an address at or above protected size %0d was read from the table", pps));
      end
    end
    configure(GPT_BASE, 33, 1'b1);
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(7, channel * 4, random_below(16)), 2'(channel));
      push_check(channel, granule_address(6, channel * 4 + 1, random_below(16)), 2'(3 - channel));
      push_check(channel, granule_address(8, channel, 0), 2'(channel));
      push_check(channel, granule_address(9, channel, 0), 2'(channel));
    end
    drain();

    // Counters
    pick_hot_set(0, 5);
    traffic_gb_low = 0;
    traffic_gb_high = 5;
    traffic_on = 1'b1;
    cycles(400);
    traffic_on = 1'b0;
    invalidate(40'h100, 40'h1FF);
    drain();
    read_all_registers();
    for (int address = 5; address <= 13; address++) begin
      ring_write(8'(address), 32'hFFFF_FFFF);
    end
    read_all_registers();

    // Back-to-back requests to this node
    first = u_ring.request(1'b1, REG_CTRL, 32'h1, ALLOW_OK);
    second = u_ring.request(1'b0, REG_ID, 0, ALLOW_BUSY);
    u_ring.wait_done(first);
    u_ring.wait_done(second);
    model_write(REG_CTRL, 32'h1);
    first = u_ring.request(1'b0, REG_PPS, 0, ALLOW_OK);
    second = u_ring.request(1'b1, REG_GPT_BASE_LO, 32'h0BAD_0BAD, ALLOW_BUSY);
    third = u_ring.request(1'b1, REG_GPT_BASE_HI, 32'h77, ALLOW_BUSY);
    u_ring.wait_done(first);
    u_ring.wait_done(second);
    u_ring.wait_done(third);
    read_all_registers();

    // Packets for other nodes
    for (int hop = 1; hop < 16; hop++) begin
      u_ring.foreign_request(4'(hop), hop % 2, 8'(hop), random_word(), hop % 3);
    end
    u_ring.foreign_response(2'd1, 1'b0, 8'hA5, 32'h1234_5678, 0);
    u_ring.foreign_response(2'd0, 1'b1, 8'hA6, 32'h0, 0);
    u_ring.wait_quiet();

    // Passing traffic while responses are sent
    for (int round = 0; round < 12; round++) begin
      value = random_word();
      first = u_ring.request(round % 3 == 0, REG_GPT_BASE_LO, value, ALLOW_OK);
      for (int index = 0; index < 10; index++) begin
        if (random_percent(50)) begin
          u_ring.foreign_request(4'(random_range(1, 15)), random_below(2), 8'(random_word()), random_word(), round < 6 ? 0 : int'(random_below(3)));
        end else begin
          u_ring.foreign_response(2'(random_below(4)), random_below(2), 8'hA0 + 8'(index), random_word(), round < 6 ? 0 : int'(random_below(3)));
        end
      end
      u_ring.wait_done(first);
      u_ring.wait_quiet();
      if (u_ring.own_status[first] == STATUS_OK && u_ring.own_write[first]) begin
        reg_base_lo = value;
      end
      read_check(REG_GPT_BASE_LO);
    end

    // A request arriving in the middle of passing traffic
    for (int index = 0; index < 4; index++) begin
      u_ring.foreign_request(4'd2, 1'b0, 8'h11, random_word(), 0);
    end
    first = u_ring.request(1'b0, REG_ID, 0, ALLOW_OK);
    for (int index = 0; index < 4; index++) begin
      u_ring.foreign_request(4'd3, 1'b1, 8'h22, random_word(), 0);
    end
    u_ring.wait_done(first);
    u_ring.wait_quiet();

    // A response started on an idle ring, with a packet for another node
    // arriving in each of its flits
    for (int gap = 0; gap < 16; gap++) begin
      first = u_ring.request(1'b0, REG_ID, 0, ALLOW_OK);
      u_ring.foreign_request(4'(random_range(1, 15)), random_below(2), 8'(random_word()), random_word(), gap);
      u_ring.wait_done(first);
      u_ring.wait_quiet();
    end
    read_all_registers();
  endtask

  // Resets
  task automatic first_cycle_requests(bit core);
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, random_address(0, 3), 2'(random_below(4)));
    end
    if (core) begin
      push_invalidation(40'h0, '1);
    end
  endtask

  task automatic settle_after_reset(bit core, bit ring);
    int status;
    bit [31:0] value;
    drain();
    u_ring.wait_quiet();
    if (core) begin
      // The first ring access may still meet the core in reset
      status = STATUS_RESET;
      for (int attempt = 0; attempt < 20 && status == STATUS_RESET; attempt++) begin
        u_ring.access(1'b0, REG_ID, 0, ALLOW_OK | ALLOW_RESET, status, value);
      end
      read_all_registers();
      configure(GPT_BASE, 52, 1'b1);
    end else begin
      read_all_registers();
    end
  endtask

  task automatic test_reset(bit core, bit ring);
    int tag;
    int read_tag;
    int status;
    int steps;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit [31:0] again;
    bit [4:0] allowed;
    longint unsigned sent;
    int reads_lost [4] = '{0, 0, 0, 0};
    int reads_sent [4] = '{0, 0, 0, 0};
    int read_delay;
    configure(GPT_BASE, 52, 1'b1);
    latency_min = 4;
    latency_max_cycles = 40;
    ar_ready_percent = 70;
    r_valid_percent = 70;
    for (int channel = 0; channel < 4; channel++) begin
      verdict_ready_percent[channel] = 70;
    end

    // Random start states
    for (int trial = 0; trial < 4; trial++) begin
      pick_hot_set(0, 15);
      traffic_gb_low = 0;
      traffic_gb_high = 15;
      traffic_on = 1'b1;
      repeat (int'(random_range(2, 6))) begin
        push_invalidation(40'(random_word()), 40'(random_word()) + 40'(random_below(4096)));
      end
      for (int index = 0; index < 4; index++) begin
        u_ring.foreign_request(4'(random_range(1, 15)), random_below(2), 8'(random_word()), random_word(), int'(random_below(4)));
      end
      tag = u_ring.request(1'b0, REG_ID, 0, ALLOW_OK | (core ? ALLOW_RESET : 5'b0) | (ring ? ALLOW_LOST : 5'b0), int'(random_below(6)));
      u_ring.wait_sent();
      cycles(int'(random_range(10, 400)));
      off_edge();
      if (core) begin
        traffic_on = 1'b0;
      end
      fork
        pulse_reset(core, ring);
      join_none
      #((reset_ps - 200) * 1ps);
      if (core) begin
        first_cycle_requests(1'b1);
      end
      if (ring || core) begin
        read_tag = u_ring.request(1'b0, REG_CTRL, 0, ALLOW_OK | (ring ? ALLOW_LOST : 5'b0) | (core ? ALLOW_RESET | ALLOW_BUSY : 5'b0));
      end
      #(400 * 1ps);
      cycles(200);
      traffic_on = 1'b0;
      settle_after_reset(core, ring);
    end

    // Resets in each cycle of a register transfer. The unit is disabled so
    // that the base address written here changes no verdict.
    configure(GPT_BASE, 52, 1'b0);
    u_ring.access(1'b1, REG_GPT_BASE_LO, 32'h1357_9BDF, ALLOW_OK, status, value);
    model_write(REG_GPT_BASE_LO, 32'h1357_9BDF);
    steps = (u_ring.response_delay_max + 2) * ring_period_ps / period_ps;
    $display("register transfer sweep over %0d core cycles", steps);
    for (int step = -30; step < steps; step += step < 0 ? 5 : 1) begin
      old_value = reg_base_lo;
      new_value = random_word();
      allowed = ALLOW_OK | (core ? ALLOW_RESET : 5'b0) | (ring ? ALLOW_LOST : 5'b0);
      if (step % 4 == 1) begin
        pick_hot_set(0, 3);
        traffic_gb_low = 0;
        traffic_gb_high = 3;
        traffic_on = 1'b1;
      end
      u_ring.wait_quiet();
      tag = u_ring.request(1'b1, REG_GPT_BASE_LO, new_value, allowed);
      while (u_ring.own_sent[tag] == 0) begin
        @(posedge ring_clk);
      end
      if (step < 0) begin
        cycles(32 + step);
      end else begin
        sent = u_ring.own_sent[tag];
        while (ring_cycle < sent) begin
          @(posedge ring_clk);
        end
        cycles(step);
      end
      off_edge();
      if (core) begin
        traffic_on = 1'b0;
      end
      fork
        pulse_reset(core, ring);
      join_none
      #((reset_ps - 200) * 1ps);
      if (core) begin
        first_cycle_requests(1'b0);
      end
      // The read leaves 0 to 3 ring cycles after the release
      read_delay = (step + 32) % 4;
      // Busy is right while the cut write still waits for its reset status
      read_tag = u_ring.request(1'b0, REG_GPT_BASE_LO, 0, ALLOW_OK | (ring ? ALLOW_LOST : 5'b0) | (core ? ALLOW_RESET | ALLOW_BUSY : 5'b0), read_delay);
      #(400 * 1ps);
      u_ring.wait_done(tag);
      u_ring.wait_done(read_tag);
      traffic_on = 1'b0;
      drain();
      u_ring.wait_quiet();

      // Settled value, read twice to catch a late write
      status = STATUS_RESET;
      for (int attempt = 0; attempt < 20 && status != STATUS_OK; attempt++) begin
        u_ring.access(1'b0, REG_GPT_BASE_LO, 0, ALLOW_OK | ALLOW_RESET, status, value);
      end
      u_ring.access(1'b0, REG_GPT_BASE_LO, 0, ALLOW_OK, status, again);
      if (again != value) begin
        fail($sformatf("GPT_BASE_LO changed from %h to %h with no write after the reset", value, again));
      end
      if (core) begin
        if (value != 0 && !(value == new_value && u_ring.own_status[tag] == STATUS_OK)) begin
          fail($sformatf("GPT_BASE_LO reads %h after a core reset (write %h answered with status %0d)",
                         value, new_value, u_ring.own_status[tag]));
        end
      end else begin
        if (value != old_value && value != new_value) begin
          fail($sformatf("GPT_BASE_LO reads %h after a ring reset, neither %h nor %h", value, old_value, new_value));
        end
        if (u_ring.own_status[tag] == STATUS_OK && value != new_value) begin
          fail($sformatf("GPT_BASE_LO reads %h after a write of %h answered OK", value, new_value));
        end
      end
      reg_base_lo = value;
      if (u_ring.own_status[read_tag] == STATUS_OK && u_ring.own_data[read_tag] != value) begin
        fail($sformatf("first read after the reset gave %h, later reads %h", u_ring.own_data[read_tag], value));
      end
      reads_sent[read_delay]++;
      if (u_ring.own_status[read_tag] == STATUS_LOST) begin
        reads_lost[read_delay]++;
      end
    end
    for (int delay = 0; delay < 4; delay++) begin
      $display("ring reads %0d cycles after the reset: %0d of %0d lost", delay, reads_lost[delay], reads_sent[delay]);
    end
    configure(GPT_BASE, 52, 1'b1);
    read_all_registers();
    if (core) begin
      burst_cut_by_reset(ring);
    end
  endtask

  // A level-1 burst is held at the memory across a core reset, and the first
  // walk after the reset gets the same AXI ID. The burst's first beat reads
  // as an all-access block entry, so a memory that kept the burst and
  // returned it after the release would have this walk allow a granule that
  // must fault.
  task automatic burst_cut_by_reset(bit ring);
    bit [51:0] old_address;
    bit [51:0] old_line;
    bit [51:0] address;
    bit [51:0] level0;
    longint unsigned reads;
    longint unsigned start_cycle;
    int old_id;
    memory_defaults();
    drain();
    cycles(20);

    // Burst held across the reset
    new_version();
    old_address = granule_address(30, 64, 0);
    old_line = descriptor_word_address(old_address) & ~52'h3F;
    poke(old_line, 64'hFFFF_FFFF_FFFF_FFF1);
    poke(old_line + 52'h8, 64'hFFFF_FFFF_FFFF_FFF1);
    address = granule_address(32, 64, 5);
    set_gpi(address, 4'h0);
    hold_reads[old_line] = 1'b1;
    reads = line_reads(old_address);
    push_check(0, old_address, 2'd1);
    for (int wait_cycles = 0; wait_cycles < 2000 && line_reads(old_address) == reads; wait_cycles++) begin
      @(posedge clk);
    end
    old_id = -1;
    for (int id = 0; id < 16; id++) begin
      if (u_mem.slot_busy[id] && u_mem.slot_address[id] == old_line) begin
        old_id = id;
      end
    end
    if (old_id < 0) begin
      fail("no level-1 burst held at the memory before the core reset");
    end
    off_edge();
    pulse_reset(1'b1, ring);
    cycles(200);
    settle_after_reset(1'b1, ring);

    // First walk after the reset
    level0 = level0_address(address);
    start_cycle = cycle;
    push_check(1, address, 2'd1);
    for (int wait_cycles = 0; wait_cycles < 2000 && (!read_accept_cycle.exists(level0) || read_accept_cycle[level0] < start_cycle); wait_cycles++) begin
      @(posedge clk);
    end
    if (!read_accept_cycle.exists(level0) || read_accept_cycle[level0] < start_cycle) begin
      fail("no level-0 read for the first check after the reset");
    end else if (read_accept_id[level0] != old_id) begin
      fail($sformatf("the first walk after the reset read on AXI ID %0d, not on the cut burst's ID %0d", read_accept_id[level0], old_id));
    end
    hold_reads.delete(old_line);
    drain();
  endtask

  // Checks from the model's generated case
  logic [127:0] case_lines [0:16383];

  task automatic test_random();
    int checks;
    int mismatches;
    bit [51:0] address;
    bit [51:0] base;
    bit [5:0] pps;
    bit enable;
    int expect_allow;
    for (int index = 0; index < 16384; index++) begin
      case_lines[index] = '0;
    end
    $readmemh("tests/cases/random.memh", case_lines);
    base = GPT_BASE;
    pps = 52;
    enable = 1'b1;
    for (int index = 0; index < 16384 && case_lines[index][127:124] != 4'h0 && case_lines[index][127:124] != 4'hF; index++) begin
      case (case_lines[index][127:124])
        4'h1: begin
          base = case_lines[index][115:64];
          pps = case_lines[index][5:0];
          enable = case_lines[index][8];
        end
        4'h2: poke(case_lines[index][115:64], case_lines[index][63:0]);
        4'h4: set_error(case_lines[index][115:64], 1'b1);
        default: ;
      endcase
    end
    configure(base, pps, enable);
    ar_ready_percent = 70;
    r_valid_percent = 70;
    latency_min = 2;
    latency_max_cycles = 40;
    for (int channel = 0; channel < 4; channel++) begin
      verdict_ready_percent[channel] = 75;
    end
    checks = 0;
    mismatches = 0;
    for (int index = 0; index < 16384 && case_lines[index][127:124] != 4'h0 && case_lines[index][127:124] != 4'hF; index++) begin
      if (case_lines[index][127:124] == 4'h3) begin
        address = case_lines[index][115:64];
        expect_allow = int'(case_lines[index][116]);
        if (verdict_now(address, case_lines[index][121:120]) != case_lines[index][116]) begin
          mismatches++;
        end
        push_check(int'(case_lines[index][123:122]), address, case_lines[index][121:120], int'(case_lines[index][15:0]), expect_allow);
        checks++;
      end
    end
    if (checks == 0) begin
      fail("tests/cases/random.memh holds no checks");
    end
    if (mismatches != 0) begin
      fail($sformatf("the bench's reference disagrees with the case file on %0d checks", mismatches));
    end
    $display("case file: %0d checks", checks);
    drain();
  endtask

  // Test sequence
  initial begin
    #(1ps);
    $display("test %s, seed %0d, clk period %0d ps, reset %0d ps", test_name, seed, period_ps, reset_ps);
    start();
    case (test_name)
      "workload": test_workload();
      "miss": test_miss();
      "backpressure": test_backpressure();
      "inv": test_inv();
      "axi": test_axi();
      "ring": test_ring();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_ring": test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
