`timescale 1ns/1ps
// Requester of range invalidations
module gpc_tb_inv_port
  import gpc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [39:0] req_base,
  output logic [39:0] req_last,
  input  logic        ack_valid,
  output logic        ack_ready
);

  initial begin
    req_valid = 1'b0;
    req_base = '0;
    req_last = '0;
    ack_ready = 1'b0;
  end

  always @(posedge clk) begin
    invalidation_t item;
    if (!rst_n) begin
      req_valid <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      if (!req_valid || req_ready) begin
        if (invalidation_queue.size() > 0 && !(req_valid && req_ready)) begin
          item = invalidation_queue.pop_front();
          invalidation_presented++;
          req_valid <= 1'b1;
          req_base <= item.base;
          req_last <= item.last;
        end else begin
          req_valid <= 1'b0;
        end
      end
      ack_ready <= !ack_hold && random_percent(ack_ready_percent);
    end
  end

endmodule
