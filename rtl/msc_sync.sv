// Bit synchronizer

module msc_sync (
  input  logic clk,
  input  logic data,
  output logic synced
);

  logic meta;

  always_ff @(posedge clk) begin
    meta   <= data;
    synced <= meta;
  end

endmodule
