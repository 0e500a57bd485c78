`timescale 1ns/1ps
// Requester and verdict receiver of one check channel
module gpc_tb_check_port
  import gpc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [51:0] req_addr,
  output logic [1:0]  req_world,
  output logic [9:0]  req_id,
  output int          req_expect,
  input  logic        vrd_valid,
  output logic        vrd_ready
);

  int idle_left = 0;

  initial begin
    req_valid = 1'b0;
    req_addr = '0;
    req_world = '0;
    req_id = '0;
    req_expect = -1;
    vrd_ready = 1'b0;
  end

  always @(posedge clk) begin
    int id;
    check_t check;
    if (!rst_n) begin
      // The fabric side is reset with the core
      req_valid <= 1'b0;
      vrd_ready <= 1'b0;
      idle_left = 0;
    end else begin

      // Request
      if (!req_valid || req_ready) begin
        if (idle_left > 0) begin
          idle_left--;
          req_valid <= 1'b0;
        end else if (check_queue[CHANNEL].size() > 0 && check_queue[CHANNEL][0].delay > 0) begin
          check_queue[CHANNEL][0].delay--;
          req_valid <= 1'b0;
        end else if (check_queue[CHANNEL].size() > 0 && !random_percent(request_idle_percent[CHANNEL])) begin
          id = allocate_id(CHANNEL);
          if (id >= 0) begin
            check = check_queue[CHANNEL].pop_front();
            presented[CHANNEL]++;
            req_valid <= 1'b1;
            req_addr <= check.address;
            req_world <= check.world;
            req_id <= 10'(id);
            req_expect <= check.expect_allow;
          end else begin
            req_valid <= 1'b0;
          end
        end else begin
          req_valid <= 1'b0;
        end
      end

      // Verdict ready
      vrd_ready <= !verdict_hold[CHANNEL] && random_percent(verdict_ready_percent[CHANNEL]);
    end
  end

endmodule
