// Round-robin pick of one request, starting after the last one taken
module gpc_walker_pick #(
  parameter int WIDTH = 16,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [INDEX_BITS-1:0] pointer;
  logic [WIDTH-1:0]      upper;
  logic                  upper_found;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lower_index;

  // Requests at or above the pointer
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] && (i >= int'(pointer));
    end
  end

  always_comb begin
    upper_index = '0;
    lower_index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_index = INDEX_BITS'(i);
      end
      if (request[i]) begin
        lower_index = INDEX_BITS'(i);
      end
    end
  end

  assign upper_found = |upper;
  assign found = |request;
  assign index = upper_found ? upper_index : lower_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance && found) begin
      pointer <= index + 1'b1;
    end
  end

endmodule
