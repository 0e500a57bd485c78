// R port register and beat buffer
module gpc_walker_beats
  import gpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // R channel
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [127:0]       axi_rdata,
  input  logic [3:0]         axi_rid,
  input  logic               axi_rerror,

  // Slot phases, read as each beat is buffered
  input  logic [WALKS-1:0]   wait_level0,
  input  logic [WALKS-1:0]   wait_level1,

  // Buffer head
  output logic               head_valid,
  output logic [3:0]         head_slot,
  output logic               head_level0,
  output logic               head_level1,
  output logic               head_error,
  output logic [127:0]       head_data,
  input  logic               head_pop
);

  localparam int ENTRIES = 4;

  logic         port_valid;
  logic         port_taken;
  logic [127:0] port_data;
  logic [3:0]   port_id;
  logic         port_error;
  logic         push;

  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0][3:0]   entry_slot;
  logic [ENTRIES-1:0]        entry_level0;
  logic [ENTRIES-1:0]        entry_level1;
  logic [ENTRIES-1:0]        entry_error;
  logic [ENTRIES-1:0]        entry_load;
  logic [ENTRIES-1:0]        entry_clk;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [2:0]                count;
  logic [2:0]                count_next;
  logic                      pop;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= axi_rvalid;
      port_taken <= axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= axi_rdata;
    port_id <= axi_rid;
    port_error <= axi_rerror;
  end

  assign push = port_valid && port_taken;

  // Buffer entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [127:0] stored_data;
    logic [3:0]   stored_slot;
    logic         stored_error;
    logic         stored_level0;
    logic         stored_level1;

    assign entry_load[e] = push && (write_pointer == 2'(e));

    gpc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored_data <= port_data;
      stored_slot <= port_id;
      stored_error <= port_error;
      stored_level0 <= wait_level0[port_id];
      stored_level1 <= wait_level1[port_id];
    end

    assign entry_data[e] = stored_data;
    assign entry_slot[e] = stored_slot;
    assign entry_error[e] = stored_error;
    assign entry_level0[e] = stored_level0;
    assign entry_level1[e] = stored_level1;
  end

  assign head_valid = (count != 3'd0);
  assign head_slot = entry_slot[read_pointer];
  assign head_level0 = entry_level0[read_pointer];
  assign head_level1 = entry_level1[read_pointer];
  assign head_error = entry_error[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign pop = head_pop && head_valid;
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  // Credit for the beat in the port register's path and the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      axi_rready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      axi_rready <= (count_next + {2'b00, axi_rready}) <= 3'(ENTRIES - 1);
    end
  end

endmodule
