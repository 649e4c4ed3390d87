// Window tables and pair tests

module msc_window (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              accept,
  input  logic              link_config,
  input  logic [7:0]        link_addr,
  input  logic [7:0][7:0]   link_slope,
  input  logic [511:0]      segments,
  input  logic [31:0]       write_data,
  input  logic              inner_write_next,
  input  logic              outer_write_next,
  input  logic              crossing_e3,
  input  logic              run_enable,
  output logic [15:0][8:0]  slope_difference,
  output logic [15:0]       pass
);

  logic [7:0]             present;
  logic [7:0][9:0]        position;
  logic [7:0][7:0]        slope;
  logic [15:0][10:0]      position_difference;
  logic [3:0][31:0]       read_data;
  logic [3:0][31:0]       table_data;
  logic [3:0][31:0]       early_data;
  logic [3:0][31:0]       inner_window;
  logic [3:0][31:0]       outer_window;
  logic [15:0]            pass_next;
  logic                   pass_clk;

  // Unpack the segments
  for (genvar segment = 0; segment < 8; segment++) begin : fields
    assign position[segment] = segments[64*segment+44 +: 10];
    assign slope[segment]    = segments[64*segment+54 +: 8];
  end

  // Register pair differences and segment presence at E1
  always_ff @(posedge clk) begin
    for (int segment = 0; segment < 8; segment++) begin
      present[segment] <= segments[64*segment+62 +: 2] != 2'd0;
    end
    for (int pair = 0; pair < 16; pair++) begin
      position_difference[pair] <= {1'b0, position[4 + pair % 4]} - {1'b0, position[pair / 4]};
      slope_difference[pair]    <= 9'(signed'(slope[4 + pair % 4])) - 9'(signed'(slope[pair / 4]));
    end
  end

  // Read each table twice, copy A for segments 0 and 2 and copy B for segments 1 and 3
  for (genvar table_index = 0; table_index < 4; table_index++) begin : tables
    localparam int FIRST = 4 * (table_index / 2) + table_index % 2;

    logic       crossing_e0;
    logic       enable;
    logic       write;
    logic [7:0] addr;
    logic       write_next;

    assign write_next = (table_index < 2) ? inner_write_next : outer_write_next;

    // Mark E0 beside the table
    // Inner and outer tables sit in the north and south tiers, so each keeps its own
    // copy of the stage marker's first bit. The keep attribute stops synthesis from
    // merging the copies.
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        crossing_e0 <= 1'b0;
      end else begin
        crossing_e0 <= accept && !link_config;
      end
    end

    // Load the enable and write pin flops at E0 and E1
    // The core reset clears them, so that a word accepted at the edge at which the
    // reset takes effect neither writes nor reads the table at the next edge.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= (accept && !link_config) || write_next || crossing_e0;
        write  <= write_next;
      end
    end

    // Load the address pin flops at E0 and E1
    always_ff @(posedge clk) begin
      if (accept) begin
        addr <= link_config ? link_addr : link_slope[FIRST];
      end else begin
        addr <= slope[FIRST + 2];
      end
    end

    msc_sram_256x32 memory (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .addr       (addr),
      .write_data (write_data),
      .read_data  (read_data[table_index])
    );

    // Register DOUT, then keep the first read for the pair tests
    always_ff @(posedge clk) begin
      table_data[table_index] <= read_data[table_index];
      early_data[table_index] <= table_data[table_index];
    end
  end

  assign inner_window = {table_data[1], table_data[0], early_data[1], early_data[0]};
  assign outer_window = {table_data[3], table_data[2], early_data[3], early_data[2]};

  // Test every pair against both windows
  for (genvar pair = 0; pair < 16; pair++) begin : pair_tests
    logic signed [11:0] position_forward;
    logic signed [11:0] position_backward;
    logic signed [9:0]  slope_forward;
    logic signed [9:0]  slope_backward;
    logic signed [11:0] inner_position_low;
    logic signed [11:0] inner_position_high;
    logic signed [9:0]  inner_slope_low;
    logic signed [9:0]  inner_slope_high;
    logic signed [11:0] outer_position_low;
    logic signed [11:0] outer_position_high;
    logic signed [9:0]  outer_slope_low;
    logic signed [9:0]  outer_slope_high;
    logic               inner_test;
    logic               outer_test;

    assign position_forward  = 12'(signed'(position_difference[pair]));
    assign position_backward = -position_forward;
    assign slope_forward     = 10'(signed'(slope_difference[pair]));
    assign slope_backward    = -slope_forward;

    assign inner_position_low  = 12'(signed'(inner_window[pair / 4][9:0]));
    assign inner_position_high = 12'(signed'(inner_window[pair / 4][19:10]));
    assign inner_slope_low     = 10'(signed'(inner_window[pair / 4][25:20]));
    assign inner_slope_high    = 10'(signed'(inner_window[pair / 4][31:26]));
    assign outer_position_low  = 12'(signed'(outer_window[pair % 4][9:0]));
    assign outer_position_high = 12'(signed'(outer_window[pair % 4][19:10]));
    assign outer_slope_low     = 10'(signed'(outer_window[pair % 4][25:20]));
    assign outer_slope_high    = 10'(signed'(outer_window[pair % 4][31:26]));

    assign inner_test = (inner_position_low <= position_forward) && (position_forward <= inner_position_high)
                     && (inner_slope_low <= slope_forward) && (slope_forward <= inner_slope_high);
    assign outer_test = (outer_position_low <= position_backward) && (position_backward <= outer_position_high)
                     && (outer_slope_low <= slope_backward) && (slope_backward <= outer_slope_high);

    // Force the pass bit low while run_enable is clear, because the tables may never have been loaded
    assign pass_next[pair] = run_enable && present[pair / 4] && present[4 + pair % 4] && inner_test && outer_test;
  end

  // Register the pass bits at E4
  msc_clock_gate pass_gate (
    .clk       (clk),
    .enable    (crossing_e3),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass <= pass_next;
  end

endmodule
