// Segment correlator top

module melitaea_msc (
  input  logic         clk,
  input  logic         rpc_clk,
  input  logic         rst_n,
  input  logic         rpc_rst_n,
  input  logic         link_valid,
  input  logic         link_config,
  input  logic [523:0] link_data,
  input  logic         rpc_in_valid,
  input  logic [11:0]  rpc_in_tag,
  input  logic [63:0]  rpc_in_hits,
  output logic         cand_valid,
  output logic         cand_found,
  output logic [1:0]   cand_rank,
  output logic [11:0]  cand_tag,
  output logic [1:0]   cand_inner,
  output logic [1:0]   cand_outer,
  output logic [3:0]   cand_quality,
  output logic         cand_confirm,
  output logic [11:0]  cand_position,
  output logic [9:0]   cand_slope,
  output logic [7:0]   cand_bend,
  output logic [7:0]   cand_momentum,
  output logic         stat_ready,
  output logic         stat_rpc_ready,
  output logic         stat_overrun,
  output logic         stat_map_miss,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int LANES = 6;

  logic                  core_rst_n;
  logic                  rpc_core_rst_n;
  logic                  rpc_side_rst_n;
  logic                  accept;
  logic                  drop;
  logic [511:0]          word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]            crossing_at;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]           lookup_tag;
  logic [11:0]           record_tag;
  logic [7:0][7:0]       link_slope;
  logic [7:0][3:0]       link_mask;
  logic [7:0][3:0]       word_mask;
  logic [7:0][43:0]      hit_fields;
  logic                  inner_write_next;
  logic                  outer_write_next;
  logic                  coefficient_write_next;
  logic                  run_enable;
  logic [1:0]            strip_window;
  logic                  momentum_write;
  logic [7:0]            momentum_addr;
  logic [15:0]           momentum_data;
  logic [7:0][11:0]      hit_sum;
  logic [7:0][12:0]      layer_sum;
  logic [15:0][8:0]      slope_difference;
  logic [15:0]           pass;
  logic [63:0]           map_band_a;
  logic [63:0]           map_band_b;
  logic [63:0]           map_band_c;
  logic [2:0][63:0]      map_band;
  logic                  map_miss;
  logic [LANES-1:0]      record_valid;
  logic [LANES-1:0][3:0]  record_quality;
  logic [LANES-1:0][11:0] record_position;
  logic [LANES-1:0][9:0]  record_slope;
  logic [LANES-1:0][7:0]  record_bend_index;

  // The flow stitches the scan chains and drives scan_out
  assign scan_out = 8'd0;

  msc_reset_sync reset_sync (
    .clk            (clk),
    .rpc_clk        (rpc_clk),
    .rst_n          (rst_n),
    .rpc_rst_n      (rpc_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .rpc_core_rst_n (rpc_core_rst_n),
    .rpc_side_rst_n (rpc_side_rst_n)
  );

  // Input and configuration
  msc_link_in link_in (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .link_valid  (link_valid),
    .link_config (link_config),
    .link_data   (link_data),
    .accept      (accept),
    .drop        (drop),
    .word        (word),
    .crossing_at (crossing_at),
    .lookup_tag  (lookup_tag),
    .record_tag  (record_tag),
    .stat_ready  (stat_ready)
  );

  msc_config config_registers (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .rpc_core_rst_n         (rpc_core_rst_n),
    .scan_en                (scan_en),
    .accept                 (accept),
    .link_config            (link_config),
    .link_target            (link_data[2:0]),
    .word_target            (word[2:0]),
    .word_addr              (word[15:8]),
    .word_data              (word[79:64]),
    .drop                   (drop),
    .map_miss               (map_miss),
    .inner_write_next       (inner_write_next),
    .outer_write_next       (outer_write_next),
    .coefficient_write_next (coefficient_write_next),
    .run_enable             (run_enable),
    .strip_window           (strip_window),
    .momentum_write         (momentum_write),
    .momentum_addr          (momentum_addr),
    .momentum_data          (momentum_data),
    .stat_rpc_ready         (stat_rpc_ready),
    .stat_overrun           (stat_overrun),
    .stat_map_miss          (stat_map_miss)
  );

  // Segment fields of the arriving and the registered word
  for (genvar segment = 0; segment < 8; segment++) begin : segment_fields
    assign link_slope[segment] = link_data[64*segment+54 +: 8];
    assign link_mask[segment]  = link_data[64*segment+40 +: 4];
    assign word_mask[segment]  = word[64*segment+40 +: 4];
    assign hit_fields[segment] = word[64*segment +: 44];
  end

  msc_segment segment_stage (
    .clk        (clk),
    .hit_fields (hit_fields),
    .hit_sum    (hit_sum),
    .layer_sum  (layer_sum)
  );

  msc_window window (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .accept           (accept),
    .link_config      (link_config),
    .link_addr        (link_data[15:8]),
    .link_slope       (link_slope),
    .segments         (word),
    .write_data       (word[95:64]),
    .inner_write_next (inner_write_next),
    .outer_write_next (outer_write_next),
    .crossing_e3      (crossing_at[3]),
    .run_enable       (run_enable),
    .slope_difference (slope_difference),
    .pass             (pass)
  );

  // Fit lanes, two per band
  assign map_band = {map_band_c, map_band_b, map_band_a};

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    msc_fit_lane #(
      .LANE (lane)
    ) fit_lane (
      .clk                    (clk),
      .core_rst_n             (core_rst_n),
      .accept                 (accept),
      .link_config            (link_config),
      .link_addr              (link_data[15:8]),
      .link_mask              (link_mask),
      .word_mask              (word_mask),
      .write_data             (word[127:64]),
      .coefficient_write_next (coefficient_write_next),
      .hit_sum                (hit_sum),
      .layer_sum              (layer_sum),
      .slope_difference       (slope_difference),
      .pass                   (pass),
      .map                    (map_band[lane / 2]),
      .strip_window           (strip_window),
      .record_valid           (record_valid[lane]),
      .record_quality         (record_quality[lane]),
      .record_position        (record_position[lane]),
      .record_slope           (record_slope[lane]),
      .record_bend_index      (record_bend_index[lane])
    );
  end

  // RPC path and selector
  msc_rpc rpc (
    .clk          (clk),
    .rpc_clk      (rpc_clk),
    .core_rst_n   (rpc_core_rst_n),
    .rpc_rst_n    (rpc_side_rst_n),
    .scan_en      (scan_en),
    .rpc_in_valid (rpc_in_valid),
    .rpc_in_tag   (rpc_in_tag),
    .rpc_in_hits  (rpc_in_hits),
    .lookup_valid (crossing_at[4]),
    .lookup_tag   (lookup_tag),
    .map_band_a   (map_band_a),
    .map_band_b   (map_band_b),
    .map_band_c   (map_band_c),
    .map_miss     (map_miss)
  );

  msc_selector selector (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .accept            (accept),
    .link_config       (link_config),
    .record_tag        (record_tag),
    .record_valid      (record_valid),
    .record_quality    (record_quality),
    .record_position   (record_position),
    .record_slope      (record_slope),
    .record_bend_index (record_bend_index),
    .momentum_write    (momentum_write),
    .momentum_addr     (momentum_addr),
    .momentum_data     (momentum_data),
    .cand_valid        (cand_valid),
    .cand_found        (cand_found),
    .cand_rank         (cand_rank),
    .cand_tag          (cand_tag),
    .cand_inner        (cand_inner),
    .cand_outer        (cand_outer),
    .cand_quality      (cand_quality),
    .cand_confirm      (cand_confirm),
    .cand_position     (cand_position),
    .cand_slope        (cand_slope),
    .cand_bend         (cand_bend),
    .cand_momentum     (cand_momentum)
  );

endmodule
