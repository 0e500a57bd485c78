// Line request queue in front of the walk table
module gpc_walker_intake
  import gpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 walk_req_valid,
  output logic                 walk_req_ready,
  input  logic [LINE_BITS-1:0] walk_req_line,
  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  input  logic                 head_pop
);

  localparam int ENTRIES = 4;

  logic                 port_valid;
  logic                 port_taken;
  logic [LINE_BITS-1:0] port_line;
  logic                 accept;

  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_line;
  logic [ENTRIES-1:0]                entry_clk;
  logic [ENTRIES-1:0]                entry_load;
  logic [1:0]                        write_pointer;
  logic [1:0]                        read_pointer;
  logic [2:0]                        count;
  logic [2:0]                        count_next;
  logic                              pop;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= walk_req_valid;
      port_taken <= walk_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_req_ready) begin
      port_line <= walk_req_line;
    end
  end

  assign accept = port_valid && port_taken;

  // Queue entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [LINE_BITS-1:0] stored;

    assign entry_load[e] = accept && (write_pointer == 2'(e));

    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= port_line;
    end

    assign entry_line[e] = stored;
  end

  assign head_valid = (count != 3'd0);
  assign head_line = entry_line[read_pointer];
  assign pop = head_pop && head_valid;
  assign count_next = count + {2'b00, accept} - {2'b00, pop};

  // The ready register is decided before this cycle's transfer is seen, so
  // it keeps room for that transfer and the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      walk_req_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      walk_req_ready <= (count_next + {2'b00, walk_req_ready}) <= 3'(ENTRIES - 1);
    end
  end

endmodule
