// Configuration decode and registers

module msc_config (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rpc_core_rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        link_config,
  input  logic [2:0]  link_target,
  input  logic [2:0]  word_target,
  input  logic [7:0]  word_addr,
  input  logic [15:0] word_data,
  input  logic        drop,
  input  logic        map_miss,
  output logic        inner_write_next,
  output logic        outer_write_next,
  output logic        coefficient_write_next,
  output logic        run_enable,
  output logic [1:0]  strip_window,
  output logic        momentum_write,
  output logic [7:0]  momentum_addr,
  output logic [15:0] momentum_data,
  output logic        stat_rpc_ready,
  output logic        stat_overrun,
  output logic        stat_map_miss
);

  localparam logic [2:0] TARGET_INNER       = 3'd1;
  localparam logic [2:0] TARGET_OUTER       = 3'd2;
  localparam logic [2:0] TARGET_COEFFICIENT = 3'd3;
  localparam logic [2:0] TARGET_MOMENTUM    = 3'd4;
  localparam logic [2:0] TARGET_REGISTER    = 3'd5;

  localparam logic [7:0] REGISTER_RUN_ENABLE   = 8'd0;
  localparam logic [7:0] REGISTER_STRIP_WINDOW = 8'd1;
  localparam logic [7:0] REGISTER_FLAG_CLEAR   = 8'd3;

  logic [10:0] packet_at;
  logic [2:0]  stage_clk;
  logic [2:0]  target_e3;
  logic [7:0]  addr_e3;
  logic [15:0] data_e3;
  logic [2:0]  target_e6;
  logic [7:0]  addr_e6;
  logic [15:0] data_e6;
  logic        register_e3;
  logic        flag_clear;
  logic [2:0]  target_e9;

  // Keep the E10 packet flag, from which the ECO revision writes close_threshold at E11
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  logic        packet_e10;
  /* verilator lint_on UNUSEDSIGNAL */

  // Decode table writes for the packet's E1
  assign inner_write_next       = accept && link_config && (link_target == TARGET_INNER);
  assign outer_write_next       = accept && link_config && (link_target == TARGET_OUTER);
  assign coefficient_write_next = accept && link_config && (link_target == TARGET_COEFFICIENT);

  // Track each packet from E0 to E10
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_at <= '0;
    end else begin
      packet_at <= {packet_at[9:0], accept && link_config};
    end
  end

  assign packet_e10 = packet_at[10];

  // Carry target, address and data to E11, three edges per stage
  for (genvar stage = 0; stage < 3; stage++) begin : carried_gate
    msc_clock_gate gate (
      .clk       (clk),
      .enable    (packet_at[3*stage+2]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    target_e3 <= word_target;
    addr_e3   <= word_addr;
    data_e3   <= word_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    target_e6 <= target_e3;
    addr_e6   <= addr_e3;
    data_e6   <= data_e3;
  end

  always_ff @(posedge stage_clk[2]) begin
    target_e9     <= target_e6;
    momentum_addr <= addr_e6;
    momentum_data <= data_e6;
  end

  // Write the momentum table at E11
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      momentum_write <= 1'b0;
    end else begin
      momentum_write <= packet_at[9] && (target_e9 == TARGET_MOMENTUM);
    end
  end

  // Write the registers at E4, E5 and E6
  assign register_e3 = target_e3 == TARGET_REGISTER;
  assign flag_clear  = packet_at[4] && register_e3 && (addr_e3 == REGISTER_FLAG_CLEAR);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_enable   <= 1'b0;
      strip_window <= 2'd1;
    end else begin
      if (packet_at[3] && register_e3 && (addr_e3 == REGISTER_RUN_ENABLE)) begin
        run_enable <= data_e3[0];
      end
      if (packet_at[5] && register_e3 && (addr_e3 == REGISTER_STRIP_WINDOW)) begin
        strip_window <= data_e3[1:0];
      end
    end
  end

  // Report the RPC path ready one edge after its core side reset ends
  always_ff @(posedge clk or negedge rpc_core_rst_n) begin
    if (!rpc_core_rst_n) begin
      stat_rpc_ready <= 1'b0;
    end else begin
      stat_rpc_ready <= 1'b1;
    end
  end

  // Hold the sticky flags, a set wins over a clear
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_overrun  <= 1'b0;
      stat_map_miss <= 1'b0;
    end else begin
      stat_overrun  <= drop || (stat_overrun && !flag_clear);
      stat_map_miss <= (map_miss && stat_rpc_ready) || (stat_map_miss && !flag_clear);
    end
  end

endmodule
