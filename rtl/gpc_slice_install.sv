// Install queue: descriptors from fill beats that resolved a check
module gpc_slice_install #(
  parameter int DEPTH = 4,
  parameter int POINTER_BITS = $clog2(DEPTH) + 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [32:0]  beat_line,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_descriptors,

  input  logic         flush,

  output logic         head_valid,
  output logic [35:0]  head_descriptor,
  output logic [63:0]  head_data,
  input  logic         pop
);

  localparam int SLOT_BITS = POINTER_BITS - 1;

  // Capture stage
  logic         capture_valid_q;
  logic [7:0]   capture_descriptors_q;
  logic [32:0]  capture_line_q;
  logic [127:0] capture_data_q;
  logic         capture_load;
  logic         capture_clk;

  // Queue
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] count;
  logic [35:0]             descriptor_q [DEPTH];
  logic [63:0]             data_q [DEPTH];
  logic [DEPTH-1:0]        slot_clk;
  logic [DEPTH-1:0]        slot_first;
  logic [DEPTH-1:0]        slot_second;

  logic       first_valid;
  logic [2:0] first_index;
  logic       second_valid;
  logic [2:0] second_index;
  logic       write_first;
  logic       write_second;
  logic [63:0] first_data;
  logic [63:0] second_data;

  // Capture the beat and the descriptors it resolved. The capture registers
  // are read only in the cycle after capture_load, so their clock gate opens
  // on every beat: its enable then comes from three flops, where the
  // descriptor match took the whole cycle and missed the gate's early clock.
  assign capture_load = beat_valid && (beat_descriptors != 8'h00) && !flush;

  gpc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(beat_valid),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_descriptors_q <= beat_descriptors;
    capture_line_q <= beat_line;
    capture_data_q <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= capture_load;
    end
  end

  // Two lowest descriptors; a uniform fill can resolve more, and the rest are dropped
  always_comb begin
    first_valid = 1'b0;
    first_index = '0;
    second_valid = 1'b0;
    second_index = '0;
    for (int d = 0; d < 8; d++) begin
      if (capture_descriptors_q[d]) begin
        if (!first_valid) begin
          first_valid = 1'b1;
          first_index = 3'(d);
        end else if (!second_valid) begin
          second_valid = 1'b1;
          second_index = 3'(d);
        end
      end
    end
  end

  assign first_data = first_index[0] ? capture_data_q[127:64] : capture_data_q[63:0];
  assign second_data = second_index[0] ? capture_data_q[127:64] : capture_data_q[63:0];

  // Enqueue while there is room, else drop
  assign count = write_q - read_q;
  assign write_first = capture_valid_q && !flush && (count < POINTER_BITS'(DEPTH));
  assign write_second = write_first && second_valid && (count < POINTER_BITS'(DEPTH - 1));

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_first[k] = write_first && (write_q[SLOT_BITS-1:0] == SLOT_BITS'(k));
      slot_second[k] = write_second && ((write_q[SLOT_BITS-1:0] + 1'b1) == SLOT_BITS'(k));
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_first[k] || slot_second[k]),
      .scan_en(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [35:0] descriptor;
    logic [63:0] data;

    always_ff @(posedge slot_clk[k]) begin
      if (slot_second[k]) begin
        descriptor <= {capture_line_q, second_index};
        data <= second_data;
      end else begin
        descriptor <= {capture_line_q, first_index};
        data <= first_data;
      end
    end

    assign descriptor_q[k] = descriptor;
    assign data_q[k] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
    end else if (flush) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      if (write_second) begin
        write_q <= write_q + 2'd2;
      end else if (write_first) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
    end
  end

  assign head_valid = write_q != read_q;
  assign head_descriptor = descriptor_q[read_q[SLOT_BITS-1:0]];
  assign head_data = data_q[read_q[SLOT_BITS-1:0]];

endmodule
