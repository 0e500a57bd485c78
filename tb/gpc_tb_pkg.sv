`timescale 1ns/1ps
// Shared state of the top-level testbench
package gpc_tb_pkg;

  // Run state
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  int errors = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $time, message);
    end
  endfunction

  // Random numbers
  // A private generator keeps every run repeatable from its seed alone.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5bd1_e995, seed};
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_word() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Register numbers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_PPS = 8'h02;
  localparam bit [7:0] REG_GPT_BASE_LO = 8'h03;
  localparam bit [7:0] REG_GPT_BASE_HI = 8'h04;
  localparam bit [7:0] REG_FAULT_COUNT = 8'h05;
  localparam bit [7:0] REG_FAULT_LAST = 8'h06;
  localparam bit [7:0] REG_CHECK_COUNT0 = 8'h08;
  localparam bit [7:0] REG_WALK_COUNT = 8'h0C;
  localparam bit [7:0] REG_INV_COUNT = 8'h0D;
  localparam bit [31:0] ID_VALUE = 32'h4750_4301;

  // Ring status codes
  localparam int STATUS_OK = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_RESET = 2;
  localparam int STATUS_NO_REGISTER = 3;
  localparam int STATUS_LOST = 4;

  // Register model
  // Core-domain values as the bench expects them. Counters follow the
  // handshakes seen at the ports.
  bit [31:0] reg_ctrl = 0;
  bit [31:0] reg_pps = 52;
  bit [31:0] reg_base_lo = 0;
  bit [31:0] reg_base_hi = 0;
  bit [31:0] fault_count = 0;
  bit [31:0] fault_last = 0;
  bit [31:0] check_count [4] = '{0, 0, 0, 0};
  bit [31:0] inv_count = 0;

  function automatic void registers_reset();
    reg_ctrl = 0;
    reg_pps = 52;
    reg_base_lo = 0;
    reg_base_hi = 0;
    fault_count = 0;
    fault_last = 0;
    for (int channel = 0; channel < 4; channel++) begin
      check_count[channel] = 0;
    end
    inv_count = 0;
  endfunction

  function automatic bit [51:0] gpt_base();
    return {reg_base_hi[7:0], reg_base_lo, 12'h000};
  endfunction

  function automatic int pps_effective();
    if (reg_pps[5:0] < 32 || reg_pps[5:0] > 52) begin
      return 52;
    end
    return reg_pps[5:0];
  endfunction

  // Table image
  // Memory is kept as 8-byte words. Every change after version 0 is logged
  // so that a verdict can be computed against any earlier table version.
  typedef struct {
    int version;
    bit [48:0] word;
    bit [63:0] old_value;
  } change_t;

  bit [63:0] image [bit [48:0]];
  change_t history [$];
  int version = 0;
  int version_floor = 0;

  // Error injection by 8-byte word
  bit error_words [bit [48:0]];

  // Table layout
  localparam bit [51:0] GPT_BASE = 52'h8_1234_5678_9000;
  localparam bit [51:0] TABLE_AREA = 52'h8_1000_0000_0000;
  localparam int TABLE_COUNT = 64;

  function automatic bit [51:0] table_of(int gigabyte);
    return TABLE_AREA + 52'(gigabyte) * 52'h2_0000;
  endfunction

  // Level-1 tables not written by a test hold a fixed pseudo-random mix
  function automatic bit [63:0] background_descriptor(bit [48:0] word);
    bit [63:0] mixed;
    bit [63:0] descriptor;
    bit [3:0] mix_gpi [16] = '{4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'h9, 4'h9, 4'h8,
                               4'hA, 4'hB, 4'h0, 4'h0, 4'h9, 4'h3, 4'hF, 4'hB};
    mixed = {15'h0, word} * 64'h9E37_79B9_7F4A_7C15;
    mixed ^= mixed >> 29;
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    mixed ^= mixed >> 32;
    for (int field = 0; field < 16; field++) begin
      descriptor[field * 4 +: 4] = mix_gpi[mixed[field * 4 +: 4]];
    end
    return descriptor;
  endfunction

  function automatic bit [63:0] word_now(bit [48:0] word);
    if (image.exists(word)) begin
      return image[word];
    end
    if ({word, 3'b000} >= TABLE_AREA && {word, 3'b000} < TABLE_AREA + 52'(TABLE_COUNT) * 52'h2_0000) begin
      return background_descriptor(word);
    end
    return 64'h0;
  endfunction

  function automatic bit [63:0] word_at(bit [48:0] word, int at_version);
    bit [63:0] value;
    value = word_now(word);
    // Nothing is logged after the current version, and the scan is long
    if (at_version >= version) begin
      return value;
    end
    // The log is in version order: stop at the first change that is not
    // later than at_version. The oldest later change of the word wins.
    for (int index = history.size() - 1; index >= 0; index--) begin
      if (history[index].version <= at_version) begin
        break;
      end
      if (history[index].word == word) begin
        value = history[index].old_value;
      end
    end
    return value;
  endfunction

  function automatic void poke(bit [51:0] address, bit [63:0] value);
    bit [48:0] word;
    change_t change;
    word = address[51:3];
    if (version > 0) begin
      change.version = version;
      change.word = word;
      change.old_value = word_now(word);
      history.push_back(change);
    end
    image[word] = value;
  endfunction

  function automatic void new_version();
    version++;
  endfunction

  function automatic void set_error(bit [51:0] address, bit on);
    if (on) begin
      error_words[address[51:3]] = 1'b1;
    end else if (error_words.exists(address[51:3])) begin
      error_words.delete(address[51:3]);
    end
  endfunction

  function automatic bit word_error(bit [48:0] word);
    return error_words.exists(word);
  endfunction

  // A 16-byte beat fails when either of its words is marked
  function automatic bit beat_error(bit [51:0] address);
    bit [48:0] word;
    word = {address[51:4], 1'b0};
    return word_error(word) || word_error(word | 49'd1);
  endfunction

  // GPT layout helpers
  function automatic bit [51:0] level0_address(bit [51:0] address);
    return gpt_base() + {address[51:30], 3'b000};
  endfunction

  function automatic bit [63:0] block_entry(bit [3:0] gpi);
    return {56'h0, gpi, 4'b0001};
  endfunction

  function automatic bit [63:0] table_entry(bit [51:0] table_base);
    return {12'h0, table_base[51:12], 12'h003};
  endfunction

  function automatic bit [63:0] uniform_descriptor(bit [3:0] gpi);
    return {16{gpi}};
  endfunction

  function automatic bit gpi_allows(bit [3:0] gpi, bit [1:0] world);
    return gpi == 4'hF || gpi == {2'b10, world};
  endfunction

  // Reference verdict
  function automatic bit verdict_at(bit [51:0] address, bit [1:0] world, int at_version);
    bit [51:0] entry_address;
    bit [63:0] entry;
    bit [51:0] descriptor_address;
    bit [63:0] descriptor;
    bit [3:0] gpi;
    int pps;
    if (!reg_ctrl[0]) begin
      return 1'b1;
    end
    pps = pps_effective();
    if (pps < 52 && (address >> pps) != 0) begin
      return 1'b0;
    end
    entry_address = level0_address(address);
    if (word_error(entry_address[51:3])) begin
      return 1'b0;
    end
    entry = word_at(entry_address[51:3], at_version);
    if (entry[3:0] == 4'b0001) begin
      gpi = entry[7:4];
    end else if (entry[3:0] == 4'b0011) begin
      descriptor_address = {entry[51:12], 12'h000} + {address[29:16], 3'b000};
      if (beat_error(descriptor_address)) begin
        return 1'b0;
      end
      descriptor = word_at(descriptor_address[51:3], at_version);
      gpi = descriptor[address[15:12] * 4 +: 4];
    end else begin
      return 1'b0;
    end
    return gpi_allows(gpi, world);
  endfunction

  function automatic bit verdict_now(bit [51:0] address, bit [1:0] world);
    return verdict_at(address, world, version);
  endfunction

  // Check queues
  typedef struct {
    bit [51:0] address;
    bit [1:0] world;
    int expect_allow;
    int delay;
  } check_t;

  check_t check_queue [4][$];

  // Checks taken from a queue and presented but not yet accepted
  int presented [4] = '{0, 0, 0, 0};

  // Driver knobs
  int request_idle_percent [4] = '{0, 0, 0, 0};
  int verdict_ready_percent [4] = '{100, 100, 100, 100};
  bit verdict_hold [4] = '{0, 0, 0, 0};

  // Scoreboard
  // Indexed by channel and ID. The bench never puts two checks with the same
  // ID in flight on one channel, so every verdict is matched exactly.
  bit id_taken [4][1024];
  bit pending [4][1024];
  bit [51:0] pending_address [4][1024];
  bit [1:0] pending_world [4][1024];
  longint unsigned pending_cycle [4][1024];
  int pending_floor [4][1024];
  int pending_expect [4][1024];
  bit pending_marked [4][1024];
  int outstanding [4] = '{0, 0, 0, 0};
  int marked_count = 0;
  longint unsigned accepted [4] = '{0, 0, 0, 0};
  longint unsigned retired [4] = '{0, 0, 0, 0};
  longint unsigned allowed_count = 0;
  longint unsigned faulted_count = 0;
  int verdict_timeout = 20000;

  // Measurement window
  longint unsigned window_start = 0;
  longint unsigned window_end = 0;
  longint unsigned window_accepted = 0;
  int window_latency_max = 0;
  int latency_max = 0;

  // Last verdict cycle of each descriptor, by channel
  longint unsigned descriptor_retired [bit [37:0]];

  function automatic int allocate_id(int channel);
    int id;
    for (int attempt = 0; attempt < 64; attempt++) begin
      id = random_below(1024);
      if (!id_taken[channel][id]) begin
        id_taken[channel][id] = 1'b1;
        return id;
      end
    end
    for (id = 0; id < 1024; id++) begin
      if (!id_taken[channel][id]) begin
        id_taken[channel][id] = 1'b1;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void check_accepted(int channel, int id, bit [51:0] address, bit [1:0] world, int expect_allow);
    if (pending[channel][id]) begin
      fail($sformatf("channel %0d accepted ID %0d while it is in flight", channel, id));
    end
    presented[channel]--;
    pending[channel][id] = 1'b1;
    pending_address[channel][id] = address;
    pending_world[channel][id] = world;
    pending_cycle[channel][id] = cycle;
    pending_floor[channel][id] = version_floor;
    pending_expect[channel][id] = expect_allow;
    pending_marked[channel][id] = 1'b0;
    outstanding[channel]++;
    accepted[channel]++;
    if (cycle >= window_start && cycle < window_end) begin
      window_accepted++;
    end
  endfunction

  function automatic void check_retired(int channel, int id, bit allow);
    bit match;
    int latency;
    if (!pending[channel][id]) begin
      fail($sformatf("channel %0d verdict for ID %0d, which is not in flight", channel, id));
      return;
    end
    latency = int'(cycle - pending_cycle[channel][id]);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (pending_cycle[channel][id] >= window_start && pending_cycle[channel][id] < window_end && latency > window_latency_max) begin
      window_latency_max = latency;
    end
    descriptor_retired[{2'(channel), pending_address[channel][id][51:16]}] = cycle;
    match = 1'b0;
    if (pending_expect[channel][id] >= 0) begin
      match = allow == pending_expect[channel][id][0];
    end else begin
      for (int at_version = pending_floor[channel][id]; at_version <= version; at_version++) begin
        if (verdict_at(pending_address[channel][id], pending_world[channel][id], at_version) == allow) begin
          match = 1'b1;
          break;
        end
      end
    end
    if (!match) begin
      fail($sformatf("channel %0d ID %0d address %h world %0d: verdict %s, expected %s (table versions %0d to %0d)",
                     channel, id, pending_address[channel][id], pending_world[channel][id],
                     allow ? "allow" : "fault", allow ? "fault" : "allow", pending_floor[channel][id], version));
    end
    if (pending_marked[channel][id]) begin
      pending_marked[channel][id] = 1'b0;
      marked_count--;
    end
    pending[channel][id] = 1'b0;
    id_taken[channel][id] = 1'b0;
    outstanding[channel]--;
    retired[channel]++;
    check_count[channel]++;
    if (allow) begin
      allowed_count++;
    end else begin
      faulted_count++;
      fault_count++;
      fault_last = {1'b1, 17'h0, 2'(channel), 2'b00, 10'(id)};
    end
  endfunction

  // Core reset drops every check in flight and every queued check
  function automatic void checks_reset();
    for (int channel = 0; channel < 4; channel++) begin
      for (int id = 0; id < 1024; id++) begin
        pending[channel][id] = 1'b0;
        pending_marked[channel][id] = 1'b0;
        id_taken[channel][id] = 1'b0;
      end
      outstanding[channel] = 0;
      presented[channel] = 0;
      check_queue[channel].delete();
    end
    marked_count = 0;
  endfunction

  function automatic int total_outstanding();
    return outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
  endfunction

  function automatic int total_queued();
    return check_queue[0].size() + check_queue[1].size() + check_queue[2].size() + check_queue[3].size()
           + presented[0] + presented[1] + presented[2] + presented[3];
  endfunction

  function automatic void verdict_age_check();
    for (int channel = 0; channel < 4; channel++) begin
      if (outstanding[channel] > 0) begin
        for (int id = 0; id < 1024; id++) begin
          if (pending[channel][id] && cycle - pending_cycle[channel][id] > longint'(verdict_timeout)) begin
            fail($sformatf("channel %0d ID %0d address %h has had no verdict for %0d cycles",
                           channel, id, pending_address[channel][id], verdict_timeout));
            pending_cycle[channel][id] = cycle;
          end
        end
      end
    end
  endfunction

  function automatic void push_check(int channel, bit [51:0] address, bit [1:0] world, int delay = 0, int expect_allow = -1);
    check_t check;
    check.address = address;
    check.world = world;
    check.expect_allow = expect_allow;
    check.delay = delay;
    check_queue[channel].push_back(check);
  endfunction

  // Invalidation state
  typedef struct {
    bit [39:0] base;
    bit [39:0] last;
  } invalidation_t;

  invalidation_t invalidation_queue [$];
  int invalidation_presented = 0;
  int ack_ready_percent = 100;
  bit ack_hold = 0;
  bit invalidation_busy = 0;
  bit [39:0] invalidation_base = 0;
  bit [39:0] invalidation_last = 0;
  int invalidation_version = 0;
  longint unsigned invalidation_accept_cycle = 0;
  bit ack_seen = 0;
  longint unsigned invalidations_accepted = 0;
  longint unsigned invalidations_acked = 0;
  longint unsigned last_ack_cycle = 0;
  int invalidation_timeout = 20000;

  function automatic bit in_range(bit [51:0] address, bit [39:0] base, bit [39:0] last);
    return address[51:12] >= base && address[51:12] <= last;
  endfunction

  function automatic void invalidation_accepted(bit [39:0] base, bit [39:0] last);
    if (invalidation_busy) begin
      fail("invalidation accepted while one is in progress");
    end
    invalidation_presented--;
    invalidation_busy = 1'b1;
    invalidation_base = base;
    invalidation_last = last;
    invalidation_version = version;
    invalidation_accept_cycle = cycle;
    ack_seen = 1'b0;
    invalidations_accepted++;
    if (last < base) begin
      return;
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (outstanding[channel] > 0) begin
        for (int id = 0; id < 1024; id++) begin
          if (pending[channel][id] && pending_cycle[channel][id] < cycle && in_range(pending_address[channel][id], base, last)) begin
            pending_marked[channel][id] = 1'b1;
            marked_count++;
          end
        end
      end
    end
  endfunction

  // Called once retirements of the same edge are counted
  function automatic void ack_presented();
    if (!invalidation_busy) begin
      fail("inv_ack_valid with no invalidation in progress");
      return;
    end
    if (ack_seen) begin
      return;
    end
    ack_seen = 1'b1;
    if (marked_count != 0) begin
      for (int channel = 0; channel < 4; channel++) begin
        for (int id = 0; id < 1024; id++) begin
          if (pending_marked[channel][id]) begin
            fail($sformatf("invalidation %h..%h acknowledged while channel %0d ID %0d (granule %h, accepted at cycle %0d) has no verdict taken",
                           invalidation_base, invalidation_last, channel, id, pending_address[channel][id][51:12], pending_cycle[channel][id]));
          end
        end
      end
    end
  endfunction

  function automatic void ack_taken();
    if (!invalidation_busy) begin
      return;
    end
    if (invalidation_last >= invalidation_base) begin
      version_floor = invalidation_version;
    end
    invalidation_busy = 1'b0;
    invalidations_acked++;
    inv_count++;
    last_ack_cycle = cycle;
    for (int channel = 0; channel < 4; channel++) begin
      for (int id = 0; id < 1024; id++) begin
        pending_marked[channel][id] = 1'b0;
      end
    end
    marked_count = 0;
  endfunction

  function automatic void invalidations_reset();
    invalidation_queue.delete();
    invalidation_presented = 0;
    invalidation_busy = 1'b0;
    ack_seen = 1'b0;
    marked_count = 0;
  endfunction

  function automatic void push_invalidation(bit [39:0] base, bit [39:0] last);
    invalidation_t item;
    item.base = base;
    item.last = last;
    invalidation_queue.push_back(item);
  endfunction

  // Memory model knobs and statistics
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int latency_min = 4;
  int latency_max_cycles = 12;
  int long_latency_percent = 0;
  int beat_gap = 0;
  bit interleave = 1'b1;
  bit accept_in_reset = 0;
  bit hold_reads [bit [51:0]];
  int only_id = -1;
  longint unsigned level0_reads = 0;
  longint unsigned level1_reads = 0;
  int reads_of_line [bit [45:0]];
  longint unsigned read_accept_cycle [bit [51:0]];
  int read_accept_id [bit [51:0]];
  longint unsigned last_beat_cycle [bit [51:0]];
  int reads_in_flight = 0;
  int reads_in_flight_max = 0;
  int reads_in_reset = 0;

  // Level-1 bursts read so far for the table line that holds the descriptor
  function automatic int line_reads(bit [51:0] address);
    bit [63:0] entry;
    bit [51:0] descriptor_address;
    descriptor_address = level0_address(address);
    entry = word_now(descriptor_address[51:3]);
    if (entry[3:0] != 4'b0011) begin
      return 0;
    end
    descriptor_address = {entry[51:12], 12'h000} + {address[29:16], 3'b000};
    if (reads_of_line.exists(descriptor_address[51:6])) begin
      return reads_of_line[descriptor_address[51:6]];
    end
    return 0;
  endfunction

endpackage
