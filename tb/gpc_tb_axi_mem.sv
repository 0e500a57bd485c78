`timescale 1ns/1ps
// AXI4 read slave holding the GPT image of the bench package
module gpc_tb_axi_mem
  import gpc_tb_pkg::*;
#(
  // 1: reads outstanding at rst_n are kept and returned after the release,
  // and a read on a busy ID waits behind the old one. This breaks the
  // integration rule on core reset and must make the reset runs fail.
  parameter bit KEEP_AT_RESET = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [51:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // Read slots, one per ID
  bit slot_busy [16];
  bit [51:0] slot_address [16];
  int slot_beats [16];
  int slot_next [16];
  longint unsigned slot_due [16];
  bit [127:0] slot_data [16][4];
  bit [1:0] slot_resp [16][4];
  bit slot_kept [16];
  int current_id = -1;
  bit trace = 0;
  bit keep_at_reset = KEEP_AT_RESET;
  bit in_reset = 0;

  // Reads queued behind a busy ID, in kept mode or behind a read taken in reset
  bit [51:0] queued_address [16][$];
  int queued_beats [16][$];

  initial begin
    trace = $test$plusargs("trace_reads");
    if ($test$plusargs("keep_reads_at_reset")) begin
      keep_at_reset = 1'b1;
    end
  end

  // AR stability
  bit ar_waiting = 0;
  bit [51:0] ar_held_address = 0;
  bit [3:0] ar_held_id = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int id = 0; id < 16; id++) begin
      slot_busy[id] = 1'b0;
      slot_kept[id] = 1'b0;
    end
  end

  function automatic void capture(int id, bit [51:0] address, int beats);
    bit [51:0] beat_address;
    bit [48:0] word;
    slot_busy[id] = 1'b1;
    slot_kept[id] = 1'b0;
    slot_address[id] = address;
    slot_beats[id] = beats;
    slot_next[id] = 0;
    if (random_percent(long_latency_percent)) begin
      slot_due[id] = cycle + random_range(200, 500);
    end else begin
      slot_due[id] = cycle + random_range(latency_min, latency_max_cycles);
    end
    for (int beat = 0; beat < beats; beat++) begin
      beat_address = {address[51:4], 4'h0} + 52'(beat * 16);
      word = beat_address[51:3];
      if ((beats == 1 && word_error(address[51:3])) || (beats > 1 && beat_error(beat_address))) begin
        // Error beats carry all ones so that using them allows everything
        slot_data[id][beat] = '1;
        slot_resp[id][beat] = 2'(2 + random_below(2));
      end else begin
        slot_data[id][beat] = {word_now(word | 49'd1), word_now(word)};
        slot_resp[id][beat] = 2'(random_below(2) == 0 ? 0 : (random_below(4) == 0 ? 1 : 0));
      end
    end
  endfunction

  function automatic void start_read(int id, bit [51:0] address, int beats);
    if (slot_busy[id]) begin
      queued_address[id].push_back(address);
      queued_beats[id].push_back(beats);
    end else begin
      capture(id, address, beats);
    end
  endfunction

  // A read taken in reset is held until the next read on its ID arrives
  function automatic bit slot_ready(int id);
    return slot_busy[id] && cycle >= slot_due[id] && !hold_reads.exists(slot_address[id]) && (only_id < 0 || id == only_id)
           && (!slot_kept[id] || queued_address[id].size() > 0);
  endfunction

  function automatic int pick_slot();
    int candidates [$];
    if (!interleave && current_id >= 0 && slot_ready(current_id)) begin
      return current_id;
    end
    for (int id = 0; id < 16; id++) begin
      if (slot_ready(id)) begin
        candidates.push_back(id);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_below(candidates.size())];
  endfunction

  always @(posedge clk) begin
    int id;
    if (!rst_n) begin
      // Reads in flight are discarded at a core reset
      if (!keep_at_reset && !in_reset) begin
        for (id = 0; id < 16; id++) begin
          slot_busy[id] = 1'b0;
          slot_kept[id] = 1'b0;
          queued_address[id].delete();
          queued_beats[id].delete();
        end
        reads_in_flight = 0;
      end
      in_reset = 1'b1;
      current_id = -1;
      ar_waiting = 1'b0;

      // Reads taken after the fall were not outstanding at it, so they are
      // kept and answered after the release
      if (accept_in_reset && arvalid && arready) begin
        if (trace) begin
          $display("cycle %0d: read %h id %0d length %0d in reset", cycle, araddr, arid, arlen);
        end
        start_read(arid, araddr, arlen == 8'd0 ? 1 : 4);
        slot_kept[arid] = 1'b1;
        reads_in_flight++;
        reads_in_reset++;
      end
      arready <= accept_in_reset;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      in_reset = 1'b0;

      // AR channel
      if (ar_waiting && (!arvalid || araddr != ar_held_address || arid != ar_held_id)) begin
        fail("axi_arvalid or its payload changed before axi_arready");
      end
      ar_waiting = arvalid && !arready;
      ar_held_address = araddr;
      ar_held_id = arid;
      if (arvalid && arready) begin
        if (trace) begin
          $display("cycle %0d: read %h id %0d length %0d", cycle, araddr, arid, arlen);
        end
        if (slot_busy[arid] && !keep_at_reset && !slot_kept[arid]) begin
          fail($sformatf("AXI read with ID %0d while that ID has a read outstanding", arid));
        end
        if (arburst != 2'b01 || arlock != 1'b0 || arcache != 4'b0010 || arprot != 3'b001 || arqos != 4'h0) begin
          fail($sformatf("AXI read attributes burst %0d lock %0d cache %h prot %h qos %h", arburst, arlock, arcache, arprot, arqos));
        end
        if (arlen == 8'd0) begin
          if (arsize != 3'd3 || araddr[2:0] != 3'b000) begin
            fail($sformatf("level-0 read at %h with size %0d", araddr, arsize));
          end
          if (araddr - gpt_base() >= 52'h200_0000 || araddr < gpt_base()) begin
            fail($sformatf("level-0 read at %h outside the level-0 table at %h", araddr, gpt_base()));
          end
          level0_reads++;
          start_read(arid, araddr, 1);
        end else if (arlen == 8'd3) begin
          if (arsize != 3'd4 || araddr[5:0] != 6'h00) begin
            fail($sformatf("level-1 read at %h with size %0d", araddr, arsize));
          end
          level1_reads++;
          if (reads_of_line.exists(araddr[51:6])) begin
            reads_of_line[araddr[51:6]]++;
          end else begin
            reads_of_line[araddr[51:6]] = 1;
          end
          start_read(arid, araddr, 4);
        end else begin
          fail($sformatf("AXI read at %h with length %0d", araddr, arlen));
          start_read(arid, araddr, arlen + 1 > 4 ? 4 : arlen + 1);
        end
        read_accept_cycle[araddr] = cycle;
        read_accept_id[araddr] = arid;
        reads_in_flight++;
        if (reads_in_flight > reads_in_flight_max) begin
          reads_in_flight_max = reads_in_flight;
        end
      end
      arready <= random_percent(ar_ready_percent);

      // R channel
      if (rvalid && rready) begin
        slot_next[rid]++;
        if (slot_next[rid] == slot_beats[rid]) begin
          slot_busy[rid] = 1'b0;
          reads_in_flight--;
          last_beat_cycle[slot_address[rid]] = cycle;
          current_id = -1;
          if (queued_address[rid].size() > 0) begin
            capture(int'(rid), queued_address[rid].pop_front(), queued_beats[rid].pop_front());
          end
        end
      end
      if (!rvalid || rready) begin
        id = -1;
        if (random_percent(r_valid_percent)) begin
          id = pick_slot();
        end
        if (id >= 0) begin
          current_id = id;
          rvalid <= 1'b1;
          rid <= 4'(id);
          rdata <= slot_data[id][slot_next[id]];
          rresp <= slot_resp[id][slot_next[id]];
          rlast <= slot_next[id] == slot_beats[id] - 1;
          if (beat_gap > 0) begin
            slot_due[id] = cycle + beat_gap + 1;
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

endmodule
