// Verdict queue and the verdict port register
module gpc_slice_verdict_queue #(
  parameter int DEPTH = 8,
  parameter int POINTER_BITS = $clog2(DEPTH) + 1,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push_valid,
  input  logic [9:0]            push_id,
  input  logic                  push_allow,
  input  logic                  push_older,

  input  logic                  inv_valid,

  output logic                  vrd_valid,
  input  logic                  vrd_ready,
  output logic                  vrd_allow,
  output logic [9:0]            vrd_id,

  output logic [COUNT_BITS-1:0] free_count,
  output logic                  any_older
);

  localparam int SLOT_BITS = POINTER_BITS - 1;

  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] count;
  logic [DEPTH-1:0]        older_q;
  logic [DEPTH-1:0]        slot_clk;
  logic [DEPTH-1:0]        slot_write;
  logic [DEPTH-1:0]        occupied;
  logic                    vrd_older_q;

  // Payload
  logic [9:0] id_q [DEPTH];
  logic       allow_q [DEPTH];

  logic       empty;
  logic       advance;
  logic       head_valid;
  logic [9:0] head_id;
  logic       head_allow;
  logic       head_older;

  assign empty = write_q == read_q;
  assign count = write_q - read_q;
  assign free_count = COUNT_BITS'(DEPTH) - COUNT_BITS'(count);

  // Every verdict is written, and a bypassed one is popped in the same cycle
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_write[k] = push_valid && (write_q[SLOT_BITS-1:0] == SLOT_BITS'(k));
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[k]),
      .scan_en(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [9:0] id;
    logic       allow;

    always_ff @(posedge slot_clk[k]) begin
      id <= push_id;
      allow <= push_allow;
    end

    assign id_q[k] = id;
    assign allow_q[k] = allow;
  end

  // Queue head, or the new verdict when the queue is empty
  assign head_valid = !empty || push_valid;
  assign head_id = empty ? push_id : id_q[read_q[SLOT_BITS-1:0]];
  assign head_allow = empty ? push_allow : allow_q[read_q[SLOT_BITS-1:0]];
  assign head_older = inv_valid || (empty ? push_older : older_q[read_q[SLOT_BITS-1:0]]);

  assign advance = !vrd_valid || vrd_ready;

  // Credits keep a free slot for every verdict
  always @(posedge clk) begin
    if (rst_n) begin
      verdict_room: assert (!push_valid || (count != POINTER_BITS'(DEPTH)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      if (push_valid) begin
        write_q <= write_q + 1'b1;
      end
      if (advance && head_valid) begin
        read_q <= read_q + 1'b1;
      end
    end
  end

  // Marks of an invalidation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (slot_write[k]) begin
          older_q[k] <= push_older || inv_valid;
        end else if (inv_valid) begin
          older_q[k] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [SLOT_BITS-1:0] offset;
      offset = SLOT_BITS'(k) - read_q[SLOT_BITS-1:0];
      occupied[k] = POINTER_BITS'(offset) < count;
    end
  end

  assign any_older = |(occupied & older_q) || (vrd_valid && vrd_older_q);

  // Verdict port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_allow <= 1'b0;
      vrd_id <= '0;
      vrd_older_q <= 1'b0;
    end else if (advance) begin
      vrd_valid <= head_valid;
      vrd_allow <= head_allow;
      vrd_id <= head_id;
      vrd_older_q <= head_older;
    end else begin
      vrd_older_q <= vrd_older_q || inv_valid;
    end
  end

endmodule
