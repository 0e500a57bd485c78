// Table read issue: slot pick, address add and the AR port register
module gpc_walker_issue
  import gpc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Slots
  input  logic [WALKS-1:0]                    issue_request,
  input  logic [WALKS-1:0]                    issue_level1,
  input  logic [WALKS-1:0][LINE_BITS-1:0]     line,
  input  logic [WALKS-1:0][GRANULE_BITS-1:0]  table_base,
  input  logic [GRANULE_BITS-1:0]             gpt_base,
  output logic                                issue_valid,
  output logic [3:0]                          issue_slot,

  // AR channel
  output logic                                axi_arvalid,
  input  logic                                axi_arready,
  output logic [PA_BITS-1:0]                  axi_araddr,
  output logic [3:0]                          axi_arid,
  output logic [7:0]                          axi_arlen,
  output logic [2:0]                          axi_arsize
);

  logic                    pick_found;
  logic [3:0]              pick_slot;
  logic                    pick_level1;
  logic [LINE_BITS-1:0]    pick_line;

  // Address stage
  logic                    address_valid;
  logic                    address_load;
  logic                    address_clk;
  logic [3:0]              address_slot;
  logic                    address_level1;
  logic [GRANULE_BITS-1:0] address_base;
  logic [12:0]             address_offset;
  logic [11:0]             address_low;
  logic [GRANULE_BITS-1:0] address_high;

  logic                    port_load;

  gpc_walker_pick #(
    .WIDTH(WALKS)
  ) u_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(issue_request),
    .advance(address_load),
    .found(pick_found),
    .index(pick_slot)
  );

  assign pick_level1 = issue_level1[pick_slot];
  assign pick_line = line[pick_slot];

  // The port register takes a new read only while it is empty, so that
  // axi_arready drives the axi_arvalid flop alone.
  assign port_load = !axi_arvalid && address_valid;
  assign address_load = !address_valid || port_load;
  assign issue_valid = address_load && pick_found;
  assign issue_slot = pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (address_load) begin
      address_valid <= pick_found;
    end
  end

  gpc_clock_gate u_address_gate (
    .clk(clk),
    .enable(issue_valid),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  // Level 0 adds PA[51:30] * 8 to the GPT base, level 1 adds PA[29:19] * 64
  // to the table base. The low 12 bits need no add.
  always_ff @(posedge address_clk) begin
    address_slot <= pick_slot;
    address_level1 <= pick_level1;
    if (pick_level1) begin
      address_base <= table_base[pick_slot];
      address_offset <= {8'd0, pick_line[10:6]};
      address_low <= {pick_line[5:0], 6'd0};
    end else begin
      address_base <= gpt_base;
      address_offset <= pick_line[32:20];
      address_low <= {pick_line[19:11], 3'd0};
    end
  end

  assign address_high = address_base + {27'd0, address_offset};

  // AR port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (axi_arvalid) begin
      axi_arvalid <= !axi_arready;
    end else begin
      axi_arvalid <= address_valid;
    end
  end

  // Port registers stay on the ungated clock
  always_ff @(posedge clk) begin
    if (port_load) begin
      axi_araddr <= {address_high, address_low};
      axi_arid <= address_slot;
      axi_arlen <= address_level1 ? 8'd3 : 8'd0;
      axi_arsize <= address_level1 ? 3'd4 : 3'd3;
    end
  end

endmodule
