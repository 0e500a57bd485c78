// Behavioural model of the kit's 128x64 SRAM macro, whose own file is an
// empty stub. Same timing as the kit's 256x64 model: a read returns the old
// word the cycle after any access, a write replaces the word, and an idle
// cycle leaves the output unknown.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
