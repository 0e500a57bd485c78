// Line request queue in front of the walk table
module gpc_walker_intake
  import gpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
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
  logic [2:0]                        count;
  logic [2:0]                        write_index;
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

  // Shift queue, entry 0 is the head, so the merge compare starts at a flop
  assign pop = head_pop && head_valid;
  assign write_index = count - {2'b00, pop};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write_here;

    assign write_here = accept && (write_index == 3'(e));

    if (e < ENTRIES - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_line[e] <= port_line;
        end else if (pop) begin
          entry_line[e] <= entry_line[e + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_line[e] <= port_line;
        end
      end
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_line = entry_line[0];

  // The ready register is decided before this cycle's transfer is seen, so
  // it keeps room for that transfer and the next one. Pops are left out to
  // keep the merge decision off this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      walk_req_ready <= 1'b0;
    end else begin
      count <= count + {2'b00, accept} - {2'b00, pop};
      walk_req_ready <= (count + {2'b00, accept} + {2'b00, walk_req_ready}) <= 3'(ENTRIES - 1);
    end
  end

endmodule
