// Top level of the granule protection check unit. Four check slices answer
// the check channels and one walker reads the table over AXI4, while the top
// holds the miss arbiter, the fill broadcast, the invalidation engine, the
// register ring node with its registers, and the reset synchronisers.
module gpc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         chk0_req_valid,
  output logic         chk0_req_ready,
  input  logic [51:0]  chk0_req_addr,
  input  logic [1:0]   chk0_req_world,
  input  logic [9:0]   chk0_req_id,
  output logic         chk0_vrd_valid,
  input  logic         chk0_vrd_ready,
  output logic         chk0_vrd_allow,
  output logic [9:0]   chk0_vrd_id,
  input  logic         chk1_req_valid,
  output logic         chk1_req_ready,
  input  logic [51:0]  chk1_req_addr,
  input  logic [1:0]   chk1_req_world,
  input  logic [9:0]   chk1_req_id,
  output logic         chk1_vrd_valid,
  input  logic         chk1_vrd_ready,
  output logic         chk1_vrd_allow,
  output logic [9:0]   chk1_vrd_id,
  input  logic         chk2_req_valid,
  output logic         chk2_req_ready,
  input  logic [51:0]  chk2_req_addr,
  input  logic [1:0]   chk2_req_world,
  input  logic [9:0]   chk2_req_id,
  output logic         chk2_vrd_valid,
  input  logic         chk2_vrd_ready,
  output logic         chk2_vrd_allow,
  output logic [9:0]   chk2_vrd_id,
  input  logic         chk3_req_valid,
  output logic         chk3_req_ready,
  input  logic [51:0]  chk3_req_addr,
  input  logic [1:0]   chk3_req_world,
  input  logic [9:0]   chk3_req_id,
  output logic         chk3_vrd_valid,
  input  logic         chk3_vrd_ready,
  output logic         chk3_vrd_allow,
  output logic [9:0]   chk3_vrd_id,
  input  logic         inv_req_valid,
  output logic         inv_req_ready,
  input  logic [39:0]  inv_req_base,
  input  logic [39:0]  inv_req_last,
  output logic         inv_ack_valid,
  input  logic         inv_ack_ready,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [51:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Resets
  logic [3:0] slice_rst_n;
  logic       walker_rst_n;
  logic       top_rst_n;
  logic       ring_node_rst_n;
  logic       core_rst_n_at_ring;
  logic       ring_rst_n_at_core;

  gpc_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .slice_rst_n(slice_rst_n),
    .walker_rst_n(walker_rst_n),
    .top_rst_n(top_rst_n),
    .ring_node_rst_n(ring_node_rst_n),
    .core_rst_n_at_ring(core_rst_n_at_ring),
    .ring_rst_n_at_core(ring_rst_n_at_core)
  );

  // Partition nets
  logic [3:0]        miss_valid;
  logic [3:0]        miss_ready;
  logic [3:0][32:0]  miss_line;
  logic [3:0]        bcast_valid;
  logic [3:0]        bcast_inv;
  logic [3:0][32:0]  bcast_line;
  logic [3:0][1:0]   bcast_beat;
  logic [3:0]        bcast_all;
  logic [3:0]        bcast_error;
  logic [3:0]        bcast_stale;
  logic [3:0][127:0] bcast_data;
  logic [3:0]        slice_inv_done;
  logic              cfg_enable;
  logic [39:0]       cfg_gpt_base;
  logic [5:0]        cfg_pps;
  logic              walk_req_valid;
  logic              walk_req_ready;
  logic [32:0]       walk_req_line;
  logic              fill_valid;
  logic              fill_inv;
  logic [32:0]       fill_line;
  logic [1:0]        fill_beat;
  logic              fill_all;
  logic              fill_error;
  logic              fill_stale;
  logic [127:0]      fill_data;
  logic              inv_cmd_valid;
  logic              inv_cmd_ready;
  logic [39:0]       inv_cmd_base;
  logic [39:0]       inv_cmd_last;
  logic              inv_cmd_seq;
  logic              walker_inv_done;
  logic              walker_arvalid;
  logic [51:0]       walker_araddr;
  logic [7:0]        walker_arlen;
  logic [1:0]        walker_arburst;
  logic              walker_arlock;
  logic [3:0]        walker_arcache;
  logic [2:0]        walker_arprot;
  logic [3:0]        walker_arqos;

  // Check slice 0
  gpc_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .chk_req_valid(chk0_req_valid),
    .chk_req_ready(chk0_req_ready),
    .chk_req_addr(chk0_req_addr),
    .chk_req_world(chk0_req_world),
    .chk_req_id(chk0_req_id),
    .chk_vrd_valid(chk0_vrd_valid),
    .chk_vrd_ready(chk0_vrd_ready),
    .chk_vrd_allow(chk0_vrd_allow),
    .chk_vrd_id(chk0_vrd_id),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_line(miss_line[0]),
    .bcast_valid(bcast_valid[0]),
    .bcast_inv(bcast_inv[0]),
    .bcast_line(bcast_line[0]),
    .bcast_beat(bcast_beat[0]),
    .bcast_all(bcast_all[0]),
    .bcast_error(bcast_error[0]),
    .bcast_stale(bcast_stale[0]),
    .bcast_data(bcast_data[0]),
    .inv_done(slice_inv_done[0]),
    .cfg_enable(cfg_enable)
  );

  // Check slice 1
  gpc_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .chk_req_valid(chk1_req_valid),
    .chk_req_ready(chk1_req_ready),
    .chk_req_addr(chk1_req_addr),
    .chk_req_world(chk1_req_world),
    .chk_req_id(chk1_req_id),
    .chk_vrd_valid(chk1_vrd_valid),
    .chk_vrd_ready(chk1_vrd_ready),
    .chk_vrd_allow(chk1_vrd_allow),
    .chk_vrd_id(chk1_vrd_id),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_line(miss_line[1]),
    .bcast_valid(bcast_valid[1]),
    .bcast_inv(bcast_inv[1]),
    .bcast_line(bcast_line[1]),
    .bcast_beat(bcast_beat[1]),
    .bcast_all(bcast_all[1]),
    .bcast_error(bcast_error[1]),
    .bcast_stale(bcast_stale[1]),
    .bcast_data(bcast_data[1]),
    .inv_done(slice_inv_done[1]),
    .cfg_enable(cfg_enable)
  );

  // Check slice 2
  gpc_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .chk_req_valid(chk2_req_valid),
    .chk_req_ready(chk2_req_ready),
    .chk_req_addr(chk2_req_addr),
    .chk_req_world(chk2_req_world),
    .chk_req_id(chk2_req_id),
    .chk_vrd_valid(chk2_vrd_valid),
    .chk_vrd_ready(chk2_vrd_ready),
    .chk_vrd_allow(chk2_vrd_allow),
    .chk_vrd_id(chk2_vrd_id),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_line(miss_line[2]),
    .bcast_valid(bcast_valid[2]),
    .bcast_inv(bcast_inv[2]),
    .bcast_line(bcast_line[2]),
    .bcast_beat(bcast_beat[2]),
    .bcast_all(bcast_all[2]),
    .bcast_error(bcast_error[2]),
    .bcast_stale(bcast_stale[2]),
    .bcast_data(bcast_data[2]),
    .inv_done(slice_inv_done[2]),
    .cfg_enable(cfg_enable)
  );

  // Check slice 3
  gpc_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .chk_req_valid(chk3_req_valid),
    .chk_req_ready(chk3_req_ready),
    .chk_req_addr(chk3_req_addr),
    .chk_req_world(chk3_req_world),
    .chk_req_id(chk3_req_id),
    .chk_vrd_valid(chk3_vrd_valid),
    .chk_vrd_ready(chk3_vrd_ready),
    .chk_vrd_allow(chk3_vrd_allow),
    .chk_vrd_id(chk3_vrd_id),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_line(miss_line[3]),
    .bcast_valid(bcast_valid[3]),
    .bcast_inv(bcast_inv[3]),
    .bcast_line(bcast_line[3]),
    .bcast_beat(bcast_beat[3]),
    .bcast_all(bcast_all[3]),
    .bcast_error(bcast_error[3]),
    .bcast_stale(bcast_stale[3]),
    .bcast_data(bcast_data[3]),
    .inv_done(slice_inv_done[3]),
    .cfg_enable(cfg_enable)
  );

  // Walker
  gpc_walker u_walker (
    .clk(clk),
    .rst_n(walker_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_line(walk_req_line),
    .fill_valid(fill_valid),
    .fill_inv(fill_inv),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_all(fill_all),
    .fill_error(fill_error),
    .fill_stale(fill_stale),
    .fill_data(fill_data),
    .inv_cmd_valid(inv_cmd_valid),
    .inv_cmd_ready(inv_cmd_ready),
    .inv_cmd_base(inv_cmd_base),
    .inv_cmd_last(inv_cmd_last),
    .inv_cmd_seq(inv_cmd_seq),
    .inv_done(walker_inv_done),
    .axi_arvalid(walker_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(walker_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(walker_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(walker_arburst),
    .axi_arlock(walker_arlock),
    .axi_arcache(walker_arcache),
    .axi_arprot(walker_arprot),
    .axi_arqos(walker_arqos),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .cfg_gpt_base(cfg_gpt_base),
    .cfg_pps(cfg_pps)
  );

  // AR valid is gated by rst_n itself. The walker's own reset comes through
  // the synchroniser and lags rst_n by 4 to 5 cycles, and a read issued in
  // that window would be answered after release on a reused ID.
  assign axi_arvalid = walker_arvalid & rst_n;

  // Fixed AR fields. The walker drives each constant value from one tie
  // cell, so its pins of one value are joined inside it, and taking them to
  // the top's pins would short those pins together. The top drives them
  // itself and leaves the walker's copies open.
  assign axi_araddr = {walker_araddr[51:3], 3'b000};
  assign axi_arlen = {6'b000000, walker_arlen[1:0]};
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b001;
  assign axi_arqos = 4'b0000;

  // Miss arbitration
  gpc_miss_arbiter u_miss_arbiter (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_line(walk_req_line)
  );

  // Fill broadcast
  gpc_broadcast u_broadcast (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_inv(fill_inv),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_all(fill_all),
    .fill_error(fill_error),
    .fill_stale(fill_stale),
    .fill_data(fill_data),
    .bcast_valid(bcast_valid),
    .bcast_inv(bcast_inv),
    .bcast_line(bcast_line),
    .bcast_beat(bcast_beat),
    .bcast_all(bcast_all),
    .bcast_error(bcast_error),
    .bcast_stale(bcast_stale),
    .bcast_data(bcast_data)
  );

  // Invalidation
  gpc_inv_engine u_inv_engine (
    .clk(clk),
    .rst_n(top_rst_n),
    .inv_req_valid(inv_req_valid),
    .inv_req_ready(inv_req_ready),
    .inv_req_base(inv_req_base),
    .inv_req_last(inv_req_last),
    .inv_ack_valid(inv_ack_valid),
    .inv_ack_ready(inv_ack_ready),
    .inv_cmd_valid(inv_cmd_valid),
    .inv_cmd_ready(inv_cmd_ready),
    .inv_cmd_base(inv_cmd_base),
    .inv_cmd_last(inv_cmd_last),
    .inv_cmd_seq(inv_cmd_seq),
    .slice_inv_done(slice_inv_done),
    .walker_inv_done(walker_inv_done)
  );

  // Register ring
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  gpc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_node_rst_n),
    .core_rst_n(core_rst_n_at_ring),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_toggle(response_toggle),
    .response_status(response_status),
    .response_data(response_data)
  );

  // Registers and their port taps
  logic [3:0]      verdict_valid;
  logic [3:0]      verdict_ready;
  logic [3:0]      verdict_allow;
  logic [3:0][9:0] verdict_id;

  assign verdict_valid = {chk3_vrd_valid, chk2_vrd_valid, chk1_vrd_valid, chk0_vrd_valid};
  assign verdict_ready = {chk3_vrd_ready, chk2_vrd_ready, chk1_vrd_ready, chk0_vrd_ready};
  assign verdict_allow = {chk3_vrd_allow, chk2_vrd_allow, chk1_vrd_allow, chk0_vrd_allow};
  assign verdict_id = {chk3_vrd_id, chk2_vrd_id, chk1_vrd_id, chk0_vrd_id};

  gpc_regs u_regs (
    .clk(clk),
    .rst_n(top_rst_n),
    .ring_rst_n(ring_rst_n_at_core),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_toggle(response_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_allow(verdict_allow),
    .verdict_id(verdict_id),
    .walk_valid(walk_req_valid),
    .walk_ready(walk_req_ready),
    .ack_valid(inv_ack_valid),
    .ack_ready(inv_ack_ready),
    .cfg_enable(cfg_enable),
    .cfg_gpt_base(cfg_gpt_base),
    .cfg_pps(cfg_pps)
  );

  // The top's own chains are stitched in the layout.
  logic [1:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[11:10];
  assign scan_out[11:10] = 2'b00;

endmodule
