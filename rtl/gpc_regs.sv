// Register file and the core half of the register crossing. A new request is
// seen as a change of the synchronised request toggle, executed in one cycle,
// and answered by a change of the acknowledge toggle with the response held
// beside it. The counters count handshakes seen at the ports.
module gpc_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ring_rst_n,
  input  logic            scan_en,
  input  logic            request_toggle,
  input  logic            request_write,
  input  logic [7:0]      request_address,
  input  logic [31:0]     request_data,
  output logic            response_toggle,
  output logic [1:0]      response_status,
  output logic [31:0]     response_data,
  input  logic [3:0]      verdict_valid,
  input  logic [3:0]      verdict_ready,
  input  logic [3:0]      verdict_allow,
  input  logic [3:0][9:0] verdict_id,
  input  logic            walk_valid,
  input  logic            walk_ready,
  input  logic            ack_valid,
  input  logic            ack_ready,
  output logic            cfg_enable,
  output logic [39:0]     cfg_gpt_base,
  output logic [5:0]      cfg_pps
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;
  localparam logic [31:0] BLOCK_ID = 32'h4750_4301;
  localparam logic [5:0] PPS_MIN = 6'd32;
  localparam logic [5:0] PPS_MAX = 6'd52;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_PPS = 8'h02;
  localparam logic [7:0] ADDR_GPT_BASE_LO = 8'h03;
  localparam logic [7:0] ADDR_GPT_BASE_HI = 8'h04;
  localparam logic [7:0] ADDR_FAULT_COUNT = 8'h05;
  localparam logic [7:0] ADDR_FAULT_LAST = 8'h06;
  localparam logic [7:0] ADDR_CHECK_COUNT0 = 8'h08;
  localparam logic [7:0] ADDR_CHECK_COUNT1 = 8'h09;
  localparam logic [7:0] ADDR_CHECK_COUNT2 = 8'h0A;
  localparam logic [7:0] ADDR_CHECK_COUNT3 = 8'h0B;
  localparam logic [7:0] ADDR_WALK_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_INV_COUNT = 8'h0D;

  // Crossing
  logic crossing_reset;
  logic request_seen;
  logic request_last_q;
  logic response_toggle_q;
  logic execute;
  logic write_execute;

  assign crossing_reset = !rst_n || !ring_rst_n;

  // One stage more than the ring reset synchroniser, so a ring reset is always
  // seen no later than the toggle change it causes.
  gpc_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst(crossing_reset),
    .d(request_toggle),
    .q(request_seen)
  );

  assign execute = !crossing_reset && (request_seen != request_last_q);
  assign write_execute = execute && request_write;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      request_last_q <= 1'b0;
      response_toggle_q <= 1'b0;
    end else if (execute) begin
      request_last_q <= request_seen;
      response_toggle_q <= !response_toggle_q;
    end
  end

  assign response_toggle = response_toggle_q;

  // Configuration
  logic        config_write;
  logic        config_clk;
  logic        enable_q;
  logic [5:0]  pps_q;
  logic [5:0]  pps_limited_q;
  logic [31:0] base_low_q;
  logic [7:0]  base_high_q;
  logic [5:0]  pps_limited;

  assign config_write = write_execute && (request_address >= ADDR_CTRL) && (request_address <= ADDR_GPT_BASE_HI);
  assign pps_limited = ((request_data[5:0] >= PPS_MIN) && (request_data[5:0] <= PPS_MAX)) ? request_data[5:0] : PPS_MAX;

  // The gate opens in reset too, because the reset here is synchronous.
  gpc_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      pps_q <= PPS_MAX;
      pps_limited_q <= PPS_MAX;
      base_low_q <= 32'd0;
      base_high_q <= 8'd0;
    end else begin
      if (request_address == ADDR_CTRL) begin
        enable_q <= request_data[0];
      end
      if (request_address == ADDR_PPS) begin
        pps_q <= request_data[5:0];
        pps_limited_q <= pps_limited;
      end
      if (request_address == ADDR_GPT_BASE_LO) begin
        base_low_q <= request_data;
      end
      if (request_address == ADDR_GPT_BASE_HI) begin
        base_high_q <= request_data[7:0];
      end
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_gpt_base = {base_high_q, base_low_q};
  assign cfg_pps = pps_limited_q;

  // Port taps
  logic [3:0]      check_taken_q;
  logic [3:0]      fault_taken_q;
  logic [3:0][9:0] verdict_id_q;
  logic            walk_taken_q;
  logic            ack_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_taken_q <= 4'd0;
      fault_taken_q <= 4'd0;
      walk_taken_q <= 1'b0;
      ack_taken_q <= 1'b0;
    end else begin
      check_taken_q <= verdict_valid & verdict_ready;
      fault_taken_q <= verdict_valid & verdict_ready & ~verdict_allow;
      walk_taken_q <= walk_valid && walk_ready;
      ack_taken_q <= ack_valid && ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    verdict_id_q <= verdict_id;
  end

  // Saturating counters
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0][2:0]  counter_step;
  logic [COUNTERS-1:0][7:0]  counter_address;
  logic [COUNTERS-1:0][31:0] counter_value;

  assign counter_step[0] = 3'(fault_taken_q[0]) + 3'(fault_taken_q[1]) + 3'(fault_taken_q[2]) + 3'(fault_taken_q[3]);
  assign counter_step[1] = 3'(check_taken_q[0]);
  assign counter_step[2] = 3'(check_taken_q[1]);
  assign counter_step[3] = 3'(check_taken_q[2]);
  assign counter_step[4] = 3'(check_taken_q[3]);
  assign counter_step[5] = 3'(walk_taken_q);
  assign counter_step[6] = 3'(ack_taken_q);

  assign counter_address[0] = ADDR_FAULT_COUNT;
  assign counter_address[1] = ADDR_CHECK_COUNT0;
  assign counter_address[2] = ADDR_CHECK_COUNT1;
  assign counter_address[3] = ADDR_CHECK_COUNT2;
  assign counter_address[4] = ADDR_CHECK_COUNT3;
  assign counter_address[5] = ADDR_WALK_COUNT;
  assign counter_address[6] = ADDR_INV_COUNT;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [32:0] sum;
    logic [31:0] count_q;

    assign clear = write_execute && (request_address == counter_address[c]);
    assign sum = {1'b0, count_q} + 33'(counter_step[c]);

    gpc_clock_gate u_gate (
      .clk(clk),
      .enable((counter_step[c] != 3'd0) || clear || !rst_n),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    // A clear in the same cycle as a count wins.
    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        count_q <= 32'd0;
      end else if (sum[32]) begin
        count_q <= 32'hFFFF_FFFF;
      end else begin
        count_q <= sum[31:0];
      end
    end

    assign counter_value[c] = count_q;
  end

  // Last fault, the highest channel if several fault in one cycle
  logic       fault_last_valid_q;
  logic [1:0] fault_last_channel_q;
  logic [9:0] fault_last_id_q;
  logic [1:0] fault_channel;
  logic       fault_clear;

  assign fault_clear = write_execute && (request_address == ADDR_FAULT_LAST);

  always_comb begin
    fault_channel = 2'd0;
    for (int channel = 0; channel < 4; channel++) begin
      if (fault_taken_q[channel]) begin
        fault_channel = 2'(channel);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fault_clear) begin
      fault_last_valid_q <= 1'b0;
      fault_last_channel_q <= 2'd0;
      fault_last_id_q <= 10'd0;
    end else if (fault_taken_q != 4'd0) begin
      fault_last_valid_q <= 1'b1;
      fault_last_channel_q <= fault_channel;
      fault_last_id_q <= verdict_id_q[fault_channel];
    end
  end

  // Read and response
  logic [1:0]  read_status;
  logic [31:0] read_data;
  logic        response_clk;
  logic [1:0]  response_status_q;
  logic [31:0] response_data_q;

  always_comb begin
    read_status = STATUS_OK;
    read_data = 32'd0;
    case (request_address)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_CTRL: read_data = {31'd0, enable_q};
      ADDR_PPS: read_data = {26'd0, pps_q};
      ADDR_GPT_BASE_LO: read_data = base_low_q;
      ADDR_GPT_BASE_HI: read_data = {24'd0, base_high_q};
      ADDR_FAULT_COUNT: read_data = counter_value[0];
      ADDR_FAULT_LAST: read_data = {fault_last_valid_q, 17'd0, fault_last_channel_q, 2'd0, fault_last_id_q};
      ADDR_CHECK_COUNT0: read_data = counter_value[1];
      ADDR_CHECK_COUNT1: read_data = counter_value[2];
      ADDR_CHECK_COUNT2: read_data = counter_value[3];
      ADDR_CHECK_COUNT3: read_data = counter_value[4];
      ADDR_WALK_COUNT: read_data = counter_value[5];
      ADDR_INV_COUNT: read_data = counter_value[6];
      default: read_status = STATUS_NO_REGISTER;
    endcase
    if (request_write) begin
      read_data = 32'd0;
    end
  end

  gpc_clock_gate u_response_gate (
    .clk(clk),
    .enable(execute),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status_q <= read_status;
    response_data_q <= read_data;
  end

  assign response_status = response_status_q;
  assign response_data = response_data_q;

endmodule
