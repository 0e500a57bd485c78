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

  function automatic longint unsigned total_retired();
    return retired[0] + retired[1] + retired[2] + retired[3];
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
      // A master drives ARVALID low during reset (AMBA AXI4, section A3.1.2)
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        fail($sformatf("AXI read at %h ID %0d taken with rst_n low", axi_araddr, axi_arid));
      end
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
    $display("cache clear bounds from cycle %0d", cycle);
    cache_clear_bounds();
    cache_clear_by_set_group();
    $display("walk-cache sets from cycle %0d", cycle);
    walk_cache_sets();
    walk_cache_high_tables();
    walk_cache_valid_and_lru();
    walk_cache_every_set();
    walk_cache_wide_range();
    merge_on_every_slot();
    walk_cache_tag_bits();
    walk_cache_wrapped_range();
    beat_in_every_stage();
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

  // Every GPI of a descriptor becomes F, or 0 where it was F, so that every
  // granule changes its verdict for some world
  function automatic void turn_descriptor(bit [51:0] address);
    bit [51:0] word_address;
    bit [63:0] descriptor;
    word_address = descriptor_word_address(address);
    descriptor = word_now(word_address[51:3]);
    for (int granule = 0; granule < 16; granule++) begin
      descriptor[granule * 4 +: 4] = descriptor[granule * 4 +: 4] == 4'hF ? 4'h0 : 4'hF;
    end
    poke(word_address, descriptor);
  endfunction

  // Turned descriptors on every channel, each in a world whose verdict changed
  task automatic changed_pass(input bit [51:0] addresses [$]);
    bit [51:0] address;
    foreach (addresses[index]) begin
      for (int channel = 0; channel < 4; channel++) begin
        address = addresses[index] | 52'(random_below(16) << 12);
        push_check(channel, address, world_changed(address));
      end
    end
    drain();
  endtask

  // Descriptor of gigabyte 21 in a set, from a tag's first descriptor
  function automatic bit [51:0] set_descriptor(int base, int set);
    return granule_address(21, base + set, 0);
  endfunction

  // A range over descriptors first to last of gigabyte 21, whose sets wrap
  // round when the last set is below the first. Every set in it must give
  // the new verdict, and the sets beside it must still hit on the cached
  // tag. Those are every other set of a wrapping range, else the groups of
  // 16 that hold the bounds and one group either side. With other at 0 or
  // above, that tag is installed in the cleared sets first, so it takes way 0.
  task automatic clear_window(int first, int last, int cached, int other);
    bit [51:0] covered [$];
    bit [51:0] beside [$];
    bit [51:0] others [$];
    bit [51:0] address;
    longint unsigned reads;
    int descriptor;
    int first_set;
    int last_set;
    bit wrap;
    bit touched;
    first_set = first % 256;
    last_set = last % 256;
    wrap = first_set > last_set;
    new_version();
    for (int set = 0; set < 256; set++) begin
      touched = wrap ? (set >= first_set || set <= last_set) : (set >= first_set && set <= last_set);
      if (touched) begin
        descriptor = first + (set - first_set + 256) % 256;
        address = granule_address(21, descriptor, 0);
        turn_descriptor(address);
        covered.push_back(address);
        if (other >= 0 && other + set != descriptor) begin
          others.push_back(set_descriptor(other, set));
        end
      end else if (wrap || (set / 16 >= first_set / 16 - 1 && set / 16 <= last_set / 16 + 1)) begin
        beside.push_back(set_descriptor(cached, set));
      end
    end
    address = granule_address(21, last, 0);
    invalidate(granule_address(21, first, 0) >> 12, address[51:12] | 40'hF);
    check_pass(beside, reads);
    if (reads != 0) begin
      fail($sformatf("an invalidation of sets %0d to %0d cleared sets outside it (%0d reads)", first_set, last_set, reads));
    end
    check_pass(others, reads);
    changed_pass(covered);
    warm_list(covered, $sformatf("sets %0d to %0d after their invalidation", first_set, last_set));
  endtask

  // Range clears with their bounds on the ends of the groups of 16 sets by
  // which the set compare is split (plan, section "Invalidation": the slice
  // clears every set the range touches). Tags of gigabyte 21 start at
  // descriptors 256, 512 (still cached from the sub-case above), 768 and
  // 1024. A range that wraps round the sets runs from one tag into the next.
  task automatic cache_clear_bounds();
    bit [51:0] list [$];
    bit [51:0] address;
    longint unsigned reads;
    for (int set = 0; set < 256; set++) begin
      list.push_back(set_descriptor(512, set));
    end
    warm_list(list, "tag 512 in every set");

    // Both ends of each group
    for (int group = 0; group < 16; group++) begin
      clear_window(512 + group * 16, 512 + group * 16 + 15, 512, -1);
    end

    // Wrapping range with sets 1 to 254 outside
    clear_window(767, 768, 512, -1);

    // Every set through its first bound alone. The range's tag waits in way
    // 1, and a fresh install in way 0 must not bring back its old entry.
    list.delete();
    for (int set = 0; set < 256; set++) begin
      list.push_back(set_descriptor(256, set));
    end
    warm_list(list, "tag 256 in every set");
    clear_window(257, 512, 512, 512);

    // Two new tags installed in a row both stay, because an install takes
    // the LRU way of a full set (plan, section "Fills and installs"). The
    // first pass is spread out so that no install is dropped from a full
    // install queue, and it takes way 0 of every full set.
    for (int step = 0; step < 256; step++) begin
      for (int channel = 0; channel < 4; channel++) begin
        address = set_descriptor(768, (step % 32) * 8 + step / 32) | 52'(random_below(16) << 12);
        push_check(channel, address, 2'(random_below(4)), 4);
      end
    end
    drain();
    list.delete();
    for (int set = 0; set < 256; set++) begin
      list.push_back(set_descriptor(1024, set));
    end
    check_pass(list, reads);
    list.delete();
    for (int set = 0; set < 256; set++) begin
      list.push_back(set_descriptor(768, set));
    end
    check_pass(list, reads);
    if (reads != 0) begin
      fail($sformatf("a new tag replaced the tag installed just before it (%0d reads)", reads));
    end

    // Every set through its last bound alone
    clear_window(767, 1022, 768, -1);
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
    int first_gigabyte [7] = '{256, 259, 287, 350, 424, 494, 368};
    int last_gigabyte [7] = '{256, 275, 288, 400, 484, 511, 399};
    bit partial [7] = '{0, 1, 0, 1, 1, 0, 0};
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

    // The last window runs from set 112 round to set 15. Its bounds sit at
    // the ends of the two parts of the set compare (upper 7 and lower 0,
    // upper 0 and lower 15), so a wrong part compare for any set outside
    // shows as an extra read.
    for (int window = 0; window < 7; window++) begin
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

  // One walk in every step-th set from first_set, on a new line of each
  // gigabyte of the tag
  task automatic walk_sets(int tag, int first_set, int step, inout int line, input longint unsigned expected, input string what);
    bit [51:0] address;
    longint unsigned reads;
    reads = level0_reads;
    for (int set = first_set; set < 128; set += step) begin
      address = granule_address(tag * 128 + set, line * 8, random_below(16));
      push_check(set % 4, address, world_changed(address));
    end
    line++;
    drain();
    reads = level0_reads - reads;
    if (reads != expected) begin
      fail($sformatf("%s: %0d level-0 reads, expected %0d", what, reads, expected));
    end
  endtask

  // LRU order and valid bits in every walk-cache set (plan, section
  // "Design": two ways of 128 sets, valid and LRU bits in flops). Tags 8
  // to 11 are gigabytes 1024 to 1535. Way 0 is used last in odd sets, then
  // way 1 in even sets, and a third tag goes to the odd sets before any
  // other hit, so a set whose LRU bit follows another set's hit replaces
  // the wrong way. The even sets get their third tag after hits in way 0 of
  // the odd sets. Then every set is cleared with new table contents, and a
  // fresh install in way 0 must not bring back the old entry of way 1.
  task automatic walk_cache_every_set();
    int line;
    for (int gigabyte = 1024; gigabyte < 1536; gigabyte++) begin
      poke(GPT_BASE + 52'(gigabyte * 8), block_entry(4'hF));
    end
    invalidate(40'h0, '1);
    line = 0;
    walk_sets(8, 0, 1, line, 128, "tag 8 in every set");
    walk_sets(9, 0, 1, line, 128, "tag 9 in every set");
    walk_sets(8, 1, 2, line, 0, "tag 8 again in odd sets");
    walk_sets(9, 0, 2, line, 0, "tag 9 again in even sets");

    // Third tags
    walk_sets(10, 1, 2, line, 64, "tag 10 in odd sets");
    walk_sets(8, 1, 2, line, 0, "tag 8 after tag 10 replaced the older way of odd sets");
    walk_sets(10, 0, 2, line, 64, "tag 10 in even sets");
    walk_sets(9, 0, 2, line, 0, "tag 9 after tag 10 replaced the older way of even sets");

    // Cleared sets with new contents
    new_version();
    for (int gigabyte = 1024; gigabyte < 1408; gigabyte++) begin
      poke(GPT_BASE + 52'(gigabyte * 8), block_entry(4'h0));
    end
    invalidate({22'(1024), 18'h0}, {22'(1407), 18'h3FFFF});
    walk_sets(11, 0, 1, line, 128, "tag 11 in every cleared set");
    walk_sets(10, 1, 2, line, 64, "tag 10 of way 1 in odd sets after the clear");
    walk_sets(9, 0, 2, line, 64, "tag 9 of way 1 in even sets after the clear");
  endtask

  // A range of 2^21 + 3 gigabytes whose first and last level-0 indices fall
  // in walk-cache sets 44 and 46. It covers more than 128 indices, so every
  // set must be cleared (plan, section "Invalidation").
  task automatic walk_cache_wide_range();
    int gigabytes [4] = '{301, 310, 360, 420};
    bit [51:0] address;
    foreach (gigabytes[index]) begin
      poke(GPT_BASE + 52'(gigabytes[index] * 8), block_entry(4'hF));
    end
    invalidate({22'd300, 18'h0}, {22'd420, 18'h3FFFF});
    foreach (gigabytes[index]) begin
      walk_once(gigabytes[index], index);
    end

    new_version();
    foreach (gigabytes[index]) begin
      poke(GPT_BASE + 52'(gigabytes[index] * 8), block_entry(4'h0));
    end
    invalidate({22'd300, 18'h0}, {22'(300 + (1 << 21) + 2), 18'h3FFFF});
    foreach (gigabytes[index]) begin
      address = granule_address(gigabytes[index], fresh_line * 8, random_below(16));
      push_check(index, address, world_changed(address));
    end
    fresh_line++;
    drain();
  endtask

  // Two slices on one line while its walk is fresh, with a walk in every
  // slot (Elsinore-GPC interface, section "Where requests meet"). Sixteen
  // held lines fill the walk slots, then a second slice asks for each of
  // them, twelve at once and the last four after four walks have ended and
  // freed their slots. Every request must join the walk, so each line is
  // read once. A slice has seven line entries, which sets the split.
  task automatic merge_on_every_slot();
    bit [51:0] lines [16];
    int reads_before [16];
    longint unsigned retired_before;
    memory_defaults();
    ports_defaults();
    push_check(0, granule_address(34, 0, random_below(16)), 2'(random_below(4)));
    drain();
    for (int index = 0; index < 16; index++) begin
      lines[index] = granule_address(34, 1024 + index * 8, random_below(16));
      hold_reads[line_of(lines[index])] = 1'b1;
      reads_before[index] = line_reads(lines[index]);
      push_check(index % 4, lines[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 16; wait_cycles++) begin
      @(posedge clk);
    end
    if (reads_in_flight < 16) begin
      fail($sformatf("%0d of 16 walks reached the AXI4 port", reads_in_flight));
    end

    // Second requests
    for (int index = 0; index < 12; index++) begin
      push_check((index + 1) % 4, lines[index] ^ 52'h1_0000, 2'(random_below(4)));
    end
    cycles(60);
    retired_before = total_retired();
    for (int index = 0; index < 4; index++) begin
      hold_reads.delete(line_of(lines[index]));
    end
    for (int wait_cycles = 0; wait_cycles < 500 && total_retired() < retired_before + 8; wait_cycles++) begin
      @(posedge clk);
    end
    for (int index = 12; index < 16; index++) begin
      push_check((index + 1) % 4, lines[index] ^ 52'h1_0000, 2'(random_below(4)));
    end
    cycles(60);

    for (int index = 0; index < 16; index++) begin
      if (line_reads(lines[index]) - reads_before[index] != 1) begin
        fail($sformatf("line %0d of 16 read %0d times for checks of two slices", index, line_reads(lines[index]) - reads_before[index]));
      end
    end
    foreach (lines[index]) begin
      hold_reads.delete(line_of(lines[index]));
    end
    drain();
  endtask

  // Every tag bit in both walk-cache ways (plan, section "Walker": stage 1
  // compares the tag PA[51:37]). For each tag bit one set gets an all-access
  // block entry of tag 7FFF first and a no-access entry of the tag with that
  // bit clear second, and another set gets the two in the other order. A
  // bit of either way that reads wrongly either misses its own entry or
  // hits the other one.
  task automatic walk_cache_tag_bits();
    int gigabyte [2][30];
    int line;
    bit [51:0] address;
    longint unsigned reads;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      for (int order = 0; order < 2; order++) begin
        gigabyte[0][order * 15 + bit_index] = 32'h7FFF * 128 + 16 + order * 48 + bit_index;
        gigabyte[1][order * 15 + bit_index] = (32'h7FFF & ~(1 << bit_index)) * 128 + 16 + order * 48 + bit_index;
      end
    end
    for (int index = 0; index < 30; index++) begin
      poke(GPT_BASE + 52'(gigabyte[0][index]) * 8, block_entry(4'hF));
      poke(GPT_BASE + 52'(gigabyte[1][index]) * 8, block_entry(4'h0));
    end
    invalidate(40'h0, '1);

    line = 0;
    for (int pass = 0; pass < 3; pass++) begin
      reads = level0_reads;
      for (int index = 0; index < 30; index++) begin
        for (int tag = 0; tag < 2; tag++) begin
          if (pass == 2 || tag == (pass + index / 15) % 2) begin
            address = granule_address(gigabyte[tag][index], line * 8, random_below(16));
            push_check((index + tag) % 4, address, 2'(random_below(4)));
          end
        end
      end
      line++;
      drain();
      reads = level0_reads - reads;
      if (reads != (pass < 2 ? 30 : 0)) begin
        fail($sformatf("tag bits, pass %0d: %0d level-0 reads, expected %0d", pass, reads, pass < 2 ? 30 : 0));
      end
    end
  endtask

  // A range over level-0 indices 1663 and 1664 wraps from set 127 to set 0,
  // so sets 1 to 126 must keep their entries (plan, section "Invalidation")
  task automatic walk_cache_wrapped_range();
    int line;
    bit [51:0] address;
    for (int gigabyte = 1536; gigabyte <= 1664; gigabyte++) begin
      poke(GPT_BASE + 52'(gigabyte * 8), block_entry(4'hF));
    end
    invalidate(40'h0, '1);
    line = 0;
    walk_sets(12, 0, 1, line, 128, "tag 12 in every set");

    new_version();
    poke(GPT_BASE + 52'(1663 * 8), block_entry(4'h0));
    poke(GPT_BASE + 52'(1664 * 8), block_entry(4'h0));
    invalidate({22'd1663, 18'h0}, {22'd1664, 18'h3FFFF});
    walk_sets(12, 1, 1, line, 1, "tag 12 in sets 1 to 127 after a range over sets 127 and 0");
    address = granule_address(1664, 0, random_below(16));
    push_check(0, address, world_changed(address));
    drain();
  endtask

  // R beats and check acceptances, logged while a sub-case asks for them
  bit timing_log_on = 0;
  longint unsigned beat_log [$];
  longint unsigned accept_log [4][$];

  always @(posedge clk) begin
    if (rst_n && timing_log_on) begin
      if (axi_rvalid && axi_rready) begin
        beat_log.push_back(cycle);
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (req_valid[channel] && req_ready[channel]) begin
          accept_log[channel].push_back(cycle);
        end
      end
    end
  end

  function automatic void timing_log_clear();
    beat_log.delete();
    for (int channel = 0; channel < 4; channel++) begin
      accept_log[channel].delete();
    end
  endfunction

  // Presented at a falling edge, so the check is accepted exactly in cycle
  // "at" while chk_req_ready is high
  task automatic push_at(int channel, bit [51:0] address, bit [1:0] world, longint unsigned at);
    while (cycle + 1 < at) begin
      @(negedge clk);
    end
    push_check(channel, address, world);
  endtask

  // Descriptor word through the current level-0 entry, for gigabytes
  // whose entry a sub-case has pointed at another table
  function automatic bit [51:0] descriptor_through_level0(bit [51:0] address);
    bit [51:0] level0;
    bit [63:0] entry;
    level0 = level0_address(address);
    entry = word_now(level0[51:3]);
    return {entry[51:12], 12'h000} + {address[29:16], 3'b000};
  endfunction

  // A check in the lookup pipeline when its beat is broadcast takes its
  // verdict from that beat and waits for no second walk (Elsinore-GPC
  // interface, section "Where requests meet"; plan, section "Check
  // pipeline"). Each beat of a line meets one check per slice in S0, S1 or
  // S2, timed from the R beat by the plan's latencies. Over 24 lines every
  // field of a beat (half PA[16], field PA[15:12]) is probed in every stage
  // of every slice, and each line must be read once. The lines sit in two
  // gigabytes whose address bits are complements, so every line bit takes
  // both values. The probed field holds F, which has every GPI bit set, and
  // the other fields hold 0.
  task automatic beat_in_every_stage();
    localparam int SPACING = 8;
    localparam int WALKS = 24;
    bit [51:0] starter;
    bit [51:0] address;
    bit [51:0] line_address;
    bit [63:0] descriptor [8];
    bit [1:0] world;
    int gigabyte [2];
    int line_base [2];
    int pattern;
    int line;
    int field;
    int offset;
    int first_beat;
    int on_time;
    longint unsigned read_cycle;
    longint unsigned due;

    memory_defaults();
    ports_defaults();
    latency_min = 6;
    latency_max_cycles = 6;
    beat_gap = SPACING - 1;
    interleave = 1'b0;
    gigabyte = '{22'h2A_AAAA, 22'h15_5555};
    line_base = '{11'h555, 11'h2AA};
    new_version();
    for (pattern = 0; pattern < 2; pattern++) begin
      poke(level0_address(granule_address(gigabyte[pattern], 0, 0)), table_entry(table_of(50 + pattern)));
    end

    // Probe fields of every line
    for (int walk = 0; walk <= WALKS; walk++) begin
      pattern = (walk / 3) % 2;
      line = line_base[pattern] ^ walk;
      for (int index = 0; index < 8; index++) begin
        descriptor[index] = 64'h0;
      end
      for (int beat = 0; beat < 4 && walk < WALKS; beat++) begin
        field = (walk / 3) * 4 + beat;
        descriptor[beat * 2 + field / 16][(field % 16) * 4 +: 4] = 4'hF;
      end
      for (int index = 0; index < 8; index++) begin
        poke(descriptor_through_level0(granule_address(gigabyte[pattern], line * 8 + index, 0)), descriptor[index]);
      end
    end
    invalidate(40'h0, '1);

    // Beat timing of the memory, from a line walked alone
    timing_log_on = 1'b1;
    timing_log_clear();
    starter = granule_address(gigabyte[0], (line_base[0] ^ WALKS) * 8 + 7, random_below(16));
    line_address = descriptor_through_level0(starter) & ~52'h3F;
    push_check(0, starter, 2'(random_below(4)));
    for (int wait_cycles = 0; wait_cycles < 1000 && !read_accept_cycle.exists(line_address); wait_cycles++) begin
      @(negedge clk);
    end
    read_cycle = read_accept_cycle[line_address];
    drain();
    first_beat = 0;
    foreach (beat_log[index]) begin
      if (first_beat == 0 && beat_log[index] > read_cycle) begin
        first_beat = int'(beat_log[index] - read_cycle);
      end
    end

    on_time = 0;
    for (int walk = 0; walk < WALKS; walk++) begin
      pattern = (walk / 3) % 2;
      line = line_base[pattern] ^ walk;
      offset = 4 - walk % 3;
      timing_log_clear();
      starter = granule_address(gigabyte[pattern], line * 8 + 7, random_below(16));
      line_address = descriptor_through_level0(starter) & ~52'h3F;
      push_check(walk % 4, starter, 2'(random_below(4)));
      for (int wait_cycles = 0; wait_cycles < 1000 && !read_accept_cycle.exists(line_address); wait_cycles++) begin
        @(negedge clk);
      end
      read_cycle = read_accept_cycle[line_address];
      for (int beat = 0; beat < 4; beat++) begin
        field = (walk / 3) * 4 + beat;
        address = granule_address(gigabyte[pattern], line * 8 + beat * 2 + field / 16, field % 16);
        world = 2'(random_below(4));
        due = read_cycle + longint'(first_beat + beat * SPACING + offset);
        for (int channel = 0; channel < 4; channel++) begin
          push_at(channel, address, world, due);
        end
      end
      drain();

      // Acceptance against the beats actually taken
      for (int channel = 0; channel < 4; channel++) begin
        foreach (accept_log[channel][index]) begin
          foreach (beat_log[beat]) begin
            if (beat_log[beat] > read_cycle && accept_log[channel][index] == beat_log[beat] + longint'(offset)) begin
              on_time++;
            end
          end
        end
      end
      if (line_reads(starter) != 1) begin
        fail($sformatf("line %h read %0d times, its checks met its beats in S%0d", line_address, line_reads(starter), 4 - offset));
      end
    end
    timing_log_on = 1'b0;
    $display("beat probes in their stage: %0d of %0d", on_time, WALKS * 16);
    memory_defaults();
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
    line_entry_freed_first();
    pending_age_far_pairs();
    second_walk_every_entry();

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

  // A slice holds LINE_ENTRIES = 7 lines (plan, section "Pending-check buffer
  // and miss queue"), and ready is low only while it could not hold one more
  // check (interface, section "Check channels"). Seven lines wait on held
  // reads, the first is let go, and a check of a new line must then be
  // accepted and read while the other six still wait.
  task automatic line_entry_freed_first();
    bit [51:0] lines [7];
    bit [51:0] address;
    memory_defaults();
    ports_defaults();
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < 7; index++) begin
        lines[index] = granule_address(58, 256 + (channel * 8 + index) * 8, random_below(16));
        hold_reads[line_of(lines[index])] = 1'b1;
        push_check(channel, lines[index], 2'(random_below(4)));
      end
      for (int wait_cycles = 0; wait_cycles < 1000 && line_reads(lines[6]) == 0; wait_cycles++) begin
        @(posedge clk);
      end
      hold_reads.delete(line_of(lines[0]));
      wait_outstanding(channel, 6, 500, "first of seven held lines let go");

      address = granule_address(58, 256 + (channel * 8 + 7) * 8, random_below(16));
      push_check(channel, address, 2'(random_below(4)));
      for (int wait_cycles = 0; wait_cycles < 100 && line_reads(address) == 0; wait_cycles++) begin
        @(posedge clk);
      end
      if (line_reads(address) == 0) begin
        fail($sformatf("channel %0d: a check of a new line was not read within 100 cycles while six of seven line entries waited", channel));
      end
      for (int index = 1; index < 7; index++) begin
        hold_reads.delete(line_of(lines[index]));
      end
      drain();
    end
  endtask

  // Pending entries of the lower half taken after entries of the upper half,
  // on all four slices at once. Entries below H wait on line A, except entry
  // L on line B, and entries H and H+1 wait on line D. With B done, a third
  // check of D takes entry L. One beat of D then resolves H, H+1 and L, whose
  // age order is H, H+1, L, so L follows H+1 directly and H is older than L
  // by two. Verdicts leave oldest first (plan, section "Pending-check buffer
  // and miss queue").
  task automatic pending_age_far_pairs();
    int low [4] = '{1, 5, 1, 5};
    int high [4] = '{9, 9, 10, 10};
    bit [51:0] lines [4][3];
    bit [51:0] shared [4];
    int descriptor;
    memory_defaults();
    ports_defaults();
    for (int round = 0; round < 4; round++) begin
      descriptor = (16 + round * 3) * 8;
      for (int channel = 0; channel < 4; channel++) begin
        for (int line = 0; line < 3; line++) begin
          lines[channel][line] = line_of(granule_address(48 + channel, descriptor + line * 8, 0));
          hold_reads[lines[channel][line]] = 1'b1;
        end
        for (int index = 0; index < high[round]; index++) begin
          push_check(channel, granule_address(48 + channel, descriptor + (index == low[round] ? 8 : 0), random_below(16)), 2'(random_below(4)));
        end
        shared[channel] = granule_address(48 + channel, descriptor + 16, 0);
        push_check(channel, shared[channel] | 52'(random_below(16) << 12), 2'(random_below(4)));
        push_check(channel, shared[channel] | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
      for (int channel = 0; channel < 4; channel++) begin
        for (int wait_cycles = 0; wait_cycles < 500 && line_reads(shared[channel]) == 0; wait_cycles++) begin
          @(posedge clk);
        end
      end

      for (int channel = 0; channel < 4; channel++) begin
        hold_reads.delete(lines[channel][1]);
      end
      for (int channel = 0; channel < 4; channel++) begin
        wait_outstanding(channel, high[round] + 1, 500, "far age pairs, line B");
      end

      for (int channel = 0; channel < 4; channel++) begin
        push_check(channel, shared[channel] | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
      cycles(20);
      for (int channel = 0; channel < 4; channel++) begin
        hold_reads.delete(lines[channel][2]);
      end
      for (int channel = 0; channel < 4; channel++) begin
        wait_outstanding(channel, high[round] - 1, 500, "far age pairs, line D");
      end

      for (int channel = 0; channel < 4; channel++) begin
        hold_reads.delete(lines[channel][0]);
      end
      for (int channel = 0; channel < 4; channel++) begin
        wait_outstanding(channel, 0, 500, "far age pairs, line A");
      end
    end
    drain();
  endtask

  // Two walks of one line, with the waiting check in every pending entry of
  // slice 0. The check takes entry N behind N checks of a held line, resolves
  // from beat 0 of the first walk and waits behind a full verdict queue. The
  // table then changes without an invalidation, and a check of slice 1 on the
  // same line starts a second walk, whose beat 0 also reaches slice 0's line
  // entry. The waiting check keeps the verdict of the first beat that held
  // its descriptor (interface, section "Where requests meet").
  task automatic second_walk_every_entry();
    bit [51:0] address;
    bit [51:0] filler;
    bit [51:0] hit;
    bit [51:0] line_address;
    bit [1:0] world;
    bit expected;
    int first_id;
    int second_id;
    int entries;
    entries = gpc_pkg::PENDING_ENTRIES;
    memory_defaults();
    ports_defaults();
    hit = granule_address(60, 1001, 0);
    push_check(0, hit, 2'(random_below(4)));
    drain();

    for (int entry = 0; entry < entries; entry++) begin
      latency_min = 24;
      latency_max_cycles = 24;
      beat_gap = 40;
      filler = granule_address(60, 1024 + entry * 8, 0);
      address = granule_address(60, 64 + entry * 8, random_below(16));
      line_address = line_of(address);
      world = world_with(address, 1'b1);
      expected = verdict_now(address, world);
      hold_reads[line_of(filler)] = 1'b1;
      for (int index = 0; index < entry; index++) begin
        push_check(0, filler | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
      push_check(0, address, world, 0, int'(expected));
      for (int wait_cycles = 0; wait_cycles < 500 && line_reads(address) == 0; wait_cycles++) begin
        @(posedge clk);
      end
      first_id = read_accept_id[line_address];

      // Verdict queue filled by hits, or by the fillers when the buffer is full
      verdict_hold[0] = 1'b1;
      for (int index = 0; index < 9; index++) begin
        push_check(0, hit | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
      hold_reads.delete(line_of(filler));
      for (int wait_cycles = 0; wait_cycles < 500 && u_mem.slot_next[first_id] == 0; wait_cycles++) begin
        @(posedge clk);
      end
      // Hold every read until the second walk's first beat, and let the first
      // beat pass every slice's pipeline before the second check
      only_id = 16;
      cycles(10);

      new_version();
      set_gpi(address, expected ? 4'h0 : 4'hF);
      push_check(1, address, 2'(random_below(4)));
      for (int wait_cycles = 0; wait_cycles < 500 && line_reads(address) < 2; wait_cycles++) begin
        @(posedge clk);
      end
      if (line_reads(address) < 2) begin
        fail("second walk of a line after its first beat was not started");
      end
      second_id = read_accept_id[line_address];
      only_id = second_id;
      for (int wait_cycles = 0; wait_cycles < 500 && u_mem.slot_next[second_id] == 0; wait_cycles++) begin
        @(posedge clk);
      end
      cycles(20);
      only_id = -1;
      memory_defaults();
      verdict_hold[0] = 1'b0;
      wait_outstanding(0, 0, 500, "second walk of a line");
      wait_outstanding(1, 0, 500, "second walk of a line");
    end
    invalidate(granule_address(60, 64, 0) >> 12, (granule_address(60, 64 + entries * 8, 0) >> 12) - 40'h1);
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
    stale_wait_on_every_id();
    live_walk_on_every_id();
    line_entries_in_range();
    pending_entries_high_granule();
    ack_under_hit_stream();
    ack_beside_held_verdicts();
    older_marks_every_entry();
    walk_around_compare();
    one_request_per_line_entry();
    older_entry_behind_full_walker();
    line_entry_marks();
    ack_beside_held_later_verdict();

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

  // The sixth pending entry of slice 1 is alone in an invalidation's range,
  // and its line request waits at the walker's intake, because every walk
  // slot is held on a line outside the range. No walk is marked stale, so
  // only that entry may hold the acknowledgement, until its verdict is taken
  // (interface, section "Invalidation channel").
  task automatic older_entry_behind_full_walker();
    bit [51:0] held [$];
    bit [51:0] shared;
    bit [51:0] address;
    longint unsigned acked;
    memory_defaults();
    ports_defaults();
    for (int gigabyte = 55; gigabyte < 58; gigabyte++) begin
      push_check(gigabyte % 4, granule_address(gigabyte, 8, random_below(16)), 2'(random_below(4)));
    end
    drain();

    // Fifteen walks for slices 0, 2 and 3, and one for the first five
    // checks of slice 1, which share a line
    for (int index = 0; index < 15; index++) begin
      held.push_back(granule_address(55 + index % 2, 512 + index * 8, random_below(16)));
      hold_reads[line_of(held[index])] = 1'b1;
      push_check(index < 7 ? 0 : (index < 14 ? 2 : 3), held[index], 2'(random_below(4)));
    end
    shared = granule_address(56, 1024, 0);
    hold_reads[line_of(shared)] = 1'b1;
    for (int index = 0; index < 5; index++) begin
      push_check(1, shared | 52'(index << 12), 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 16; wait_cycles++) begin
      @(posedge clk);
    end
    if (reads_in_flight < 16) begin
      fail($sformatf("only %0d of 16 walk reads held", reads_in_flight));
    end

    address = granule_address(57, 64, random_below(16));
    push_check(1, address, 2'(random_below(4)));
    for (int wait_cycles = 0; wait_cycles < 100 && outstanding[1] < 6; wait_cycles++) begin
      @(posedge clk);
    end
    cycles(10);
    new_version();
    set_gpi(address, gpi_of(address) ^ 4'h6);
    acked = invalidations_acked;
    push_invalidation(address[51:12], address[51:12]);
    cycles(150);
    if (invalidations_acked != acked) begin
      fail("invalidation acknowledged while the one pending check in its range waited for a walk slot");
    end
    foreach (held[index]) begin
      hold_reads.delete(line_of(held[index]));
    end
    hold_reads.delete(line_of(shared));
    wait_invalidations();
    drain();
    push_check(1, address, world_changed(address));
    push_check(2, address, world_changed(address));
    drain();
  endtask

  // Range clears that end in every group of 16 cache sets (plan, section
  // "Invalidation"), and installs beside the cleared sets. Descriptor A of
  // every set is cached in every slice and changed, and each group of sets
  // is cleared by a range of its own. Other descriptors of the lower half of
  // the sets are then installed in way 0 of their emptied sets, where a
  // valid bit set for the wrong set would bring back an old A. Every A of
  // the upper half must miss and give the new verdict on every channel. The
  // second round swaps the halves and needs A in the lower half only.
  task automatic cache_clear_by_set_group();
    bit [51:0] first [$];
    bit [51:0] other [$];
    bit [51:0] address;
    bit [1:0] world;
    bit found;
    for (int half = 0; half < 2; half++) begin
      invalidate(40'h0, '1);
      first.delete();
      for (int set = 0; set < (half == 0 ? 256 : 128); set++) begin
        first.push_back(granule_address(53, set, 0));
      end
      warm_list(first, "every set before the group clears");
      new_version();
      foreach (first[set]) begin
        poke(descriptor_word_address(first[set]), word_now(descriptor_word_address(first[set]) >> 3) ^ 64'h7777_7777_7777_7777);
      end
      for (int group = 0; group < first.size() / 16; group++) begin
        invalidate(first[group * 16][51:12], first[group * 16 + 15][51:12] | 40'hF);
      end
      other.delete();
      for (int set = half * 128; set < half * 128 + 128; set++) begin
        other.push_back(granule_address(53, 256 + set, 0));
      end
      warm_list(other, "sets filled again after the group clears");

      // A granule and world whose verdict changed, in the half not filled
      for (int set = 0; set < 256; set++) begin
        if (set / 128 != half) begin
          address = first[set];
          world = 2'd0;
          found = 1'b0;
          for (int granule = 0; granule < 16 && !found; granule++) begin
            for (int candidate = 0; candidate < 4 && !found; candidate++) begin
              address[15:12] = 4'(granule);
              if (verdict_at(address, 2'(candidate), version - 1) != verdict_now(address, 2'(candidate))) begin
                world = 2'(candidate);
                found = 1'b1;
              end
            end
          end
          for (int channel = 0; channel < 4; channel++) begin
            push_check(channel, address, world);
          end
        end
      end
      drain();
    end
  endtask

  // Marks and joins on every line entry (Elsinore-GPC interface, section
  // "Where requests meet"; plan, sections "Pending-check buffer and miss
  // queue" and "Invalidation"). Two slices at a time keep all seven line
  // entries waiting on held reads, on lines of gigabyte 42 with PA[29],
  // PA[31], PA[33] and PA[35] set. An invalidation just above the lines
  // marks no entry, so later misses on those lines join their entries and
  // send no line request (WALK_COUNT). An invalidation that starts at the
  // lowest line must then mark every entry, so that each takes its walk's
  // stale beats and every check gets its verdict.
  task automatic line_entry_marks();
    localparam int GIGABYTE = 42;
    localparam int FIRST_LINE = 1024;
    bit [51:0] lines [4][9];
    bit [39:0] above_base;
    bit [39:0] above_last;
    int channel;
    int read_count;
    int requests;
    int status;
    bit [31:0] value;
    memory_defaults();
    ports_defaults();
    above_base = {22'(GIGABYTE), 11'(FIRST_LINE + 512), 7'h00};
    above_last = {22'(GIGABYTE), 11'(FIRST_LINE + 512), 7'h7F};
    ring_write(REG_WALK_COUNT, 0);
    requests = 0;

    for (int pair = 0; pair < 2; pair++) begin
      for (int slice = 0; slice < 2; slice++) begin
        channel = pair * 2 + slice;
        for (int index = 0; index < 9; index++) begin
          lines[channel][index] = granule_address(GIGABYTE, (FIRST_LINE + channel * 16 + index) * 8 + random_below(8), random_below(16));
        end
      end

      // Seven waiting entries in each slice, one miss at a time, so that
      // every line request leaves with the request path idle
      for (int index = 0; index < 7; index++) begin
        for (int slice = 0; slice < 2; slice++) begin
          channel = pair * 2 + slice;
          hold_reads[line_of(lines[channel][index])] = 1'b1;
          push_check(channel, lines[channel][index], 2'(random_below(4)));
          requests++;
        end
        for (int wait_cycles = 0; wait_cycles < 100 && reads_in_flight < 2 * index + 2; wait_cycles++) begin
          @(posedge clk);
        end
      end
      for (int slice = 0; slice < 2; slice++) begin
        channel = pair * 2 + slice;
        read_count = 0;
        for (int index = 0; index < 7; index++) begin
          read_count += line_reads(lines[channel][index]) > 0;
        end
        if (read_count < 7) begin
          fail($sformatf("slice %0d has %0d of its 7 line entries waiting on held reads", channel, read_count));
        end
      end

      // Entry 6 freed, then misses on the lines of entries 0 to 5
      for (int slice = 0; slice < 2; slice++) begin
        hold_reads.delete(line_of(lines[pair * 2 + slice][6]));
      end
      for (int slice = 0; slice < 2; slice++) begin
        wait_outstanding(pair * 2 + slice, 6, 300, "check on a released line");
      end
      invalidate(above_base, above_last);
      for (int slice = 0; slice < 2; slice++) begin
        channel = pair * 2 + slice;
        for (int index = 0; index < 6; index++) begin
          push_check(channel, {lines[channel][index][51:19], 3'(random_below(8)), 4'(random_below(16)), 12'h0}, 2'(random_below(4)));
        end
      end
      for (int wait_cycles = 0; wait_cycles < 300 && (check_queue[pair * 2].size() + check_queue[pair * 2 + 1].size() + presented[pair * 2] + presented[pair * 2 + 1]) > 0; wait_cycles++) begin
        @(posedge clk);
      end

      // A new line takes entry 6, entry 0 is freed, and a miss on the line
      // of entry 6 follows another invalidation above
      for (int slice = 0; slice < 2; slice++) begin
        channel = pair * 2 + slice;
        hold_reads[line_of(lines[channel][7])] = 1'b1;
        push_check(channel, lines[channel][7], 2'(random_below(4)));
        requests++;
      end
      cycles(40);
      for (int slice = 0; slice < 2; slice++) begin
        hold_reads.delete(line_of(lines[pair * 2 + slice][0]));
      end
      for (int slice = 0; slice < 2; slice++) begin
        wait_outstanding(pair * 2 + slice, 11, 300, "checks on a released line");
      end
      invalidate(above_base, above_last);
      for (int slice = 0; slice < 2; slice++) begin
        channel = pair * 2 + slice;
        push_check(channel, {lines[channel][7][51:19], 3'(random_below(8)), 4'(random_below(16)), 12'h0}, 2'(random_below(4)));
        hold_reads[line_of(lines[channel][8])] = 1'b1;
        push_check(channel, lines[channel][8], 2'(random_below(4)));
        requests++;
      end
      cycles(40);

      // Every entry in the range, with its walk live
      push_invalidation({22'(GIGABYTE), 11'(FIRST_LINE), 7'h00}, {22'(GIGABYTE), 11'(FIRST_LINE + 63), 7'h7F});
      cycles(40);
      for (int slice = 0; slice < 2; slice++) begin
        foreach (lines[pair * 2 + slice][index]) begin
          hold_reads.delete(line_of(lines[pair * 2 + slice][index]));
        end
      end
      for (int wait_cycles = 0; wait_cycles < 600 && (invalidation_busy || invalidation_queue.size() > 0 || invalidation_presented > 0); wait_cycles++) begin
        @(posedge clk);
      end
      if (invalidation_busy) begin
        fail($sformatf("invalidation over the line entries of slices %0d and %0d not acknowledged 600 cycles after their reads were let go", pair * 2, pair * 2 + 1));
      end
      for (int slice = 0; slice < 2; slice++) begin
        wait_outstanding(pair * 2 + slice, 0, 300, "checks on stale lines");
      end
    end

    u_ring.access(1'b0, REG_WALK_COUNT, 0, ALLOW_OK, status, value);
    if (status == STATUS_OK && value != requests) begin
      fail($sformatf("WALK_COUNT %0d after %0d misses on new lines, later misses on waiting lines must join their entries", value, requests));
    end
    drain();
  endtask

  // A check accepted after an invalidation is not among the older ones
  // (plan, section "Invalidation"), so the acknowledgement must not wait
  // for its verdict. In slice 1, check X alone in the range and check Y,
  // accepted after the invalidation outside the range, wait on held reads.
  // X's line is let go first, so Y's beat follows X's and Y's verdict comes
  // right behind X's. Y's verdict is then held at the port, and the
  // acknowledgement must still come.
  task automatic ack_beside_held_later_verdict();
    bit [51:0] held;
    bit [51:0] later;
    int held_id;
    longint unsigned accepted_before;
    longint unsigned acked;
    memory_defaults();
    ports_defaults();
    interleave = 1'b0;
    held = granule_address(43, 300 * 8 + 6, random_below(16));
    later = granule_address(43, 500 * 8, random_below(16));
    hold_reads[line_of(held)] = 1'b1;
    hold_reads[line_of(later)] = 1'b1;
    push_check(1, held, 2'(random_below(4)));
    for (int wait_cycles = 0; wait_cycles < 500 && line_reads(held) == 0; wait_cycles++) begin
      @(posedge clk);
    end
    held_id = -1;
    for (int id = 0; id < 1024; id++) begin
      if (pending[1][id] && pending_address[1][id] == held) begin
        held_id = id;
      end
    end
    accepted_before = invalidations_accepted;
    acked = invalidations_acked;
    push_invalidation(held[51:12], held[51:12]);
    wait_accepted(accepted_before + 1);
    cycles(40);
    push_check(1, later, 2'(random_below(4)));
    for (int wait_cycles = 0; wait_cycles < 500 && line_reads(later) == 0; wait_cycles++) begin
      @(posedge clk);
    end
    cycles(10);

    // Hold the port from the cycle in which X's verdict is taken
    hold_reads.delete(line_of(held));
    cycles(2);
    hold_reads.delete(line_of(later));
    for (int wait_cycles = 0; wait_cycles < 300; wait_cycles++) begin
      @(negedge clk);
      if (vrd_valid[1] && vrd_ready[1] && vrd_id[1] == 10'(held_id)) begin
        verdict_hold[1] = 1'b1;
        break;
      end
    end
    for (int wait_cycles = 0; wait_cycles < 300 && invalidations_acked == acked; wait_cycles++) begin
      @(posedge clk);
    end
    if (invalidations_acked == acked) begin
      fail("invalidation not acknowledged within 300 cycles of its last older check, while a later check's verdict is held");
    end
    verdict_hold[1] = 1'b0;
    wait_invalidations();
    drain();
    memory_defaults();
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

  // Newer verdicts held in every verdict queue slot. Every channel holds one
  // verdict when an invalidation of an unchecked granule arrives, so that
  // verdict is marked, and then fills its verdict queue with hits accepted
  // after the command. Once the marked verdicts are taken only newer ones
  // remain, and they are never marked (plan, section "Invalidation"), so the
  // acknowledgement must come while they are still held.
  task automatic ack_beside_held_verdicts();
    bit [51:0] hit [4];
    longint unsigned accepted_before;
    longint unsigned release_cycle;
    memory_defaults();
    ports_defaults();
    for (int channel = 0; channel < 4; channel++) begin
      hit[channel] = granule_address(52 + channel, 1003, 0);
      push_check(channel, hit[channel], 2'(random_below(4)));
    end
    drain();

    for (int channel = 0; channel < 4; channel++) begin
      verdict_hold[channel] = 1'b1;
      push_check(channel, hit[channel] | 52'(random_below(16) << 12), 2'(random_below(4)));
    end
    cycles(10);
    accepted_before = invalidations_accepted;
    push_invalidation({22'd57, 14'd41, 4'h0}, {22'd57, 14'd41, 4'hF});
    wait_accepted(accepted_before + 1);
    cycles(30);
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < 12; index++) begin
        push_check(channel, hit[channel] | 52'(random_below(16) << 12), 2'(random_below(4)));
      end
    end
    cycles(40);

    // Marked verdicts out, exactly one a channel. Ready is sampled at the
    // rising edge, so it is changed at the falling edge to open it for one
    // cycle.
    @(negedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      verdict_hold[channel] = 1'b0;
    end
    @(negedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      verdict_hold[channel] = 1'b1;
    end
    release_cycle = cycle;
    for (int wait_cycles = 0; wait_cycles < 100 && invalidation_busy; wait_cycles++) begin
      @(posedge clk);
    end
    if (invalidation_busy) begin
      fail("invalidation not acknowledged within 100 cycles of its marked verdicts while newer verdicts were held");
    end else begin
      $display("acknowledgement %0d cycles after the marked verdicts, newer verdicts held", last_ack_cycle - release_cycle);
    end
    for (int channel = 0; channel < 4; channel++) begin
      verdict_hold[channel] = 1'b0;
    end
    drain();
  endtask

  // A check in the range, pending at the invalidation, in every pending
  // entry of every slice, one slice at a time because the acknowledgement
  // waits for all four. The check takes entry N behind N checks on a held
  // line outside the range, and its own line is held until the command has
  // passed. Nine newer hits fill the verdict queue first, so the resolved
  // check waits in the buffer, and once a verdict is let through it waits
  // in the queue behind newer hits. The acknowledgement must wait for it
  // both times. A round retires PENDING_ENTRIES + 9 checks, an odd number,
  // so the check comes to every queue slot in turn.
  task automatic older_marks_every_entry();
    bit [51:0] hit;
    bit [51:0] filler;
    bit [51:0] address;
    longint unsigned accepted_before;
    longint unsigned retired_before;
    int entries;
    entries = gpc_pkg::PENDING_ENTRIES;
    memory_defaults();
    ports_defaults();
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(52 + channel, 1001, 0), 2'(random_below(4)));
    end
    drain();

    for (int channel = 0; channel < 4; channel++) begin
      hit = granule_address(52 + channel, 1001, 0);
      for (int entry = 0; entry < entries; entry++) begin
        filler = granule_address(52 + channel, entry * 8, 0);
        address = granule_address(56, (channel * 32 + entry) * 8, random_below(16));
        hold_reads[line_of(filler)] = 1'b1;
        hold_reads[line_of(address)] = 1'b1;
        for (int index = 0; index < entry; index++) begin
          push_check(channel, filler | 52'(random_below(16) << 12), 2'(random_below(4)));
        end
        push_check(channel, address, 2'(random_below(4)));
        for (int wait_cycles = 0; wait_cycles < 500 && line_reads(address) == 0; wait_cycles++) begin
          @(posedge clk);
        end
        accepted_before = invalidations_accepted;
        push_invalidation(address[51:12], address[51:12]);
        wait_accepted(accepted_before + 1);
        cycles(30);

        // Verdict queue filled by hits newer than the command
        verdict_hold[channel] = 1'b1;
        for (int index = 0; index < 9; index++) begin
          push_check(channel, hit | 52'(random_below(16) << 12), 2'(random_below(4)));
        end
        for (int wait_cycles = 0; wait_cycles < 60 && check_queue[channel].size() + presented[channel] > 0; wait_cycles++) begin
          @(posedge clk);
        end
        hold_reads.delete(line_of(address));
        cycles(30);

        // One verdict out, and the check follows into the queue
        retired_before = retired[channel];
        verdict_hold[channel] = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 50 && retired[channel] == retired_before; wait_cycles++) begin
          @(posedge clk);
        end
        verdict_hold[channel] = 1'b1;
        cycles(20);
        verdict_hold[channel] = 1'b0;
        wait_invalidations();

        hold_reads.delete(line_of(filler));
        for (int index = entry + 1; index < entries; index++) begin
          push_check(channel, hit | 52'(random_below(16) << 12), 2'(random_below(4)));
        end
        wait_outstanding(channel, 0, 500, "older marks in every entry");
      end
    end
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

  // The walker's done waits for each stale walk, on every AXI ID
  // (Elsinore-GPC interface, section "Where requests meet"). Sixteen held
  // level-1 reads fill the walk slots, each for a check in the lower half of
  // its line. One ID at a time, an invalidation covers the upper half of
  // that ID's line, so no check in the slices is in range and only the
  // stale walk can hold the acknowledgement. It must come after the walk's
  // last beat.
  task automatic stale_wait_on_every_id();
    bit [51:0] checks [16];
    bit [51:0] line_address;
    bit [51:0] upper;
    int target;
    longint unsigned accepted_before;
    memory_defaults();
    ports_defaults();
    for (int index = 0; index < 4; index++) begin
      push_check(index, granule_address(28 + index, 0, random_below(16)), 2'(random_below(4)));
    end
    drain();
    for (int index = 0; index < 16; index++) begin
      checks[index] = granule_address(28 + index % 4, (300 + index) * 8 + int'(random_below(4)), random_below(16));
      hold_reads[line_of(checks[index])] = 1'b1;
      push_check(index % 4, checks[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 16; wait_cycles++) begin
      @(posedge clk);
    end
    if (reads_in_flight < 16) begin
      fail($sformatf("%0d of 16 level-1 reads held", reads_in_flight));
    end

    for (int id = 0; id < 16; id++) begin
      target = -1;
      foreach (checks[index]) begin
        if (u_mem.slot_busy[id] && line_of(checks[index]) == u_mem.slot_address[id]) begin
          target = index;
        end
      end
      if (target < 0) begin
        fail($sformatf("no held walk read on AXI ID %0d", id));
        continue;
      end
      line_address = line_of(checks[target]);
      upper = {checks[target][51:19], 3'd4, 16'h0};
      accepted_before = invalidations_accepted;
      push_invalidation(upper[51:12], {upper[51:19], 3'd7, 4'hF});
      wait_accepted(accepted_before + 1);
      cycles(30);
      hold_reads.delete(line_address);
      wait_invalidations();
      if (!last_beat_cycle.exists(line_address) || last_beat_cycle[line_address] >= last_ack_cycle) begin
        fail($sformatf("invalidation acknowledged before the stale walk on AXI ID %0d delivered its last beat", id));
      end
    end
    foreach (checks[index]) begin
      hold_reads.delete(line_of(checks[index]));
    end
    drain();
  endtask

  // A live walk on every AXI ID at one invalidation (Elsinore-GPC
  // interface, section "Where requests meet"). Sixteen gigabytes hold
  // all-access block entries, and each one's level-0 read is held while the
  // entry becomes no-access and the range of all sixteen is invalidated. Each
  // walk then delivers the old entry, which must be marked stale and kept out
  // of the slice's cache and the walk cache, so the same checks repeated
  // after the acknowledgement must fault.
  task automatic live_walk_on_every_id();
    bit [51:0] addresses [16];
    bit [39:0] base;
    bit [39:0] last;
    longint unsigned accepted_before;
    memory_defaults();
    ports_defaults();
    base = {22'd200, 18'h0};
    last = {22'd215, 18'h3FFFF};
    for (int index = 0; index < 16; index++) begin
      poke(GPT_BASE + 52'((200 + index) * 8), block_entry(4'hF));
    end
    invalidate(base, last);

    for (int index = 0; index < 16; index++) begin
      addresses[index] = granule_address(200 + index, random_below(16384), random_below(16));
      hold_reads[level0_address(addresses[index])] = 1'b1;
      push_check(index % 4, addresses[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 16; wait_cycles++) begin
      @(posedge clk);
    end
    if (reads_in_flight < 16) begin
      fail($sformatf("%0d of 16 level-0 reads held at the invalidation", reads_in_flight));
    end

    new_version();
    for (int index = 0; index < 16; index++) begin
      poke(GPT_BASE + 52'((200 + index) * 8), block_entry(4'h0));
    end
    accepted_before = invalidations_accepted;
    push_invalidation(base, last);
    wait_accepted(accepted_before + 1);
    cycles(40);
    foreach (addresses[index]) begin
      hold_reads.delete(level0_address(addresses[index]));
    end
    wait_invalidations();

    foreach (addresses[index]) begin
      push_check(index % 4, addresses[index], 2'(random_below(4)));
    end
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
    verdicts_under_read_stream();
    verdicts_beside_held_walk();
    install_queue_full();
    uniform_fills_beside_beats();
    beats_beside_uniform_stream();
  endtask

  // Walk-cache installs back to back (plan, section "Walker": level-0
  // entries are installed through a queue while lookups use the SRAMs).
  // The level-0 reads of eight gigabytes are held and let go together, so
  // their beats come one a cycle while new lines of four other gigabytes
  // keep the lookup busy and their level-1 beats, and one level-0 error
  // beat, pass through the fill path between them. Every verdict is checked
  // against the table. Afterwards each of the seven gigabytes read without
  // an error must hit the walk cache, with no new level-0 read, and give
  // the table's verdict on new lines; the gigabyte of the error beat must
  // be read again.
  task automatic install_queue_full();
    bit [51:0] level0 [8];
    bit [51:0] address;
    longint unsigned mark;
    longint unsigned reads;
    longint unsigned error_read;
    int issued;
    int line;
    memory_defaults();
    ports_defaults();
    invalidate(40'h0, '1);
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(channel < 2 ? 2 + channel : 30 + channel, 0, random_below(16)), 2'(random_below(4)));
    end
    drain();

    // Eight level-0 reads held until all are issued
    mark = cycle;
    for (int index = 0; index < 8; index++) begin
      level0[index] = level0_address(granule_address(40 + index, 0, 0));
      hold_reads[level0[index]] = 1'b1;
    end
    set_error(level0[7], 1'b1);
    for (int index = 0; index < 8; index++) begin
      push_check(index % 4, granule_address(40 + index, 8, random_below(16)), 2'(random_below(4)));
    end
    issued = 0;
    for (int wait_cycles = 0; wait_cycles < 400 && issued < 8; wait_cycles++) begin
      @(posedge clk);
      issued = 0;
      for (int index = 0; index < 8; index++) begin
        if (read_accept_cycle.exists(level0[index]) && read_accept_cycle[level0[index]] > mark) begin
          issued++;
        end
      end
    end
    if (issued < 8) begin
      fail($sformatf("%0d of 8 held level-0 reads issued", issued));
    end

    // New lines every cycle: block entries of gigabytes 2 and 3 on channels
    // 0 and 1 keep the lookup busy without reads, table entries of
    // gigabytes 32 and 33 on channels 2 and 3 add level-1 beats. The held
    // beats go after 16 cycles of it.
    line = 0;
    for (int step = 0; step < 80; step++) begin
      if (step == 16) begin
        for (int index = 0; index < 8; index++) begin
          hold_reads.delete(level0[index]);
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (check_queue[channel].size() < 2) begin
          push_check(channel, granule_address(channel < 2 ? 2 + channel : 30 + channel, 64 + line * 8, random_below(16)), 2'(random_below(4)));
          line++;
        end
      end
      @(posedge clk);
    end
    drain();
    set_error(level0[7], 1'b0);

    reads = level0_reads;
    for (int index = 0; index < 7; index++) begin
      for (int descriptor = 0; descriptor < 4; descriptor++) begin
        address = granule_address(40 + index, 512 + descriptor * 8, random_below(16));
        push_check((index + descriptor) % 4, address, 2'(random_below(4)));
      end
    end
    drain();
    if (level0_reads != reads) begin
      fail($sformatf("%0d level-0 reads in gigabytes installed back to back, none expected", level0_reads - reads));
    end
    error_read = read_accept_cycle[level0[7]];
    push_check(0, granule_address(47, 512, random_below(16)), 2'(random_below(4)));
    drain();
    if (read_accept_cycle[level0[7]] == error_read) begin
      fail("the level-0 error beat was installed in the walk cache");
    end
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

  // Checks still waiting at the end of a stream
  task automatic stream_waits(int limit, string what);
    longint unsigned oldest;
    int waiting;
    waiting = 0;
    oldest = 0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int id = 0; id < 1024; id++) begin
        if (pending[channel][id] && cycle - pending_cycle[channel][id] > longint'(limit)) begin
          waiting++;
          if (cycle - pending_cycle[channel][id] > oldest) begin
            oldest = cycle - pending_cycle[channel][id];
          end
        end
      end
    end
    if (waiting > 0) begin
      fail($sformatf("%0d checks still without a verdict after %0d cycles of %s, the oldest for %0d cycles", waiting, limit, what, oldest));
    end
  endtask

  // Every accepted check gets a verdict (interface, section "Check
  // channels"), also while other traffic goes on. Misses on new lines from
  // all four channels, with axi_arready high in 20% of cycles, keep the walk
  // slots queued at the AR port for 3,000 cycles. No check may still wait
  // after half of the stream, because a walk that is passed over for as long
  // as others ask would never finish under an endless stream.
  task automatic verdicts_under_read_stream();
    longint unsigned start_cycle;
    int stream;
    int line;
    memory_defaults();
    ports_defaults();
    ar_ready_percent = 20;
    latency_min = 2;
    latency_max_cycles = 6;
    stream = 3000;
    line = 0;
    start_cycle = cycle;
    window_start = cycle;
    window_end = cycle + longint'(stream);
    window_latency_max = 0;
    while (cycle - start_cycle < longint'(stream)) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (check_queue[channel].size() < 2) begin
          push_check(channel, granule_address(16 + line % 16, (line / 16) * 8 + int'(random_below(8)), random_below(16)), 2'(random_below(4)));
          line++;
        end
      end
      @(posedge clk);
    end

    stream_waits(stream / 2, "a read stream");
    memory_defaults();
    drain();
    $display("read stream: %0d lines in %0d cycles, longest verdict wait %0d cycles", line, stream, window_latency_max);
  endtask

  // Every accepted check gets a verdict (interface, section "Check
  // channels"), also while uniform fills queue for the fill stream. For
  // 1,000 cycles channels 0 to 2 send new lines of the block gigabytes 2 to
  // 5, which hit the walk cache, and channel 3 new level-1 lines of
  // gigabytes 16 to 31. The uniform fills then take turns with level-1
  // beats (plan, section "Walker") and wait in several walk slots at once.
  // No check may still wait after half of the stream, because a walk whose
  // fill is passed over for as long as others ask would never finish under
  // an endless stream.
  task automatic uniform_fills_beside_beats();
    longint unsigned start_cycle;
    int stream;
    int line;
    memory_defaults();
    ports_defaults();
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(2 + channel, 2040, random_below(16)), 2'(random_below(4)));
    end
    drain();

    stream = 1000;
    line = 0;
    start_cycle = cycle;
    window_start = cycle;
    window_end = cycle + longint'(stream);
    window_latency_max = 0;
    while (cycle - start_cycle < longint'(stream)) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (check_queue[channel].size() < 2) begin
          if (channel == 3) begin
            push_check(channel, granule_address(16 + line % 16, 1024 + (line / 16) * 8, random_below(16)), 2'(random_below(4)));
          end else begin
            push_check(channel, granule_address(2 + line % 4, 2048 + (line / 4) * 8, random_below(16)), 2'(random_below(4)));
          end
          line++;
        end
      end
      @(posedge clk);
    end
    stream_waits(stream / 2, "uniform fills beside level-1 beats");
    drain();
    $display("uniform fills beside level-1 beats: %0d lines in %0d cycles, longest verdict wait %0d cycles", line, stream, window_latency_max);
  endtask

  // The same rule with one walk held. Fifteen walks are held at the memory
  // while a sixteenth starts, which then stays held for the whole stream,
  // and axi_arready is high one cycle in every 20, so every other walk
  // queues at the AR port between its reads. No check but the held one may
  // still wait after half of the stream.
  task automatic verdicts_beside_held_walk();
    bit [51:0] filler [15];
    bit [51:0] held;
    longint unsigned start_cycle;
    longint unsigned oldest;
    int stream;
    int ready_period;
    int line;
    int waiting;
    memory_defaults();
    ports_defaults();
    latency_min = 2;
    latency_max_cycles = 6;
    for (int gigabyte = 16; gigabyte < 32; gigabyte++) begin
      push_check(gigabyte % 4, granule_address(gigabyte, 8000, random_below(16)), 2'(random_below(4)));
    end
    drain();
    for (int index = 0; index < 15; index++) begin
      filler[index] = granule_address(16 + index, 8008, random_below(16));
      hold_reads[line_of(filler[index])] = 1'b1;
      push_check(index % 4, filler[index], 2'(random_below(4)));
    end
    for (int wait_cycles = 0; wait_cycles < 1000 && reads_in_flight < 15; wait_cycles++) begin
      @(posedge clk);
    end
    held = granule_address(31, 8008, random_below(16));
    hold_reads[line_of(held)] = 1'b1;
    push_check(3, held, 2'(random_below(4)));
    for (int wait_cycles = 0; wait_cycles < 200 && !read_accept_cycle.exists(line_of(held)); wait_cycles++) begin
      @(posedge clk);
    end
    foreach (filler[index]) begin
      hold_reads.delete(line_of(filler[index]));
    end

    stream = 4000;
    ready_period = 20;
    line = 0;
    start_cycle = cycle;
    window_start = cycle;
    window_end = cycle + longint'(stream);
    window_latency_max = 0;
    while (cycle - start_cycle < longint'(stream)) begin
      ar_ready_percent = (cycle - start_cycle) % longint'(ready_period) == 0 ? 100 : 0;
      for (int channel = 0; channel < 4; channel++) begin
        if (check_queue[channel].size() < 2) begin
          push_check(channel, granule_address(16 + line % 16, 8192 + (line / 16) * 8 + int'(random_below(8)), random_below(16)), 2'(random_below(4)));
          line++;
        end
      end
      @(posedge clk);
    end

    // Checks still waiting at the end of the stream, the held one aside
    waiting = 0;
    oldest = 0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int id = 0; id < 1024; id++) begin
        if (pending[channel][id] && pending_address[channel][id] != held && cycle - pending_cycle[channel][id] > longint'(stream / 2)) begin
          waiting++;
          if (cycle - pending_cycle[channel][id] > oldest) begin
            oldest = cycle - pending_cycle[channel][id];
          end
        end
      end
    end
    if (waiting > 0) begin
      fail($sformatf("%0d checks still without a verdict after %0d cycles of a read stream beside a held walk, the oldest for %0d cycles", waiting, stream / 2, oldest));
    end
    hold_reads.delete(line_of(held));
    memory_defaults();
    drain();
    $display("read stream beside a held walk: %0d lines in %0d cycles, longest verdict wait %0d cycles", line, stream, window_latency_max);
  endtask

  // Level-1 beats and uniform fills take turns while both wait (plan,
  // section "Walker"), seen from the level-1 side. All four channels send
  // new lines of the block gigabytes 2 to 5 every cycle, which hit the walk
  // cache and keep a uniform fill waiting in most cycles. A level-1 walk
  // started in the stream needs its last beat for the verdict. It may lose
  // some cycles to the stream, not the 200 cycles that the stream runs on.
  // The bound of 100 cycles over a lone walk is the bench's own, well above
  // the 20 cycles seen.
  task automatic beats_beside_uniform_stream();
    bit [51:0] address;
    bit [37:0] key;
    longint unsigned start_cycle;
    int idle_latency;
    int loaded_latency;
    int line;
    memory_defaults();
    ports_defaults();
    latency_min = 8;
    latency_max_cycles = 8;
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(2 + channel, 16, random_below(16)), 2'(random_below(4)));
    end
    push_check(3, granule_address(36, 16, random_below(16)), 2'(random_below(4)));
    drain();

    start_cycle = cycle;
    push_check(3, granule_address(36, 31, random_below(16)), 2'(random_below(4)));
    drain();
    idle_latency = int'(cycle - start_cycle);

    // Stream, with the level-1 check queued on channel 3 after 60 cycles
    address = granule_address(36, 39, random_below(16));
    key = {2'd3, address[51:16]};
    line = 0;
    loaded_latency = -1;
    for (int step = 0; step < 260; step++) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (check_queue[channel].size() < 2) begin
          push_check(channel, granule_address(2 + line % 4, 4096 + (line / 4) * 8, random_below(16)), 2'(random_below(4)));
          line++;
        end
        if (step == 60 && channel == 3) begin
          start_cycle = cycle;
          push_check(3, address, 2'(random_below(4)));
        end
      end
      if (step > 60 && loaded_latency < 0 && descriptor_retired.exists(key) && descriptor_retired[key] > start_cycle) begin
        loaded_latency = int'(descriptor_retired[key] - start_cycle);
      end
      @(posedge clk);
    end
    drain();
    if (loaded_latency < 0) begin
      loaded_latency = int'(descriptor_retired[key] - start_cycle);
    end
    $display("level-1 verdict after %0d cycles alone, %0d beside %0d uniform fills", idle_latency, loaded_latency, line);
    if (loaded_latency > idle_latency + 100) begin
      fail($sformatf("level-1 walk waited %0d cycles beside uniform fills, %0d alone", loaded_latency, idle_latency));
    end
  endtask

  // Register ring

  // GPT base from the ring (Elsinore-GPC interface, sections "Registers" and
  // "GPT formats"). Two bases with alternating bits set every base bit once
  // and clear it once. Each holds a copy of the first eight level-0 entries,
  // and the memory model faults a level-0 read outside the current table.
  // Only the base registers are written, so the unit must already be enabled
  // with a protected size of 33 or more.
  task automatic gpt_base_bits();
    bit [51:0] bases [2] = '{52'h5_5555_5555_5000, 52'hA_AAAA_AAAA_A000};
    bit [51:0] address;
    longint unsigned reads;
    foreach (bases[index]) begin
      for (int gigabyte = 0; gigabyte < 8; gigabyte++) begin
        poke(bases[index] + 52'(gigabyte * 8), word_now((GPT_BASE + 52'(gigabyte * 8)) >> 3));
      end
      ring_write(REG_GPT_BASE_LO, bases[index][43:12]);
      ring_write(REG_GPT_BASE_HI, {24'h0, bases[index][51:44]});
      invalidate(40'h0, '1);
      reads = level0_reads;
      for (int channel = 0; channel < 4; channel++) begin
        address = granule_address(channel * 2 + index, random_below(16384), random_below(16));
        push_check(channel, address, world_with(address, 1'b1));
      end
      drain();
      if (level0_reads - reads != 4) begin
        fail($sformatf("%0d level-0 reads from GPT base %h, expected 4", level0_reads - reads, bases[index]));
      end
    end
  endtask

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

    gpt_base_bits();
    configure(GPT_BASE, 33, 1'b1);
    for (int channel = 0; channel < 4; channel++) begin
      push_check(channel, granule_address(7, channel * 4, random_below(16)), 2'(channel));
      push_check(channel, granule_address(6, channel * 4 + 1, random_below(16)), 2'(3 - channel));
      push_check(channel, granule_address(8, channel, 0), 2'(channel));
      push_check(channel, granule_address(9, channel, 0), 2'(channel));
    end
    drain();
    error_fill_neighbours();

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

  // A fill after an error fill carries its own error flag. With the
  // protected size at 8 GB, a line above it and a new line of gigabyte 2
  // (all access, in the walk cache) reach the walker 0 to 12 cycles apart,
  // so their uniform fills leave it back to back or with idle cycles
  // between them. The second check must be allowed, since its GPI is 0xF
  // and its walk read no error (interface, section "Check channels").
  task automatic error_fill_neighbours();
    push_check(0, granule_address(2, 16, random_below(16)), 2'(random_below(4)));
    drain();
    for (int delay = 0; delay <= 12; delay++) begin
      push_check(0, granule_address(8 + delay, 24, random_below(16)), 2'(random_below(4)));
      push_check(1, granule_address(2, 24 + delay * 8, random_below(16)), 2'(random_below(4)), delay);
      drain();
    end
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
    if (core && !ring) begin
      reads_taken_in_reset();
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

  // Core resets in a stream of misses, with axi_arready held high through
  // each reset. The memory discards the reads outstanding at the fall but
  // keeps any read taken at a later edge and answers it after the release,
  // ahead of the next read on its ID. The walker would take its beats as the
  // later read's data, so axi_arvalid must be low at every edge with rst_n
  // low.
  task automatic reads_taken_in_reset();
    int resets;
    int status;
    bit [31:0] value;
    resets = 16;
    memory_defaults();
    latency_min = 10;
    latency_max_cycles = 40;
    drain();

    // Level-0 table copied to base 0, the reset value of the GPT base, so
    // that only CTRL has to be written after each reset
    for (int gigabyte = 0; gigabyte < TABLE_COUNT; gigabyte++) begin
      poke(52'(gigabyte * 8), word_now(GPT_BASE[51:3] + 49'(gigabyte)));
    end
    traffic_gb_low = 0;
    traffic_gb_high = 31;
    traffic_hot_percent = 0;
    reads_in_reset = 0;
    accept_in_reset = 1'b1;

    for (int trial = 0; trial < resets; trial++) begin
      traffic_on = 1'b1;
      cycles(int'(random_range(60, 160)));
      off_edge();
      traffic_on = 1'b0;
      pulse_reset(1'b1, 1'b0);

      // Enable once the ring side sees the core out of reset
      cycles(20);
      status = STATUS_RESET;
      for (int attempt = 0; attempt < 20 && status == STATUS_RESET; attempt++) begin
        u_ring.access(1'b1, REG_CTRL, 32'h1, ALLOW_OK | ALLOW_RESET, status, value);
      end
      if (status != STATUS_OK) begin
        fail($sformatf("CTRL write after a core reset answered with status %0d", status));
      end
      model_write(REG_CTRL, 32'h1);
      invalidate(40'h0, '1);
    end
    traffic_on = 1'b1;
    cycles(160);
    traffic_on = 1'b0;
    drain();
    accept_in_reset = 1'b0;
    $display("%0d core resets in a miss stream, %0d reads taken with rst_n low", resets, reads_in_reset);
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
