// Fit lane

module msc_fit_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             accept,
  input  logic             link_config,
  input  logic [7:0]       link_addr,
  input  logic [7:0][3:0]  link_mask,
  input  logic [7:0][3:0]  word_mask,
  input  logic [63:0]      write_data,
  input  logic             coefficient_write_next,
  input  logic [7:0][11:0] hit_sum,
  input  logic [7:0][12:0] layer_sum,
  input  logic [15:0][8:0] slope_difference,
  input  logic [15:0]      pass,
  input  logic [63:0]      map,
  input  logic [1:0]       strip_window,
  output logic             record_valid,
  output logic [3:0]       record_quality,
  output logic [11:0]      record_position,
  output logic [9:0]       record_slope,
  output logic [7:0]       record_bend_index
);

  localparam int PAIR_0  = LANE;
  localparam int PAIR_1  = LANE + 6;
  localparam int PAIR_2  = (LANE + 12) % 16;
  localparam bit SLOT_2  = LANE + 12 < 16;
  localparam int INNER_0 = PAIR_0 / 4;
  localparam int INNER_1 = PAIR_1 / 4;
  localparam int INNER_2 = PAIR_2 / 4;
  localparam int OUTER_0 = 4 + PAIR_0 % 4;
  localparam int OUTER_1 = 4 + PAIR_1 % 4;
  localparam int OUTER_2 = 4 + PAIR_2 % 4;
  localparam int WIDTH   = 30;
  localparam int STAGES  = SLOT_2 ? 7 : 6;

  logic [STAGES-1:0]        crossing_at;
  logic [2:0]               read_slot;
  logic [2:0]               pass_slot;
  logic                     enable;
  logic                     write;
  logic [7:0]               addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [38:0]              coefficient;
  logic [11:0]              inner_hit_sum;
  logic [11:0]              outer_hit_sum;
  logic [12:0]              inner_layer_sum;
  logic [12:0]              outer_layer_sum;
  logic [8:0]               difference;
  logic [12:0]              sum_x;
  logic [15:0]              sum_zx;
  logic [7:0]               bend_operand;
  logic [11:0]              a;
  logic [11:0]              b;
  logic [11:0]              c;
  logic [24:0][WIDTH-1:0]   slope_rows;
  logic [24:0][WIDTH-1:0]   intercept_rows;
  logic [WIDTH-1:0]         slope_sum_next;
  logic [WIDTH-1:0]         slope_carry_next;
  logic [WIDTH-1:0]         intercept_sum_next;
  logic [WIDTH-1:0]         intercept_carry_next;
  logic [WIDTH-1:0]         slope_sum;
  logic [WIDTH-1:0]         slope_carry;
  logic [WIDTH-1:0]         intercept_sum;
  logic [WIDTH-1:0]         intercept_carry;
  logic [2:0]               product_base;
  logic [7:0]               product_bend;
  logic signed [WIDTH-1:0]  slope_numerator;
  logic signed [WIDTH-1:0]  intercept_numerator;
  logic signed [14:0]       slope_floor;
  logic signed [15:0]       intercept_floor;
  logic signed [9:0]        fit_slope;
  logic signed [11:0]       fit_intercept;
  logic [2:0]               fit_base;
  logic [7:0]               fit_bend;
  logic signed [13:0]       plane_offset;
  logic                     plane_inside;
  logic [6:0]               plane_strip;
  logic                     plane_pass;
  logic [2:0]               plane_base;
  logic [11:0]              plane_intercept;
  logic [9:0]               plane_slope;
  logic [7:0]               plane_bend;
  logic [75:0]              padded_map;
  logic [6:0]               strips;
  logic [6:0]               strip_mask;
  logic                     confirm;

  // Track each crossing from E0 to E6
  // The lane keeps its own copy of the stage marker, so that only accept crosses the
  // die and the marker bits drive loads nearby. The keep attribute stops synthesis
  // from merging the six copies. Lanes 4 and 5 have no slot 2, so their copy ends at E5.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crossing_at <= '0;
    end else begin
      crossing_at <= {crossing_at[STAGES-2:0], accept && !link_config};
    end
  end

  assign read_slot = crossing_at[2:0];
  assign pass_slot = {SLOT_2 && crossing_at[STAGES-1], crossing_at[5:4]};

  // Load the SRAM enable and write pin flops at E0, E1 and E2
  // The core reset clears them, so that a word accepted at the edge at which the
  // reset takes effect neither writes nor reads the table at the next edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      write  <= 1'b0;
    end else begin
      enable <= (accept && !link_config) || coefficient_write_next || read_slot[0] || (SLOT_2 && read_slot[1]);
      write  <= coefficient_write_next;
    end
  end

  // Load the SRAM address pin flops at E0, E1 and E2
  always_ff @(posedge clk) begin
    if (accept) begin
      addr <= link_config ? link_addr : {link_mask[OUTER_0], link_mask[INNER_0]};
    end else if (read_slot[0]) begin
      addr <= {word_mask[OUTER_1], word_mask[INNER_1]};
    end else begin
      addr <= {word_mask[OUTER_2], word_mask[INNER_2]};
    end
  end

  msc_sram_256x64 memory (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .addr       (addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Select the slot's segments
  always_comb begin
    if (read_slot[1]) begin
      inner_hit_sum   = hit_sum[INNER_0];
      outer_hit_sum   = hit_sum[OUTER_0];
      inner_layer_sum = layer_sum[INNER_0];
      outer_layer_sum = layer_sum[OUTER_0];
      difference      = slope_difference[PAIR_0];
    end else if (read_slot[2]) begin
      inner_hit_sum   = hit_sum[INNER_1];
      outer_hit_sum   = hit_sum[OUTER_1];
      inner_layer_sum = layer_sum[INNER_1];
      outer_layer_sum = layer_sum[OUTER_1];
      difference      = slope_difference[PAIR_1];
    end else begin
      inner_hit_sum   = hit_sum[INNER_2];
      outer_hit_sum   = hit_sum[OUTER_2];
      inner_layer_sum = layer_sum[INNER_2];
      outer_layer_sum = layer_sum[OUTER_2];
      difference      = slope_difference[PAIR_2];
    end
  end

  // Register coefficients and operands at E2 + slot
  // The outer hit sum is added twelve times here, because the outer layers sit at z = 12 to 15.
  always_ff @(posedge clk) begin
    coefficient <= read_data[38:0];
    sum_x       <= 13'(inner_hit_sum) + 13'(outer_hit_sum);
    sum_zx      <= 16'(inner_layer_sum) + 16'(outer_layer_sum) + {1'b0, outer_hit_sum, 3'b000} + {2'b00, outer_hit_sum, 2'b00};
    if (difference[8] != difference[7]) begin
      bend_operand <= difference[8] ? 8'h80 : 8'h7f;
    end else begin
      bend_operand <= difference[7:0];
    end
  end

  assign a = coefficient[11:0];
  assign b = coefficient[23:12];
  assign c = coefficient[35:24];

  // Form a Szx - 8 b Sx and 16 c Sx - b Szx as partial product rows
  // Each subtracted row is inverted, and the last row adds back the twelve missing ones.
  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      slope_rows[bit_index]         = a[bit_index] ? WIDTH'(sum_zx) << bit_index : '0;
      slope_rows[12 + bit_index]    = ~(b[bit_index] ? WIDTH'(sum_x) << (bit_index + 3) : WIDTH'(0));
      intercept_rows[bit_index]      = c[bit_index] ? WIDTH'(sum_x) << (bit_index + 4) : '0;
      intercept_rows[12 + bit_index] = ~(b[bit_index] ? WIDTH'(sum_zx) << bit_index : WIDTH'(0));
    end
    slope_rows[24]     = WIDTH'(12);
    intercept_rows[24] = WIDTH'(12);
  end

  msc_carry_save #(
    .ROWS  (25),
    .WIDTH (WIDTH)
  ) slope_tree (
    .rows  (slope_rows),
    .sum   (slope_sum_next),
    .carry (slope_carry_next)
  );

  msc_carry_save #(
    .ROWS  (25),
    .WIDTH (WIDTH)
  ) intercept_tree (
    .rows  (intercept_rows),
    .sum   (intercept_sum_next),
    .carry (intercept_carry_next)
  );

  // Register the products in carry-save form at E3 + slot
  always_ff @(posedge clk) begin
    slope_sum       <= slope_sum_next;
    slope_carry     <= slope_carry_next;
    intercept_sum   <= intercept_sum_next;
    intercept_carry <= intercept_carry_next;
    product_base    <= coefficient[38:36];
    product_bend    <= bend_operand;
  end

  // Add, floor and saturate the slope and intercept at E4 + slot
  assign slope_numerator     = slope_sum + slope_carry;
  assign intercept_numerator = intercept_sum + intercept_carry;
  assign slope_floor         = 15'(slope_numerator >>> 15);
  assign intercept_floor     = 16'(intercept_numerator >>> 14);

  always_ff @(posedge clk) begin
    if (slope_floor > 15'sd511) begin
      fit_slope <= 10'sd511;
    end else if (slope_floor < -15'sd512) begin
      fit_slope <= -10'sd512;
    end else begin
      fit_slope <= slope_floor[9:0];
    end
    if (intercept_floor > 16'sd2047) begin
      fit_intercept <= 12'sd2047;
    end else if (intercept_floor < -16'sd2048) begin
      fit_intercept <= -12'sd2048;
    end else begin
      fit_intercept <= intercept_floor[11:0];
    end
    fit_base <= product_base;
    fit_bend <= product_bend;
  end

  // Extrapolate to the RPC plane at z = 16 and pick up the slot's pass bit at E5 + slot
  // plane_offset is x + 48, so its strip field is s + 3 for s = floor(x / 16). Strips
  // s - 3 to s + 3 reach the map for s = -3 to 66, which is the span kept in plane_inside.
  assign plane_offset = 14'(fit_intercept) + 14'(fit_slope) * 14'sd4 + 14'sd48;

  always_ff @(posedge clk) begin
    plane_inside <= !plane_offset[13] && plane_offset[12:11] == 2'b00 && plane_offset[10:4] <= 7'd69;
    plane_strip  <= plane_offset[10:4];
    if (pass_slot[0]) begin
      plane_pass <= pass[PAIR_0];
    end else if (pass_slot[1]) begin
      plane_pass <= pass[PAIR_1];
    end else begin
      plane_pass <= SLOT_2 && pass_slot[2] && pass[PAIR_2];
    end
    plane_base      <= fit_base;
    plane_intercept <= fit_intercept;
    plane_slope     <= fit_slope;
    plane_bend      <= fit_bend;
  end

  // Look for a hit within strip_window strips of the track, with strips off the map empty
  // Strip k of the map sits at bit k + 6, so strips s - 3 to s + 3 start at bit s + 3.
  assign padded_map = {6'b000000, map, 6'b000000};
  assign strips     = padded_map[plane_strip +: 7];

  always_comb begin
    case (strip_window)
      2'd0:    strip_mask = 7'b0001000;
      2'd1:    strip_mask = 7'b0011100;
      2'd2:    strip_mask = 7'b0111110;
      default: strip_mask = 7'b1111111;
    endcase
  end

  assign confirm = plane_inside && ((strips & strip_mask) != 7'd0);

  // Register the candidate record at E6 + slot
  always_ff @(posedge clk) begin
    record_valid      <= plane_pass && plane_base != 3'd0;
    record_quality    <= {confirm, plane_base};
    record_position   <= plane_intercept;
    record_slope      <= plane_slope;
    record_bend_index <= plane_bend;
  end

endmodule
