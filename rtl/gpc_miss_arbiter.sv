// Round-robin arbiter from the four slices' miss ports to the walker's line requests
module gpc_miss_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       miss_valid,
  output logic [3:0]       miss_ready,
  input  logic [3:0][32:0] miss_line,
  output logic             walk_req_valid,
  input  logic             walk_req_ready,
  output logic [32:0]      walk_req_line
);

  logic [3:0]       pop;
  logic [3:0]       head_valid;
  logic [3:0][32:0] head_line;
  logic [3:0]       ready_q;

  // Slice buffers
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic             write_pointer_q;
    logic             read_pointer_q;
    logic [1:0]       count_q;
    logic [1:0]       count_next;
    logic [1:0][32:0] entry_line;
    logic             slice_ready_q;
    logic             slice_push;
    logic             slice_pop;

    assign ready_q[s] = slice_ready_q;
    assign slice_push = miss_valid[s] && slice_ready_q;
    assign slice_pop = pop[s];
    assign head_valid[s] = (count_q != 2'd0);
    assign head_line[s] = entry_line[read_pointer_q];

    always_comb begin
      count_next = count_q;
      if (slice_push && !slice_pop) begin
        count_next = count_q + 2'd1;
      end else if (slice_pop && !slice_push) begin
        count_next = count_q - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q <= 1'b0;
        read_pointer_q <= 1'b0;
        count_q <= 2'd0;
        slice_ready_q <= 1'b0;
      end else begin
        if (slice_push) begin
          write_pointer_q <= !write_pointer_q;
        end
        if (slice_pop) begin
          read_pointer_q <= !read_pointer_q;
        end
        count_q <= count_next;
        slice_ready_q <= (count_next != 2'd2);
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic        entry_clk;
      logic [32:0] entry_q;

      gpc_clock_gate u_gate (
        .clk(clk),
        .enable(slice_push && (write_pointer_q == 1'(e))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= miss_line[s];
      end

      assign entry_line[e] = entry_q;
    end
  end

  assign miss_ready = ready_q;

  // Round robin, starting after the last grant
  logic [1:0]  last_grant_q;
  logic [3:0]  grant;
  logic        pick_valid;
  logic [32:0] pick_line;
  logic        skid_valid_q;
  logic [32:0] skid_line_q;
  logic        output_valid_q;
  logic [32:0] output_line_q;
  logic [1:0]  grant_index;

  always_comb begin
    grant = 4'd0;
    grant_index = last_grant_q;
    for (int step = 4; step >= 1; step--) begin
      if (head_valid[2'(last_grant_q + 2'(step))]) begin
        grant_index = 2'(last_grant_q + 2'(step));
      end
    end
    if (head_valid != 4'd0) begin
      grant[grant_index] = 1'b1;
    end
  end

  // Picks stop while the skid register is full, so walk_req_ready reaches
  // nothing but the load selects of the two output registers.
  assign pick_valid = (head_valid != 4'd0) && !skid_valid_q;
  assign pick_line = head_line[grant_index];
  assign pop = pick_valid ? grant : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= 2'd3;
    end else if (pick_valid) begin
      last_grant_q <= grant_index;
    end
  end

  // Output and skid registers
  logic advance;

  assign advance = !output_valid_q || walk_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      output_valid_q <= skid_valid_q || pick_valid;
      skid_valid_q <= 1'b0;
    end else if (pick_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      output_line_q <= skid_valid_q ? skid_line_q : pick_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && pick_valid) begin
      skid_line_q <= pick_line;
    end
  end

  assign walk_req_valid = output_valid_q;
  assign walk_req_line = output_line_q;

endmodule
