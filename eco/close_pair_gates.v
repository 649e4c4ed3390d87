// Close-pair ECO logic around the base netlist

module close_pair_gates (
  input  wire        packet_e10,
  input  wire [2:0]  target_e9,
  input  wire [7:0]  momentum_addr,
  input  wire [3:0]  momentum_data,
  input  wire [3:0]  threshold_n,
  input  wire [63:0] copy_quality,
  input  wire        win_found,
  input  wire [3:0]  win_pair,
  input  wire        load,
  input  wire        phase0,
  input  wire        phase1,
  input  wire [15:0] valid,
  input  wire [15:0] base_next,
  output wire [3:0]  threshold_n_next,
  output wire [15:0] valid_next
);

  // The flops hold the threshold inverted, because the kit's scan flop has a reset and no set
  wire       write;
  wire [3:0] threshold;

  assign write            = packet_e10 && (target_e9 == 3'd5) && (momentum_addr == 8'd2);
  assign threshold_n_next = write ? ~momentum_data : threshold_n;
  assign threshold        = ~threshold_n;

  // The winner is one-hot, so its pair number tells whether it shares only the outer segment of j.
  // The base next state already clears such a candidate, and the ECO sets it again when it is kept.
  wire [15:0] early;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_early
      assign early[index] = !load && (phase0 || phase1) && valid[index]
                            && (copy_quality[4*index +: 4] >= threshold);
    end
  endgenerate

  // Decode the pick number with kit cells
  // The pick number settles late in the selector loop, so it passes through three gates at most
  // on its way to the valid bits, which synthesis would not keep. The decoders drive four gates
  // each across the selector, so they are the stronger size.
  wire       column_zero;
  wire [3:1] column_hit;
  wire [3:0] row_miss;

  sg13g2_nor2_2   column_0 (.A(win_pair[1]), .B(win_pair[0]), .Y(column_zero));
  sg13g2_nor2b_2  column_1 (.A(win_pair[1]), .B_N(win_pair[0]), .Y(column_hit[1]));
  sg13g2_nor2b_2  column_2 (.A(win_pair[0]), .B_N(win_pair[1]), .Y(column_hit[2]));
  sg13g2_and2_2   column_3 (.A(win_pair[1]), .B(win_pair[0]), .X(column_hit[3]));
  sg13g2_or2_2    row_0 (.A(win_pair[3]), .B(win_pair[2]), .X(row_miss[0]));
  sg13g2_nand2b_2 row_1 (.A_N(win_pair[3]), .B(win_pair[2]), .Y(row_miss[1]));
  sg13g2_nand2b_2 row_2 (.A_N(win_pair[2]), .B(win_pair[3]), .Y(row_miss[2]));
  sg13g2_nand2_2  row_3 (.A(win_pair[3]), .B(win_pair[2]), .Y(row_miss[3]));

  // Set each kept valid bit again
  // Pair number zero also stands for no pick, so column 0 is qualified by win_found.
  wire [15:0] kept_n;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_keep
      if (index % 4 == 0) begin : g_column_zero
        sg13g2_nand4_1 kept (.A(early[index]), .B(win_found), .C(column_zero), .D(row_miss[index / 4]),
                             .Y(kept_n[index]));
      end else begin : g_column
        sg13g2_nand3_1 kept (.A(early[index]), .B(column_hit[index % 4]), .C(row_miss[index / 4]),
                             .Y(kept_n[index]));
      end
      sg13g2_nand2b_1 next (.A_N(base_next[index]), .B(kept_n[index]), .Y(valid_next[index]));
    end
  endgenerate

endmodule
