// Install queue properties of the walk cache, bound into gpc_walker_cache
//
// The one assumption is the walker's own wiring: a lookup is issued only
// while the hold is low, and install_hold is part of that hold (busy in
// gpc_walker, go and allocate in gpc_walker_slots).
module walker_install_queue_props (
  input logic       clk,
  input logic       rst_n,
  input logic       lookup_valid,
  input logic       install_hold,
  input logic       stage0_valid,
  input logic       inv_apply,
  input logic       write_now,
  input logic       push,
  input logic [1:0] queue_valid,
  input logic       queue_head,
  input logic       queue_tail,
  input logic       ram0_enable,
  input logic       ram1_enable,
  input logic       ram0_write,
  input logic       ram1_write
);

  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The run starts in reset
  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Environment: the walker's wiring. The proof's task "open" leaves it
  // out, and the first assertion must then fail.
`ifndef OPEN_WIRING
  always @(*) begin
    assume (!(lookup_valid && install_hold));
  end
`endif

  always @(*) begin
    if (reset_seen && rst_n) begin
      // A full queue never meets a lookup in stage 0
      assert (!((queue_valid == 2'b11) && stage0_valid));
      // With both entries valid, the head is written now, or the clear
      // empties the queue
      assert (!(queue_valid == 2'b11) || write_now || inv_apply);
      // The tail entry is valid only when the queue is full
      assert (!queue_valid[queue_tail] || (queue_valid == 2'b11));
      // The head entry is valid whenever any entry is
      assert ((queue_valid == 2'b00) || queue_valid[queue_head]);
      // An SRAM is enabled only for a lookup or for the valid head's write
      assert (!(ram0_enable || ram1_enable) || stage0_valid || write_now);
      assert (!(ram0_write || ram1_write) || (write_now && !stage0_valid));
      // The proof's task "reach" shows that the assumptions leave a full
      // queue, and a push into it, reachable
      cover (queue_valid == 2'b11);
      cover ((queue_valid == 2'b11) && push);
    end
  end

endmodule

bind gpc_walker_cache walker_install_queue_props u_install_queue_props (
  .clk(clk),
  .rst_n(rst_n),
  .lookup_valid(lookup_valid),
  .install_hold(install_hold),
  .stage0_valid(stage0_valid),
  .inv_apply(inv_apply),
  .write_now(write_now),
  .push(push),
  .queue_valid(queue_valid),
  .queue_head(queue_head),
  .queue_tail(queue_tail),
  .ram0_enable(ram0_enable),
  .ram1_enable(ram1_enable),
  .ram0_write(ram0_write),
  .ram1_write(ram1_write)
);
