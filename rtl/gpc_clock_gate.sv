// Integrated clock gate. The kit cell latches the enable while the clock is
// low, so the gated clock never glitches. scan_en forces it open in shift.
module gpc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
