// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam real Period = 50.0;
  localparam int PatternBits = 48;
  localparam int ChainOffset = 2;
  localparam int MaxCycles = 8192;
  localparam int ProgressCycles = 200;

  logic clk = 1'b0;
  logic rpc_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Shift mode with both resets high and every functional input low
  melitaea_msc dut (
    .clk          (clk),
    .rpc_clk      (rpc_clk),
    .rst_n        (1'b1),
    .rpc_rst_n    (1'b1),
    .link_valid   (1'b0),
    .link_config  (1'b0),
    .link_data    (524'd0),
    .rpc_in_valid (1'b0),
    .rpc_in_tag   (12'd0),
    .rpc_in_hits  (64'd0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [Chains];
  logic captured [Chains][MaxCycles];

  // Pattern: alternating bits, a walking one, then pairs
  function automatic logic pattern_bit(int index);
    if (index < 0 || index >= PatternBits) begin
      return 1'b0;
    end
    if (index < 16) begin
      return 1'(index % 2);
    end
    if (index < 32) begin
      return index == 24;
    end
    return 1'((index / 2) % 2);
  endfunction

  // Each chain starts its pattern a little later, so that two crossed chains differ
  function automatic logic chain_bit(int chain, int cycle);
    return pattern_bit(cycle - ChainOffset * chain);
  endfunction

  // Delay after which the chain's output first shows the whole pattern, or -1
  function automatic int observed_delay(int chain, int cycles);
    bit matched;
    for (int delay = 0; delay + ChainOffset * chain + PatternBits <= cycles; delay++) begin
      matched = 1'b1;
      for (int index = 0; index < PatternBits && matched; index++) begin
        matched = captured[chain][delay + ChainOffset * chain + index] === pattern_bit(index);
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int traced;
  int longest;
  int cycles;
  int delay;
  int failures;

  initial begin
    // Read the traced chain lengths
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), traced)) begin
        traced = -1;
      end
      length[chain] = traced;
      $display("scan_shift: chain %0d, traced length %0d", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + ChainOffset * (Chains - 1) + PatternBits + 1;
    if (cycles > MaxCycles) begin
      $display("scan_shift: FAIL %0d shift cycles exceed the capture buffer of %0d", cycles, MaxCycles);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("scan_shift: shifting %0d cycles at %0.1f ns on clk and rpc_clk", cycles, Period);

    // Shift, sampling scan_out and driving scan_in while both clocks are low
    #(Period / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = chain_bit(chain, cycle);
      end
      #(Period / 2);
      clk = 1'b1;
      rpc_clk = 1'b1;
      #(Period / 2);
      clk = 1'b0;
      rpc_clk = 1'b0;
      if ((cycle + 1) % ProgressCycles == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Compare each chain's delay with its traced length
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      delay = observed_delay(chain, cycles);
      if (length[chain] < 0 && delay < 0) begin
        $display("scan_shift: chain %0d FAIL, no traced length and pattern never seen at scan_out[%0d]", chain, chain);
        failures++;
      end else if (length[chain] < 0) begin
        $display("scan_shift: chain %0d FAIL, no traced length, pattern seen after %0d cycles", chain, delay);
        failures++;
      end else if (delay < 0) begin
        $display("scan_shift: chain %0d FAIL, pattern never seen at scan_out[%0d]", chain, chain);
        failures++;
      end else if (delay != length[chain]) begin
        $display("scan_shift: chain %0d FAIL, pattern seen after %0d cycles, length %0d", chain, delay, length[chain]);
        failures++;
      end else begin
        $display("scan_shift: chain %0d PASS, pattern seen after %0d cycles", chain, delay);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

endmodule
