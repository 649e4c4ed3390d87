// Link input register

module msc_link_in (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         link_valid,
  input  logic         link_config,
  input  logic [523:0] link_data,
  output logic         accept,
  output logic         drop,
  output logic [511:0] word,
  output logic [5:0]   crossing_at,
  output logic [11:0]  lookup_tag,
  output logic [11:0]  record_tag,
  output logic         stat_ready
);

  logic        accepted_1;
  logic        accepted_2;
  logic [8:0]  word_clk;
  logic [11:0] tag;
  logic        lookup_tag_clk;
  logic        record_tag_clk;

  // Open the port one edge after the core reset ends
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_ready <= 1'b0;
    end else begin
      stat_ready <= 1'b1;
    end
  end

  // Accept at most one word in three edges
  assign accept = link_valid && stat_ready && !accepted_1 && !accepted_2;
  assign drop   = link_valid && stat_ready && (accepted_1 || accepted_2);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accepted_1 <= 1'b0;
      accepted_2 <= 1'b0;
    end else begin
      accepted_1 <= accept;
      accepted_2 <= accepted_1;
    end
  end

  // Load the input register, one clock gate per segment and one for the tag
  for (genvar group = 0; group < 9; group++) begin : input_register
    msc_clock_gate gate (
      .clk       (clk),
      .enable    (accept),
      .scan_en   (scan_en),
      .gated_clk (word_clk[group])
    );
  end

  for (genvar segment = 0; segment < 8; segment++) begin : segment_register
    logic [63:0] held;

    always_ff @(posedge word_clk[segment]) begin
      held <= link_data[64*segment +: 64];
    end

    assign word[64*segment +: 64] = held;
  end

  always_ff @(posedge word_clk[8]) begin
    tag <= link_data[523:512];
  end

  // Track each crossing from E0 to E5
  // The lanes, the window tables and the selector keep their own copies of this marker,
  // and the keep attribute stops synthesis from merging this one into theirs.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crossing_at <= '0;
    end else begin
      crossing_at <= {crossing_at[4:0], accept && !link_config};
    end
  end

  // Carry the tag to the map lookup (E3) and to the selector (E6)
  msc_clock_gate lookup_tag_gate (
    .clk       (clk),
    .enable    (crossing_at[2]),
    .scan_en   (scan_en),
    .gated_clk (lookup_tag_clk)
  );

  always_ff @(posedge lookup_tag_clk) begin
    lookup_tag <= tag;
  end

  msc_clock_gate record_tag_gate (
    .clk       (clk),
    .enable    (crossing_at[5]),
    .scan_en   (scan_en),
    .gated_clk (record_tag_clk)
  );

  always_ff @(posedge record_tag_clk) begin
    record_tag <= lookup_tag;
  end

endmodule
