// Register ring node and the ring half of the register crossing. Flits pass
// through one register stage, and requests for other nodes leave with their hop
// count decreased by one. A request for this node is held for the core domain
// behind a toggle, and its response is sent once the output is between packets
// and the through-buffer is empty, while arriving packets wait in that buffer.
module gpc_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [2:0] LAST_FLIT = 3'd5;
  localparam logic [2:0] BUFFER_DEPTH = 3'd6;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  typedef enum logic [1:0] {
    CLASS_PASS,
    CLASS_TAKE,
    CLASS_REPLY
  } packet_class_t;

  logic          core_in_reset;
  logic          busy;
  logic          outstanding_q;
  logic          response_pending_q;
  logic          sending_q;
  logic [2:0]    send_position_q;
  logic          send_start;
  logic          send_active;

  assign core_in_reset = !core_rst_n;
  assign busy = outstanding_q || response_pending_q || sending_q;

  // Input framing
  logic [2:0]    in_position_q;
  packet_class_t in_class_q;
  packet_class_t in_class;
  logic          header_request;
  logic          header_for_node;
  logic [1:0]    reply_status;
  logic          in_discard_q;
  logic          in_valid;

  // The node leaves reset a few cycles after ring_rst_n rises, possibly in
  // the middle of a packet. A packet that began while the node was still in
  // reset is dropped up to the next idle cycle, so that its tail is never
  // taken for a header.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_discard_q <= ring_in_valid;
    end else if (!ring_in_valid) begin
      in_discard_q <= 1'b0;
    end
  end

  assign in_valid = ring_in_valid && !in_discard_q;

  assign header_request = !ring_in_data[7];
  assign header_for_node = header_request && (ring_in_data[3:0] == 4'd0);
  assign reply_status = core_in_reset ? STATUS_RESET : STATUS_BUSY;

  always_comb begin
    in_class = in_class_q;
    if (in_position_q == 3'd0) begin
      if (!header_for_node) begin
        in_class = CLASS_PASS;
      end else if (core_in_reset || busy) begin
        in_class = CLASS_REPLY;
      end else begin
        in_class = CLASS_TAKE;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_position_q <= 3'd0;
      in_class_q <= CLASS_PASS;
    end else if (in_valid && (in_position_q != LAST_FLIT)) begin
      in_position_q <= in_position_q + 3'd1;
      in_class_q <= in_class;
    end else begin
      in_position_q <= 3'd0;
      in_class_q <= CLASS_PASS;
    end
  end

  // Passing flit
  logic       passed_valid;
  logic [7:0] passed_data;

  always_comb begin
    passed_data = ring_in_data;
    if (in_position_q == 3'd0) begin
      if (in_class == CLASS_REPLY) begin
        passed_data = {1'b1, ring_in_data[6], reply_status, 4'd0};
      end else if (header_request) begin
        passed_data[3:0] = ring_in_data[3:0] - 4'd1;
      end
    end else if ((in_position_q != 3'd1) && (in_class == CLASS_REPLY)) begin
      passed_data = 8'd0;
    end
  end

  assign passed_valid = in_valid && (in_class != CLASS_TAKE);

  // Request payload
  logic        take_flit;
  logic        take_done;
  logic        payload_clk;
  logic        write_q;
  logic [39:0] payload_q;

  assign take_flit = in_valid && (in_class == CLASS_TAKE);
  assign take_done = take_flit && (in_position_q == LAST_FLIT);

  gpc_clock_gate u_payload_gate (
    .clk(ring_clk),
    .enable(take_flit),
    .scan_en(scan_en),
    .gated_clk(payload_clk)
  );

  // After the sixth flit the register holds the address and the four data bytes.
  always_ff @(posedge payload_clk) begin
    payload_q <= {ring_in_data, payload_q[39:8]};
    if (in_position_q == 3'd0) begin
      write_q <= ring_in_data[6];
    end
  end

  assign request_write = write_q;
  assign request_address = payload_q[7:0];
  assign request_data = payload_q[39:8];

  // Crossing
  logic crossing_reset;
  logic request_launch_q;
  logic request_toggle_q;
  logic response_seen;
  logic response_arrived;
  logic request_cut;
  logic response_load;

  assign crossing_reset = !rst_n || core_in_reset;

  // The acknowledge takes one stage more than the core reset synchroniser, so
  // the ring side always sees a core reset no later than the acknowledge change
  // it causes.
  gpc_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_response_sync (
    .clk(ring_clk),
    .rst(crossing_reset),
    .d(response_toggle),
    .q(response_seen)
  );

  // The toggle changes one cycle after the last payload flit, so the payload
  // is stable before the core domain can see the change.
  always_ff @(posedge ring_clk) begin
    if (crossing_reset) begin
      request_launch_q <= 1'b0;
      request_toggle_q <= 1'b0;
    end else begin
      request_launch_q <= take_done;
      if (request_launch_q) begin
        request_toggle_q <= !request_toggle_q;
      end
    end
  end

  assign request_toggle = request_toggle_q;
  assign response_arrived = outstanding_q && !request_launch_q && !core_in_reset && (response_seen == request_toggle_q);
  assign request_cut = (outstanding_q || take_done) && core_in_reset;
  assign response_load = response_arrived || request_cut;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
      response_pending_q <= 1'b0;
    end else begin
      if (take_done && !core_in_reset) begin
        outstanding_q <= 1'b1;
      end else if (response_load) begin
        outstanding_q <= 1'b0;
      end
      if (response_load) begin
        response_pending_q <= 1'b1;
      end else if (send_start) begin
        response_pending_q <= 1'b0;
      end
    end
  end

  // Response payload
  logic        response_clk;
  logic [1:0]  status_q;
  logic [31:0] read_data_q;

  gpc_clock_gate u_response_gate (
    .clk(ring_clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_arrived) begin
      status_q <= response_status;
      read_data_q <= response_data;
    end else begin
      status_q <= STATUS_RESET;
      read_data_q <= 32'd0;
    end
  end

  // Through-buffer
  logic [2:0]      buffer_count_q;
  logic [2:0]      write_pointer_q;
  logic [2:0]      read_pointer_q;
  logic            buffer_push;
  logic            buffer_pop;
  logic [5:0][7:0] buffer_data;

  assign buffer_push = passed_valid && (send_active || (buffer_count_q != 3'd0));
  assign buffer_pop = !send_active && (buffer_count_q != 3'd0);

  for (genvar e = 0; e < 6; e++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry_q;

    gpc_clock_gate u_gate (
      .clk(ring_clk),
      .enable(buffer_push && (write_pointer_q == 3'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= passed_data;
    end

    assign buffer_data[e] = entry_q;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      buffer_count_q <= 3'd0;
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
    end else begin
      if (buffer_push) begin
        write_pointer_q <= (write_pointer_q == BUFFER_DEPTH - 3'd1) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (buffer_pop) begin
        read_pointer_q <= (read_pointer_q == BUFFER_DEPTH - 3'd1) ? 3'd0 : read_pointer_q + 3'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count_q <= buffer_count_q + 3'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count_q <= buffer_count_q - 3'd1;
      end
    end
  end

  // Response sending
  logic [2:0] out_position_q;
  logic [2:0] send_index;
  logic [7:0] send_flit;

  assign send_start = response_pending_q && !sending_q && (buffer_count_q == 3'd0) && (out_position_q == 3'd0);
  assign send_active = send_start || sending_q;
  assign send_index = sending_q ? send_position_q : 3'd0;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      send_position_q <= 3'd0;
    end else if (send_start) begin
      sending_q <= 1'b1;
      send_position_q <= 3'd1;
    end else if (sending_q) begin
      sending_q <= (send_position_q != LAST_FLIT);
      send_position_q <= send_position_q + 3'd1;
    end
  end

  always_comb begin
    case (send_index)
      3'd0: send_flit = {1'b1, write_q, status_q, 4'd0};
      3'd1: send_flit = payload_q[7:0];
      3'd2: send_flit = read_data_q[7:0];
      3'd3: send_flit = read_data_q[15:8];
      3'd4: send_flit = read_data_q[23:16];
      default: send_flit = read_data_q[31:24];
    endcase
  end

  // Output register
  logic       out_valid;
  logic [7:0] out_data;
  logic       out_valid_q;
  logic [7:0] out_data_q;

  always_comb begin
    if (send_active) begin
      out_valid = 1'b1;
      out_data = send_flit;
    end else if (buffer_count_q != 3'd0) begin
      out_valid = 1'b1;
      out_data = buffer_data[read_pointer_q];
    end else begin
      out_valid = passed_valid;
      out_data = passed_data;
    end
  end

  // The output framing tells when no packet is partly sent.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
      out_position_q <= 3'd0;
    end else begin
      out_valid_q <= out_valid;
      out_data_q <= out_valid ? out_data : 8'd0;
      if (out_valid && (out_position_q != LAST_FLIT)) begin
        out_position_q <= out_position_q + 3'd1;
      end else begin
        out_position_q <= 3'd0;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
