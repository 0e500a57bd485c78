// Descriptor cache arrays: tag and way SRAMs, valid and LRU flops
module gpc_slice_cache (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  set,
  input  logic        tag_enable,
  input  logic        tag_write,
  input  logic [63:0] tag_wdata,
  input  logic [1:0]  data_enable,
  input  logic        data_write,
  input  logic [63:0] data_wdata,
  output logic [63:0] tag_rdata,
  output logic [63:0] data0_rdata,
  output logic [63:0] data1_rdata,
  output logic        read_valid0,
  output logic        read_valid1,
  output logic        read_lru,

  input  logic        install_valid,
  input  logic        install_way,

  input  logic        hit_valid,
  input  logic [7:0]  hit_set,
  input  logic        hit_way,

  input  logic        clear_valid,
  input  logic        clear_all,
  input  logic [7:0]  clear_first,
  input  logic [7:0]  clear_last
);

  localparam int SETS = 256;

  logic [SETS-1:0] way0_valid_q;
  logic [SETS-1:0] way1_valid_q;
  logic [SETS-1:0] lru_q;
  logic [SETS-1:0] clear_set;
  logic clear_wrap;

  // Arrays
  gpc_sram_256x64 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .addr(set),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  gpc_sram_256x64 u_way0 (
    .clk(clk),
    .enable(data_enable[0]),
    .write(data_write),
    .addr(set),
    .wdata(data_wdata),
    .rdata(data0_rdata)
  );

  gpc_sram_256x64 u_way1 (
    .clk(clk),
    .enable(data_enable[1]),
    .write(data_write),
    .addr(set),
    .wdata(data_wdata),
    .rdata(data1_rdata)
  );

  // Set decoders, split by nibble so that the 256 selects share their terms
  logic [15:0] install_high;
  logic [15:0] install_low;
  logic [15:0] hit_high;
  logic [15:0] hit_low;
  logic [15:0] first_high_above;
  logic [15:0] first_high_equal;
  logic [15:0] first_low_above;
  logic [15:0] last_high_below;
  logic [15:0] last_high_equal;
  logic [15:0] last_low_below;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      install_high[n] = set[7:4] == 4'(n);
      install_low[n] = set[3:0] == 4'(n);
      hit_high[n] = hit_set[7:4] == 4'(n);
      hit_low[n] = hit_set[3:0] == 4'(n);
      first_high_above[n] = 4'(n) > clear_first[7:4];
      first_high_equal[n] = 4'(n) == clear_first[7:4];
      first_low_above[n] = 4'(n) >= clear_first[3:0];
      last_high_below[n] = 4'(n) < clear_last[7:4];
      last_high_equal[n] = 4'(n) == clear_last[7:4];
      last_low_below[n] = 4'(n) <= clear_last[3:0];
    end
  end

  // Sets touched by an invalidation
  assign clear_wrap = clear_first > clear_last;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      logic above_first;
      logic below_last;
      above_first = first_high_above[s / 16] || (first_high_equal[s / 16] && first_low_above[s % 16]);
      below_last = last_high_below[s / 16] || (last_high_equal[s / 16] && last_low_below[s % 16]);
      if (clear_all) begin
        clear_set[s] = clear_valid;
      end else if (clear_wrap) begin
        clear_set[s] = clear_valid && (above_first || below_last);
      end else begin
        clear_set[s] = clear_valid && above_first && below_last;
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way0_valid_q <= '0;
      way1_valid_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (clear_set[s]) begin
          way0_valid_q[s] <= 1'b0;
          way1_valid_q[s] <= 1'b0;
        end else if (install_valid && install_high[s / 16] && install_low[s % 16]) begin
          if (install_way) begin
            way1_valid_q[s] <= 1'b1;
          end else begin
            way0_valid_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Replacement bit names the way to replace next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (install_valid && install_high[s / 16] && install_low[s % 16]) begin
          lru_q[s] <= !install_way;
        end else if (hit_valid && hit_high[s / 16] && hit_low[s % 16]) begin
          lru_q[s] <= !hit_way;
        end
      end
    end
  end

  // Flop state of the addressed set, aligned with the SRAM data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid0 <= 1'b0;
      read_valid1 <= 1'b0;
      read_lru <= 1'b0;
    end else begin
      read_valid0 <= way0_valid_q[set];
      read_valid1 <= way1_valid_q[set];
      read_lru <= lru_q[set];
    end
  end

endmodule
