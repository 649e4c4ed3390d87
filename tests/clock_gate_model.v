// Clock gate model for netlist simulation

// Yosys's read_liberty leaves this cell out, because its latch is a statetable.
// The latch is written with a nonblocking assignment like the flops, so that a
// zero-delay clock tree cannot race the data.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
