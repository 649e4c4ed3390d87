// Ghost-cancel selector

module msc_selector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept,
  input  logic              link_config,
  input  logic [11:0]       record_tag,
  input  logic [5:0]        record_valid,
  input  logic [5:0][3:0]   record_quality,
  input  logic [5:0][11:0]  record_position,
  input  logic [5:0][9:0]   record_slope,
  input  logic [5:0][7:0]   record_bend_index,
  input  logic              momentum_write,
  input  logic [7:0]        momentum_addr,
  input  logic [15:0]       momentum_data,
  output logic              cand_valid,
  output logic              cand_found,
  output logic [1:0]        cand_rank,
  output logic [11:0]       cand_tag,
  output logic [1:0]        cand_inner,
  output logic [1:0]        cand_outer,
  output logic [3:0]        cand_quality,
  output logic              cand_confirm,
  output logic [11:0]       cand_position,
  output logic [9:0]        cand_slope,
  output logic [7:0]        cand_bend,
  output logic [7:0]        cand_momentum
);

  localparam int PAIRS = 16;
  localparam int LANES = 6;

  logic [8:0] crossing_at;
  logic [2:0] record_slot;

  // Track each crossing from E0 to E8
  // The selector keeps its own copy of the stage marker inside its placement region,
  // so that only accept crosses the die. The keep attribute stops synthesis from
  // merging the copy with the others.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_at <= '0;
    end else begin
      crossing_at <= {crossing_at[7:0], accept && !link_config};
    end
  end

  assign record_slot = crossing_at[8:6];

  // Record bank, loaded at E7, E8 and E9

  logic [PAIRS-1:0]       bank_valid;
  logic [PAIRS-1:0][3:0]  bank_quality;
  logic [PAIRS-1:0][11:0] bank_position;
  logic [PAIRS-1:0][9:0]  bank_slope;
  logic [PAIRS-1:0][7:0]  bank_bend_index;
  logic [11:0]            bank_tag;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    localparam int SLOT_LANES = (slot == 2) ? 4 : LANES;

    logic                        slot_clk;
    logic [SLOT_LANES-1:0]       slot_valid;
    logic [SLOT_LANES-1:0][3:0]  slot_quality;
    logic [SLOT_LANES-1:0][11:0] slot_position;
    logic [SLOT_LANES-1:0][9:0]  slot_slope;
    logic [SLOT_LANES-1:0][7:0]  slot_bend_index;

    msc_clock_gate slot_gate (
      .clk       (clk),
      .enable    (record_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // capture the lanes of this slot
    always_ff @(posedge slot_clk) begin
      slot_valid      <= record_valid[SLOT_LANES-1:0];
      slot_quality    <= record_quality[SLOT_LANES-1:0];
      slot_position   <= record_position[SLOT_LANES-1:0];
      slot_slope      <= record_slope[SLOT_LANES-1:0];
      slot_bend_index <= record_bend_index[SLOT_LANES-1:0];
    end

    // place lane n of slot s at pair n + 6 s
    assign bank_valid[LANES*slot +: SLOT_LANES]      = slot_valid;
    assign bank_quality[LANES*slot +: SLOT_LANES]    = slot_quality;
    assign bank_position[LANES*slot +: SLOT_LANES]   = slot_position;
    assign bank_slope[LANES*slot +: SLOT_LANES]      = slot_slope;
    assign bank_bend_index[LANES*slot +: SLOT_LANES] = slot_bend_index;
  end

  // capture the tag with the last slot
  always_ff @(posedge g_slot[2].slot_clk) begin
    bank_tag <= record_tag;
  end

  // Pick sequencing

  logic       load;
  logic [2:0] phase;
  logic       picking;

  // load is high from E9 to E10, and phase[k] from E10 + k to E11 + k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load  <= 1'b0;
      phase <= '0;
    end else begin
      load  <= record_slot[2];
      phase <= {phase[1:0], load};
    end
  end

  assign picking = |phase;

  // Comparison matrix and record copy, loaded at E10

  logic                   copy_clk;
  logic [PAIRS-1:0][3:0]  copy_quality;
  logic [PAIRS-1:0][11:0] copy_position;
  logic [PAIRS-1:0][9:0]  copy_slope;
  logic [PAIRS-1:0][7:0]  copy_bend_index;
  logic [11:0]            copy_tag;
  logic [PAIRS-1:0][PAIRS-1:0] beats;

  msc_clock_gate copy_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // copy the records so that the next crossing can refill the bank at E10
  always_ff @(posedge copy_clk) begin
    copy_quality    <= bank_quality;
    copy_position   <= bank_position;
    copy_slope      <= bank_slope;
    copy_bend_index <= bank_bend_index;
    copy_tag        <= bank_tag;
  end

  // Only beats[i][j] with i < j is stored. The order is strict, so beats[j][i] is its inverse,
  // and the diagonal is set because a candidate never blocks itself.
  for (genvar i = 0; i < PAIRS; i++) begin : g_row
    for (genvar j = 0; j < PAIRS; j++) begin : g_column
      if (i < j) begin : g_stored
        logic stored;

        always_ff @(posedge copy_clk) begin
          stored <= bank_quality[i] >= bank_quality[j];
        end

        assign beats[i][j] = stored;
      end else if (i > j) begin : g_mirror
        assign beats[i][j] = !g_row[j].g_column[i].g_stored.stored;
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // Segment sharing, fixed by pair number (pair = 4 inner + outer)

  logic [PAIRS-1:0][PAIRS-1:0] share_inner;
  logic [PAIRS-1:0][PAIRS-1:0] share_outer_only;

  for (genvar j = 0; j < PAIRS; j++) begin : g_share
    for (genvar i = 0; i < PAIRS; i++) begin : g_pick
      assign share_inner[j][i]      = (i / 4 == j / 4);
      assign share_outer_only[j][i] = (i % 4 == j % 4) && (i / 4 != j / 4);
    end
  end

  // Selector loop

  logic [PAIRS-1:0] valid;
  logic [PAIRS-1:0] win;
  logic [PAIRS-1:0] inner_clear;
  logic [PAIRS-1:0] outer_clear;
  logic [PAIRS-1:0] clear;

  // find the valid candidate that beats every other valid one
  for (genvar i = 0; i < PAIRS; i++) begin : g_win
    assign win[i] = valid[i] && (&(~valid | beats[i]));
  end

  // clear every candidate that shares a segment with the pick, the pick included
  for (genvar j = 0; j < PAIRS; j++) begin : g_clear
    assign inner_clear[j] = |(win & share_inner[j]);
    assign outer_clear[j] = |(win & share_outer_only[j]);
    assign clear[j]       = inner_clear[j] || outer_clear[j];
  end

  // Load wins over the third pick of the previous crossing. Outside picks 0 and 1 the bits
  // are cleared, so that win, the pick fields and the momentum address rest at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (load) begin
      valid <= bank_valid;
    end else if (phase[0] || phase[1]) begin
      valid <= valid & ~clear;
    end else begin
      valid <= '0;
    end
  end

  // Winner fields

  logic        win_found;
  logic [3:0]  win_pair;
  logic [3:0]  win_quality;
  logic [11:0] win_position;
  logic [9:0]  win_slope;
  logic [7:0]  win_bend_index;

  assign win_found = |win;

  // select the winner's fields from the copy through a one-hot multiplexer
  always_comb begin
    win_pair       = '0;
    win_quality    = '0;
    win_position   = '0;
    win_slope      = '0;
    win_bend_index = '0;
    for (int i = 0; i < PAIRS; i++) begin
      win_pair       |= {4{win[i]}} & 4'(i);
      win_quality    |= {4{win[i]}} & copy_quality[i];
      win_position   |= {12{win[i]}} & copy_position[i];
      win_slope      |= {10{win[i]}} & copy_slope[i];
      win_bend_index |= {8{win[i]}} & copy_bend_index[i];
    end
  end

  // Momentum table

  logic [7:0]  momentum_sram_addr;
  logic [15:0] momentum_read_data;

  // The pick's index reaches the address pins in the same cycle as the pick, so the SRAM
  // samples it on the pick register's edge. momentum_write comes from a flop and keeps the
  // select off the loop path.
  assign momentum_sram_addr = momentum_write ? momentum_addr : win_bend_index;

  msc_sram_256x16 momentum_table (
    .clk        (clk),
    .enable     (momentum_write || picking),
    .write      (momentum_write),
    .addr       (momentum_sram_addr),
    .write_data (momentum_data),
    .read_data  (momentum_read_data)
  );

  // Pick register, loaded at E11, E12 and E13

  logic        pick_valid;
  logic        pick_found;
  logic [1:0]  pick_rank;
  logic [11:0] pick_tag;
  logic [3:0]  pick_pair;
  logic [3:0]  pick_quality;
  logic [11:0] pick_position;
  logic [9:0]  pick_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid    <= 1'b0;
      pick_found    <= 1'b0;
      pick_rank     <= '0;
      pick_tag      <= '0;
      pick_pair     <= '0;
      pick_quality  <= '0;
      pick_position <= '0;
      pick_slope    <= '0;
    end else begin
      pick_valid    <= picking;
      pick_found    <= win_found;
      pick_rank     <= {phase[2], phase[1]};
      pick_tag      <= picking ? copy_tag : '0;
      pick_pair     <= win_pair;
      pick_quality  <= win_quality;
      pick_position <= win_position;
      pick_slope    <= win_slope;
    end
  end

  // Output register, loaded at E12, E13 and E14

  // The table entry is masked with the found bit on its way from DOUT. This single AND gate
  // is the only logic at the DOUT pins, and it keeps every cand_ output driven by a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid    <= 1'b0;
      cand_found    <= 1'b0;
      cand_rank     <= '0;
      cand_tag      <= '0;
      cand_inner    <= '0;
      cand_outer    <= '0;
      cand_quality  <= '0;
      cand_confirm  <= 1'b0;
      cand_position <= '0;
      cand_slope    <= '0;
      cand_bend     <= '0;
      cand_momentum <= '0;
    end else begin
      cand_valid    <= pick_valid;
      cand_found    <= pick_found;
      cand_rank     <= pick_rank;
      cand_tag      <= pick_tag;
      cand_inner    <= pick_pair[3:2];
      cand_outer    <= pick_pair[1:0];
      cand_quality  <= pick_quality;
      cand_confirm  <= pick_quality[3];
      cand_position <= pick_position;
      cand_slope    <= pick_slope;
      cand_bend     <= momentum_read_data[15:8] & {8{pick_found}};
      cand_momentum <= momentum_read_data[7:0] & {8{pick_found}};
    end
  end

endmodule
