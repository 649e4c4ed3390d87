// Reset synchronizers

module msc_reset_sync (
  input  logic clk,
  input  logic rpc_clk,
  input  logic rst_n,
  input  logic rpc_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic rpc_core_rst_n,
  output logic rpc_side_rst_n
);

  logic core_synced;
  logic core_on_side_synced;
  logic rpc_on_side_synced;
  logic rpc_on_core_synced;
  logic side_release;
  logic side_release_synced;
  logic rpc_core_release;

  // Sample rst_n on clk
  msc_sync core_sync (
    .clk    (clk),
    .data   (rst_n),
    .synced (core_synced)
  );

  // Sample both input resets on rpc_clk
  msc_sync core_on_side_sync (
    .clk    (rpc_clk),
    .data   (rst_n),
    .synced (core_on_side_synced)
  );

  msc_sync rpc_on_side_sync (
    .clk    (rpc_clk),
    .data   (rpc_rst_n),
    .synced (rpc_on_side_synced)
  );

  // Combine the two in a flop so that the RPC side reset cannot glitch
  always_ff @(posedge rpc_clk) begin
    side_release <= core_on_side_synced && rpc_on_side_synced;
  end

  // Sample rpc_rst_n and the RPC side release on clk
  msc_sync rpc_on_core_sync (
    .clk    (clk),
    .data   (rpc_rst_n),
    .synced (rpc_on_core_synced)
  );

  msc_sync side_release_sync (
    .clk    (clk),
    .data   (side_release),
    .synced (side_release_synced)
  );

  // Release the core side only after the RPC side is out of reset
  always_ff @(posedge clk) begin
    rpc_core_release <= core_synced && rpc_on_core_synced && side_release_synced;
  end

  // Bypass the synchronizers in test mode
  assign core_rst_n     = test_mode ? rst_n : core_synced;
  assign rpc_side_rst_n = test_mode ? (rst_n && rpc_rst_n) : side_release;
  assign rpc_core_rst_n = test_mode ? (rst_n && rpc_rst_n) : rpc_core_release;

endmodule
