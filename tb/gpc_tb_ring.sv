`timescale 1ns/1ps
// Register ring controller and monitor of the passing traffic
module gpc_tb_ring
  import gpc_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  typedef bit [7:0] packet_t [6];

  typedef struct {
    packet_t flits;
    int idle_before;
    int tag;
    packet_t forwarded;
  } transmit_t;

  typedef struct {
    int tag;
    packet_t flits;
    longint unsigned sent;
  } through_t;

  transmit_t transmit_queue [$];
  through_t through_queue [$];

  // Own requests by tag
  int next_tag = 0;
  bit own_write [int];
  bit [7:0] own_address [int];
  bit own_done [int];
  int own_status [int];
  bit [31:0] own_data [int];
  bit [4:0] own_allowed [int];
  longint unsigned own_sent [int];
  int own_limit [int];

  // Transmit state
  bit sending = 0;
  int flit_index = 0;
  transmit_t current;

  // Receive state
  packet_t received;
  int received_count = 0;
  longint unsigned header_cycle = 0;

  // Statistics
  int forward_delay_max = 0;
  int response_delay_max = 0;
  int forward_delay_limit = 7;
  int own_timeout = 400;
  longint unsigned packets_forwarded = 0;
  longint unsigned responses = 0;

  bit trace = 0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    trace = $test$plusargs("trace_ring");
  end

  function automatic packet_t make_packet(bit [7:0] header, bit [7:0] address, bit [31:0] data);
    packet_t packet;
    packet[0] = header;
    packet[1] = address;
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    packet[4] = data[23:16];
    packet[5] = data[31:24];
    return packet;
  endfunction

  function automatic string packet_text(packet_t packet);
    return $sformatf("%h %h %h %h %h %h", packet[0], packet[1], packet[2], packet[3], packet[4], packet[5]);
  endfunction

  // Request for this node, answered with a status from the allowed set
  function automatic int request(bit write, bit [7:0] address, bit [31:0] data, bit [4:0] allowed, int idle_before = 0);
    transmit_t item;
    int tag;
    tag = next_tag;
    next_tag++;
    own_write[tag] = write;
    own_address[tag] = address;
    own_done[tag] = 1'b0;
    own_status[tag] = -1;
    own_data[tag] = 0;
    own_allowed[tag] = allowed;
    own_sent[tag] = 0;
    // A request that may be lost waits less, to keep the run short
    own_limit[tag] = allowed[STATUS_LOST] ? 30 : own_timeout;
    item.flits = make_packet({1'b0, write, 2'b00, 4'h0}, address, write ? data : random_word());
    item.idle_before = idle_before;
    item.tag = tag;
    item.forwarded = item.flits;
    transmit_queue.push_back(item);
    return tag;
  endfunction

  // Request for a node further along the ring
  function automatic void foreign_request(bit [3:0] hop, bit write, bit [7:0] address, bit [31:0] data, int idle_before = 0);
    transmit_t item;
    item.flits = make_packet({1'b0, write, 2'b00, hop}, address, data);
    item.forwarded = make_packet({1'b0, write, 2'b00, hop - 4'd1}, address, data);
    item.idle_before = idle_before;
    item.tag = -1;
    transmit_queue.push_back(item);
  endfunction

  // Response of an earlier node, which passes unchanged
  function automatic void foreign_response(bit [1:0] status, bit write, bit [7:0] address, bit [31:0] data, int idle_before = 0);
    transmit_t item;
    item.flits = make_packet({1'b1, write, status, 4'h0}, address, data);
    item.forwarded = item.flits;
    item.idle_before = idle_before;
    item.tag = -1;
    transmit_queue.push_back(item);
  endfunction

  task automatic wait_done(int tag);
    while (!own_done[tag]) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic access(bit write, bit [7:0] address, bit [31:0] data, bit [4:0] allowed, output int status, output bit [31:0] read_data);
    int tag;
    tag = request(write, address, data, allowed);
    wait_done(tag);
    status = own_status[tag];
    read_data = own_data[tag];
  endtask

  task automatic wait_sent();
    while (sending || transmit_queue.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_quiet();
    while (sending || transmit_queue.size() > 0 || through_queue.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic int pending_own();
    int count;
    count = 0;
    foreach (own_done[tag]) begin
      if (!own_done[tag]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Ring reset loses every packet in flight
  function automatic void ring_reset_seen();
    foreach (own_done[tag]) begin
      if (!own_done[tag] && own_sent[tag] != 0) begin
        own_done[tag] = 1'b1;
        own_status[tag] = STATUS_LOST;
        if (!own_allowed[tag][STATUS_LOST]) begin
          fail($sformatf("ring request %0d to register %h was cut by a ring reset", tag, own_address[tag]));
        end
      end
    end
    through_queue.delete();
    sending = 1'b0;
    received_count = 0;
  endfunction

  function automatic void packet_received(packet_t packet);
    int foreign;
    int marker;
    int tag;
    int status;
    bit [31:0] data;
    if (trace) begin
      $display("ring cycle %0d: out %s", header_cycle, packet_text(packet));
    end
    foreign = -1;
    for (int index = 0; index < through_queue.size(); index++) begin
      if (through_queue[index].tag < 0) begin
        foreign = index;
        break;
      end
    end
    if (foreign >= 0 && packet == through_queue[foreign].flits) begin
      if (int'(header_cycle - through_queue[foreign].sent) > forward_delay_max) begin
        forward_delay_max = int'(header_cycle - through_queue[foreign].sent);
      end
      if (header_cycle - through_queue[foreign].sent > longint'(forward_delay_limit)) begin
        fail($sformatf("ring packet %s forwarded %0d ring cycles after it arrived", packet_text(packet), header_cycle - through_queue[foreign].sent));
      end
      through_queue.delete(foreign);
      packets_forwarded++;
      return;
    end
    if (packet[0][7]) begin
      tag = -1;
      for (int index = 0; index < next_tag; index++) begin
        if (own_done.exists(index) && !own_done[index] && own_sent[index] != 0 && own_write[index] == packet[0][6] && own_address[index] == packet[1]) begin
          tag = index;
          break;
        end
      end
      if (tag >= 0) begin
        marker = -1;
        for (int index = 0; index < through_queue.size(); index++) begin
          if (through_queue[index].tag == tag) begin
            marker = index;
            break;
          end
          if (through_queue[index].tag < 0) begin
            fail($sformatf("response to register %h left ahead of packet %s that reached the node before its request",
                           packet[1], packet_text(through_queue[index].flits)));
          end
        end
        if (marker >= 0) begin
          through_queue.delete(marker);
        end
        status = packet[0][5:4];
        data = {packet[5], packet[4], packet[3], packet[2]};
        if (packet[0][3:0] != 4'h0) begin
          fail($sformatf("response header %h has a nonzero low nibble", packet[0]));
        end
        if ((own_write[tag] || status != STATUS_OK) && data != 0) begin
          fail($sformatf("response %s carries nonzero data", packet_text(packet)));
        end
        if (!own_allowed[tag][status]) begin
          fail($sformatf("%s of register %h answered with status %0d (allowed set %b)",
                         own_write[tag] ? "write" : "read", own_address[tag], status, own_allowed[tag]));
        end
        if (int'(header_cycle - own_sent[tag]) > response_delay_max) begin
          response_delay_max = int'(header_cycle - own_sent[tag]);
        end
        own_status[tag] = status;
        own_data[tag] = data;
        own_done[tag] = 1'b1;
        responses++;
        return;
      end
    end
    fail($sformatf("unexpected ring packet %s", packet_text(packet)));
  endfunction

  always @(negedge ring_rst_n) begin
    if (trace) begin
      $display("ring cycle %0d: ring reset", ring_cycle);
    end
    ring_reset_seen();
  end

  // Transmit
  always @(posedge ring_clk) begin
    through_t entry;
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else if (sending) begin
      in_valid <= 1'b1;
      in_data <= current.flits[flit_index];
      flit_index++;
      if (flit_index == 6) begin
        sending = 1'b0;
      end
    end else if (transmit_queue.size() > 0 && transmit_queue[0].idle_before > 0) begin
      transmit_queue[0].idle_before--;
      in_valid <= 1'b0;
    end else if (transmit_queue.size() > 0) begin
      current = transmit_queue.pop_front();
      if (trace) begin
        $display("ring cycle %0d: in %s", ring_cycle, packet_text(current.flits));
      end
      in_valid <= 1'b1;
      in_data <= current.flits[0];
      flit_index = 1;
      sending = 1'b1;
      entry.tag = current.tag;
      entry.flits = current.forwarded;
      entry.sent = ring_cycle + 1;
      through_queue.push_back(entry);
      if (current.tag >= 0) begin
        own_sent[current.tag] = ring_cycle + 6;
      end
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Receive
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      received_count = 0;
    end else if (out_valid) begin
      if (received_count == 0) begin
        header_cycle = ring_cycle;
      end
      received[received_count] = out_data;
      received_count++;
      if (received_count == 6) begin
        received_count = 0;
        packet_received(received);
      end
    end else if (received_count > 0) begin
      fail($sformatf("ring packet cut after %0d flits", received_count));
      received_count = 0;
    end
  end

  // Timeouts
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (through_queue.size() > 0 && through_queue[0].tag < 0 && ring_cycle > through_queue[0].sent + 40) begin
        fail($sformatf("ring packet %s was never forwarded", packet_text(through_queue[0].flits)));
        through_queue.delete(0);
      end
      foreach (own_done[tag]) begin
        if (!own_done[tag] && own_sent[tag] != 0 && ring_cycle > own_sent[tag] + longint'(own_limit[tag])) begin
          if (!own_allowed[tag][STATUS_LOST]) begin
            fail($sformatf("ring request %0d to register %h has had no response", tag, own_address[tag]));
          end
          for (int index = 0; index < through_queue.size(); index++) begin
            if (through_queue[index].tag == tag) begin
              through_queue.delete(index);
              break;
            end
          end
          own_done[tag] = 1'b1;
          own_status[tag] = STATUS_LOST;
        end
      end
    end
  end

endmodule
