// Segment hit sums

module msc_segment (
  input  logic             clk,
  input  logic [7:0][43:0] hit_fields,
  output logic [7:0][11:0] hit_sum,
  output logic [7:0][12:0] layer_sum
);

  // Sum the masked hits and the hits weighted by layer within the superlayer
  for (genvar segment = 0; segment < 8; segment++) begin : sums
    logic [3:0][9:0] hit;

    for (genvar layer = 0; layer < 4; layer++) begin : masking
      assign hit[layer] = hit_fields[segment][40+layer] ? hit_fields[segment][10*layer +: 10] : 10'd0;
    end

    always_ff @(posedge clk) begin
      hit_sum[segment]   <= 12'(hit[0]) + 12'(hit[1]) + 12'(hit[2]) + 12'(hit[3]);
      layer_sum[segment] <= 13'(hit[1]) + {2'b00, hit[2], 1'b0} + {2'b00, hit[3], 1'b0} + 13'(hit[3]);
    end
  end

endmodule
