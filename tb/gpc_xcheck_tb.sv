`timescale 1ns/1ps
// Four-state check of gpc_top after its resets
module gpc_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  // Inputs
  reg [3:0] req_valid = 4'h0;
  reg [51:0] req_addr = 52'h0;
  reg [1:0] req_world = 2'd1;
  reg [9:0] req_id = 10'd0;
  reg [3:0] vrd_ready = 4'hF;
  reg inv_req_valid = 1'b0;
  reg [39:0] inv_req_base = 40'h0;
  reg [39:0] inv_req_last = 40'h0;
  reg inv_ack_ready = 1'b1;
  reg axi_arready = 1'b1;
  reg axi_rvalid = 1'b0;
  reg [127:0] axi_rdata = 128'h0;
  reg [3:0] axi_rid = 4'h0;
  reg [1:0] axi_rresp = 2'b00;
  reg axi_rlast = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'h0;
  reg scan_en = 1'b0;
  reg [11:0] scan_in = 12'h0;

  // Outputs
  wire [3:0] req_ready;
  wire [3:0] vrd_valid;
  wire [3:0] vrd_allow;
  wire [9:0] vrd_id [0:3];
  wire inv_req_ready;
  wire inv_ack_valid;
  wire axi_arvalid;
  wire [51:0] axi_araddr;
  wire [3:0] axi_arid;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_arlock;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  wire [3:0] axi_arqos;
  wire axi_rready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [11:0] scan_out;

  gpc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .chk0_req_valid(req_valid[0]),
    .chk0_req_ready(req_ready[0]),
    .chk0_req_addr(req_addr),
    .chk0_req_world(req_world),
    .chk0_req_id(req_id),
    .chk0_vrd_valid(vrd_valid[0]),
    .chk0_vrd_ready(vrd_ready[0]),
    .chk0_vrd_allow(vrd_allow[0]),
    .chk0_vrd_id(vrd_id[0]),
    .chk1_req_valid(req_valid[1]),
    .chk1_req_ready(req_ready[1]),
    .chk1_req_addr(req_addr),
    .chk1_req_world(req_world),
    .chk1_req_id(req_id),
    .chk1_vrd_valid(vrd_valid[1]),
    .chk1_vrd_ready(vrd_ready[1]),
    .chk1_vrd_allow(vrd_allow[1]),
    .chk1_vrd_id(vrd_id[1]),
    .chk2_req_valid(req_valid[2]),
    .chk2_req_ready(req_ready[2]),
    .chk2_req_addr(req_addr),
    .chk2_req_world(req_world),
    .chk2_req_id(req_id),
    .chk2_vrd_valid(vrd_valid[2]),
    .chk2_vrd_ready(vrd_ready[2]),
    .chk2_vrd_allow(vrd_allow[2]),
    .chk2_vrd_id(vrd_id[2]),
    .chk3_req_valid(req_valid[3]),
    .chk3_req_ready(req_ready[3]),
    .chk3_req_addr(req_addr),
    .chk3_req_world(req_world),
    .chk3_req_id(req_id),
    .chk3_vrd_valid(vrd_valid[3]),
    .chk3_vrd_ready(vrd_ready[3]),
    .chk3_vrd_allow(vrd_allow[3]),
    .chk3_vrd_id(vrd_id[3]),
    .inv_req_valid(inv_req_valid),
    .inv_req_ready(inv_req_ready),
    .inv_req_base(inv_req_base),
    .inv_req_last(inv_req_last),
    .inv_ack_valid(inv_ack_valid),
    .inv_ack_ready(inv_ack_ready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #2.5 ring_clk = ~ring_clk;
    end
  end

  // Both resets for the minimum length, 32 clk cycles
  reg released = 1'b0;
  initial begin
    #30.176;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && ring_rst_n) begin
      released <= 1'b1;
    end
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

  // Unknown control outputs
  integer failures = 0;
  integer samples = 0;

  task check_known;
    input [8*24-1:0] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        failures = failures + 1;
        if (failures <= 20) begin
          $display("XCHECK FAIL at %0t: %0s is %b", $time, name, value);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      samples = samples + 1;
      check_known("chk0_req_ready", req_ready[0]);
      check_known("chk1_req_ready", req_ready[1]);
      check_known("chk2_req_ready", req_ready[2]);
      check_known("chk3_req_ready", req_ready[3]);
      check_known("chk0_vrd_valid", vrd_valid[0]);
      check_known("chk1_vrd_valid", vrd_valid[1]);
      check_known("chk2_vrd_valid", vrd_valid[2]);
      check_known("chk3_vrd_valid", vrd_valid[3]);
      check_known("inv_req_ready", inv_req_ready);
      check_known("inv_ack_valid", inv_ack_valid);
      check_known("axi_arvalid", axi_arvalid);
      check_known("axi_rready", axi_rready);
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      check_known("ring_out_valid", ring_out_valid);
    end
  end

  // Memory answering every read with zeros, one read at a time
  reg [3:0] read_id [0:15];
  reg [7:0] read_len [0:15];
  reg [4:0] read_head = 5'd0;
  reg [4:0] read_tail = 5'd0;
  reg [7:0] beat = 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_head <= 5'd0;
      read_tail <= 5'd0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_id[read_tail[3:0]] <= axi_arid;
        read_len[read_tail[3:0]] <= axi_arlen;
        read_tail <= read_tail + 5'd1;
      end
      if (axi_rvalid) begin
        if (axi_rready === 1'b1) begin
          if (axi_rlast) begin
            axi_rvalid <= 1'b0;
            axi_rlast <= 1'b0;
            read_head <= read_head + 5'd1;
          end else begin
            beat <= beat + 8'd1;
            axi_rlast <= beat + 8'd1 == read_len[read_head[3:0]];
          end
        end
      end else if (read_head != read_tail) begin
        axi_rvalid <= 1'b1;
        axi_rid <= read_id[read_head[3:0]];
        beat <= 8'd0;
        axi_rlast <= read_len[read_head[3:0]] == 8'd0;
      end
    end
  end

  // Ring packet to this node
  task ring_packet;
    input write;
    input [7:0] address;
    input [31:0] data;
    begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= {1'b0, write, 6'h0};
      @(posedge ring_clk);
      ring_in_data <= address;
      @(posedge ring_clk);
      ring_in_data <= data[7:0];
      @(posedge ring_clk);
      ring_in_data <= data[15:8];
      @(posedge ring_clk);
      ring_in_data <= data[23:16];
      @(posedge ring_clk);
      ring_in_data <= data[31:24];
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
    end
  endtask

  task check_on;
    input [3:0] channels;
    input [51:0] address;
    reg [3:0] done;
    integer count;
    begin
      @(posedge clk);
      req_valid <= channels;
      req_addr <= address;
      req_id <= req_id + 10'd1;
      done = 4'h0;
      for (count = 0; count < 40 && done != channels; count = count + 1) begin
        @(posedge clk);
        done = done | (req_valid & req_ready);
        req_valid <= channels & ~done;
      end
      req_valid <= 4'h0;
    end
  endtask

  // Light traffic
  integer waited;

  initial begin
    wait (released);
    repeat (20) @(posedge clk);
    check_on(4'hF, 52'h1234_5678_9000);
    ring_packet(1'b1, 8'h03, 32'h0004_0000);
    ring_packet(1'b1, 8'h01, 32'h1);
    repeat (100) @(posedge clk);
    check_on(4'h5, 52'h4_0000_1000);
    check_on(4'hA, 52'h8_0001_0000);
    @(posedge clk);
    inv_req_valid <= 1'b1;
    inv_req_last <= 40'hFF_FFFF_FFFF;
    @(posedge clk);
    for (waited = 0; waited < 200 && inv_req_ready !== 1'b1; waited = waited + 1) begin
      @(posedge clk);
    end
    inv_req_valid <= 1'b0;
    ring_packet(1'b0, 8'h05, 32'h0);
    repeat (300) @(posedge clk);
    if (failures == 0 && samples > 0) begin
      $display("XCHECK PASS: %0d cycles sampled", samples);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples in %0d cycles", failures, samples);
    end
    $finish;
  end

endmodule
