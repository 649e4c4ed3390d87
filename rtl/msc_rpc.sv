// Resistive-plate map path

module msc_rpc (
  input  logic        clk,
  input  logic        rpc_clk,
  input  logic        core_rst_n,
  input  logic        rpc_rst_n,
  input  logic        scan_en,
  input  logic        rpc_in_valid,
  input  logic [11:0] rpc_in_tag,
  input  logic [63:0] rpc_in_hits,
  input  logic        lookup_valid,
  input  logic [11:0] lookup_tag,
  output logic [63:0] map_band_a,
  output logic [63:0] map_band_b,
  output logic [63:0] map_band_c,
  output logic        map_miss
);

  localparam int ENTRIES = 8;

  // RPC input register

  logic        input_clk;
  logic        input_valid;
  logic [11:0] input_tag;
  logic [63:0] input_hits;

  msc_clock_gate input_gate (
    .clk       (rpc_clk),
    .enable    (rpc_in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge rpc_clk or negedge rpc_rst_n) begin
    if (!rpc_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rpc_in_valid;
    end
  end

  always_ff @(posedge input_clk or negedge rpc_rst_n) begin
    if (!rpc_rst_n) begin
      input_tag  <= '0;
      input_hits <= '0;
    end else begin
      input_tag  <= rpc_in_tag;
      input_hits <= rpc_in_hits;
    end
  end

  // Clock crossing

  logic        fifo_valid;
  logic [11:0] fifo_tag;
  logic [63:0] fifo_hits;

  msc_rpc_fifo #(
    .WIDTH (76)
  ) fifo (
    .write_clk   (rpc_clk),
    .write_rst_n (rpc_rst_n),
    .write_valid (input_valid),
    .write_data  ({input_tag, input_hits}),
    .read_clk    (clk),
    .read_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .read_valid  (fifo_valid),
    .read_data   ({fifo_tag, fifo_hits})
  );

  // Map buffer

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][11:0]  entry_tag;
  logic [ENTRIES-1:0][63:0]  entry_map;
  logic [ENTRIES-1:0]        same_tag;
  logic [ENTRIES-1:0]        lookup_hit;
  logic [ENTRIES-1:0]        next_entry;
  logic [ENTRIES-1:0]        entry_write;
  logic [2:0]                round_robin;

  // compare the incoming and the looked-up tag with every valid entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign same_tag[entry]   = entry_valid[entry] && entry_tag[entry] == fifo_tag;
    assign lookup_hit[entry] = entry_valid[entry] && entry_tag[entry] == lookup_tag;
    assign next_entry[entry] = round_robin == 3'(entry);
  end

  // replace the entry with the same tag, else take the round-robin entry
  assign entry_write = {ENTRIES{fifo_valid}} & ((|same_tag) ? same_tag : next_entry);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      round_robin <= '0;
    end else if (fifo_valid && !(|same_tag)) begin
      round_robin <= round_robin + 1'b1;
    end
  end

  // A write at the lookup edge wins over the invalidation, so the entry stays valid.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~({ENTRIES{lookup_valid}} & lookup_hit));
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [11:0] tag;
    logic [63:0] map;

    msc_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= fifo_tag;
      map <= fifo_hits;
    end

    assign entry_tag[entry] = tag;
    assign entry_map[entry] = map;
  end

  // Band map registers, loaded at E5

  logic [63:0] lookup_map;
  logic        band_clk;

  // select the matching map, zeros on a miss
  always_comb begin
    lookup_map = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_map |= {64{lookup_hit[entry]}} & entry_map[entry];
    end
  end

  msc_clock_gate band_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  // Load one copy per band, placed next to its lanes. The keep attribute stops synthesis
  // from merging the three identical registers.
  (* keep *)
  always_ff @(posedge band_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_band_a <= '0;
    end else begin
      map_band_a <= lookup_map;
    end
  end

  (* keep *)
  always_ff @(posedge band_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_band_b <= '0;
    end else begin
      map_band_b <= lookup_map;
    end
  end

  (* keep *)
  always_ff @(posedge band_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_band_c <= '0;
    end else begin
      map_band_c <= lookup_map;
    end
  end

  // Miss flag

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_miss <= 1'b0;
    end else begin
      map_miss <= lookup_valid && !(|lookup_hit);
    end
  end

endmodule
