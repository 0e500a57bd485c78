// Shift testbench for the scan chains of one level's netlist, built by scripts/scan_sim.sh
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = `CHAINS;
  localparam int Cycles = `CYCLES;
  // A latency counts only where this many bits after it agree
  localparam int Overlap = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in;
  wire  [Chains-1:0] scan_out;

  bit pattern [Chains][Cycles + 1];
  bit observed [Chains][Cycles + 1];
  int edges = 0;

  // Functional inputs stay unconnected, since scan_en selects SI at every flop
  `DUT dut (
    .clk(clk),
`ifdef RING_CLK
    .ring_clk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 10 ns, in phase
  always #5 clk = ~clk;

  // Pseudo-random bits, a different stream for each chain
  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle <= Cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Sample on the falling edge, then present the next bit. A bit presented
  // before rising edge n shows at the output after edge n + length.
  always @(negedge clk) begin
    edges = edges + 1;
    for (int chain = 0; chain < Chains; chain++) begin
      observed[chain][edges] = scan_out[chain];
      scan_in[chain] = pattern[chain][edges];
    end
    if (edges == Cycles) begin
      check();
      $finish;
    end
  end

  task automatic check();
    int expected_length [Chains];
    int expected_inverts [Chains];
    int file;
    int index;
    int length;
    int inverts;
    int failures = 0;
    string name;
    string label;
    string traced;
    string shifted;

    for (int chain = 0; chain < Chains; chain++) begin
      expected_length[chain] = -1;
    end
    if (!$value$plusargs("expect=%s", name)) begin
      $display("FAIL  scan-shift             no +expect file named");
      $finish;
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("FAIL  scan-shift             cannot read %s", name);
      $finish;
    end
    while (!$feof(file)) begin
      string line;
      if ($fgets(line, file) == 0) begin
        break;
      end
      if ($sscanf(line, "chain %d length %d inverts %d", index, length, inverts) == 3 && index >= 0 && index < Chains) begin
        expected_length[index] = length;
        expected_inverts[index] = inverts;
      end
    end
    $fclose(file);

    // Shortest latency at which the output repeats the input, straight or
    // inverted, up to the end of the run
    for (int chain = 0; chain < Chains; chain++) begin
      int found = -1;
      int found_inverts = 0;
      for (int delay = 1; delay <= Cycles - Overlap && found < 0; delay++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          bit agree = 1'b1;
          for (int cycle = delay; cycle <= Cycles && agree; cycle++) begin
            agree = observed[chain][cycle] == (pattern[chain][cycle - delay] ^ flip[0]);
          end
          if (agree) begin
            found = delay;
            found_inverts = flip;
          end
        end
      end
      label = $sformatf("scan-shift/%0d", chain);
      traced = $sformatf("%0d", expected_length[chain]);
      if (expected_inverts[chain] != 0) begin
        traced = {traced, " inverted"};
      end
      shifted = found_inverts ? "inverted" : "not inverted";
      if (found < 0) begin
        $display("FAIL  %-22s no latency up to %0d cycles carries the pattern, traced %s", label, Cycles - Overlap, traced);
        failures++;
      end else if (found != expected_length[chain] || found_inverts != expected_inverts[chain]) begin
        $display("FAIL  %-22s shifts in %0d cycles, %s, traced %s", label, found, shifted, traced);
        failures++;
      end else begin
        $display("PASS  %-22s shifts in exactly %0d cycles, %s", label, found, shifted);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    end
  endtask

endmodule
