// Four-state start-up testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real ClkPeriod = 7.272;
  localparam real RpcPeriod = 24.95;
  localparam int Burst = 6;
  localparam int ReadyTimeout = 200;
  localparam int DrainCycles = 30;
  localparam int ReportLimit = 20;

  // Targets and registers of configuration packets
  localparam logic [2:0] InnerTables = 3'd1;
  localparam logic [2:0] OuterTables = 3'd2;
  localparam logic [2:0] CoefficientTables = 3'd3;
  localparam logic [2:0] MomentumTable = 3'd4;
  localparam logic [2:0] Registers = 3'd5;
  localparam logic [7:0] RunEnable = 8'd0;
  localparam logic [7:0] StripWindow = 8'd1;
  localparam logic [7:0] FlagClear = 8'd3;

  logic clk = 1'b0;
  logic rpc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rpc_rst_n = 1'b0;
  logic link_valid = 1'b0;
  logic link_config = 1'b0;
  logic [523:0] link_data = '0;
  logic rpc_in_valid = 1'b0;
  logic [11:0] rpc_in_tag = '0;
  logic [63:0] rpc_in_hits = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  logic cand_valid;
  logic cand_found;
  logic [1:0] cand_rank;
  logic [11:0] cand_tag;
  logic [1:0] cand_inner;
  logic [1:0] cand_outer;
  logic [3:0] cand_quality;
  logic cand_confirm;
  logic [11:0] cand_position;
  logic [9:0] cand_slope;
  logic [7:0] cand_bend;
  logic [7:0] cand_momentum;
  logic stat_ready;
  logic stat_rpc_ready;
  logic stat_overrun;
  logic stat_map_miss;
  logic [7:0] scan_out;

  melitaea_msc dut (
    .clk            (clk),
    .rpc_clk        (rpc_clk),
    .rst_n          (rst_n),
    .rpc_rst_n      (rpc_rst_n),
    .link_valid     (link_valid),
    .link_config    (link_config),
    .link_data      (link_data),
    .rpc_in_valid   (rpc_in_valid),
    .rpc_in_tag     (rpc_in_tag),
    .rpc_in_hits    (rpc_in_hits),
    .cand_valid     (cand_valid),
    .cand_found     (cand_found),
    .cand_rank      (cand_rank),
    .cand_tag       (cand_tag),
    .cand_inner     (cand_inner),
    .cand_outer     (cand_outer),
    .cand_quality   (cand_quality),
    .cand_confirm   (cand_confirm),
    .cand_position  (cand_position),
    .cand_slope     (cand_slope),
    .cand_bend      (cand_bend),
    .cand_momentum  (cand_momentum),
    .stat_ready     (stat_ready),
    .stat_rpc_ready (stat_rpc_ready),
    .stat_overrun   (stat_overrun),
    .stat_map_miss  (stat_map_miss),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // rpc_clk starts 3 ns late so that its edges do not line up with clk's.
  always #(ClkPeriod / 2) clk = !clk;

  initial begin
    #3.0;
    forever #(RpcPeriod / 2) rpc_clk = !rpc_clk;
  end

  // Checker state
  bit checking = 1'b0;
  bit run_enabled = 1'b0;
  int unknown_count = 0;
  int found_while_disabled = 0;
  int found_count = 0;
  int valid_count = 0;
  int phase_found = 0;
  int failures = 0;
  string phase = "reset";

  // Check the outputs at every falling clk edge
  // Outputs come from clk registers, so they are stable at the falling edge.
  always @(negedge clk) begin
    if (checking) begin
      check_known("cand_valid", ^cand_valid);
      check_known("cand_found", ^cand_found);
      check_known("cand_rank", ^cand_rank);
      check_known("stat_ready", ^stat_ready);
      check_known("stat_rpc_ready", ^stat_rpc_ready);
      check_known("stat_overrun", ^stat_overrun);
      check_known("stat_map_miss", ^stat_map_miss);
      check_known("candidate fields", ^{cand_tag, cand_inner, cand_outer, cand_quality, cand_confirm,
                                        cand_position, cand_slope, cand_bend, cand_momentum});
      if (cand_valid === 1'b1) begin
        valid_count++;
      end
      if (cand_found === 1'b1) begin
        found_count++;
        phase_found++;
        if (!run_enabled) begin
          found_while_disabled++;
          if (found_while_disabled <= ReportLimit) begin
            $display("four_state: FAIL at %0t: cand_found is 1 while run_enable is clear (%s)",
                     $realtime, phase);
          end
        end
      end
    end
  end

  // SRAMs are enabled only for the reads and writes of a word in flight
  // Once the link has been idle for longer than the pipeline (the momentum read at
  // E11 is the last access), every SRAM enable must be low.
  localparam int IdleAfterWord = 16;
  int idle_cycles = 0;
  int idle_enable_count = 0;
  logic [10:0] sram_enable;
  assign sram_enable = {dut.selector.momentum_table.enable,
                        dut.window.tables[3].memory.enable, dut.window.tables[2].memory.enable,
                        dut.window.tables[1].memory.enable, dut.window.tables[0].memory.enable,
                        dut.lanes[5].fit_lane.memory.enable, dut.lanes[4].fit_lane.memory.enable,
                        dut.lanes[3].fit_lane.memory.enable, dut.lanes[2].fit_lane.memory.enable,
                        dut.lanes[1].fit_lane.memory.enable, dut.lanes[0].fit_lane.memory.enable};

  always @(posedge clk) begin
    idle_cycles <= link_valid === 1'b1 ? 0 : idle_cycles + 1;
    if (checking && idle_cycles > IdleAfterWord && sram_enable !== '0) begin
      idle_enable_count++;
      if (idle_enable_count <= ReportLimit) begin
        $display("four_state: FAIL at %0t: SRAM enables %b with the link idle for %0d cycles (%s)",
                 $realtime, sram_enable, idle_cycles, phase);
      end
    end
  end

  task automatic check_known(string name, logic reduced);
    if (reduced === 1'bx || reduced === 1'bz) begin
      unknown_count++;
      if (unknown_count <= ReportLimit) begin
        $display("four_state: FAIL at %0t: %s unknown (%s)", $realtime, name, phase);
      end
    end
  endtask

  // Stimulus
  // Link inputs change at the falling clk edge and RPC inputs at the falling rpc_clk edge.
  task automatic link_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      link_valid = 1'b0;
      link_config = 1'b0;
    end
  endtask

  task automatic send_word(logic is_config, logic [523:0] data, int spacing);
    @(negedge clk);
    link_valid = 1'b1;
    link_config = is_config;
    link_data = data;
    link_idle(spacing - 1);
  endtask

  task automatic send_packet(logic [2:0] target, logic [7:0] addr, logic [63:0] data);
    logic [523:0] packet;
    packet = '0;
    packet[2:0] = target;
    packet[15:8] = addr;
    packet[127:64] = data;
    send_word(1'b1, packet, 3);
  endtask

  function automatic logic [63:0] random_segment();
    logic [63:0] segment;
    for (int layer = 0; layer < 4; layer++) begin
      segment[10*layer +: 10] = 10'($urandom_range(300, 600));
    end
    segment[43:40] = 4'($urandom_range(1, 15));
    segment[53:44] = 10'($urandom_range(384, 511));
    segment[61:54] = 8'($signed($urandom_range(0, 15)) - 8);
    segment[63:62] = 2'($urandom_range(0, 3));
    return segment;
  endfunction

  task automatic send_map(logic [11:0] tag);
    @(negedge rpc_clk);
    rpc_in_valid = 1'b1;
    rpc_in_tag = tag;
    rpc_in_hits = {$urandom, $urandom};
    @(negedge rpc_clk);
    rpc_in_valid = 1'b0;
  endtask

  // Send a burst of crossings, each led by its map
  task automatic send_burst(inout logic [11:0] tag, input int spacing);
    logic [523:0] word;
    for (int index = 0; index < Burst; index++) begin
      send_map(tag + 12'(index));
    end
    #100;
    for (int index = 0; index < Burst; index++) begin
      for (int segment = 0; segment < 8; segment++) begin
        word[64*segment +: 64] = random_segment();
      end
      word[523:512] = tag;
      send_word(1'b0, word, spacing);
      tag++;
    end
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!(stat_ready === 1'b1 && stat_rpc_ready === 1'b1) && cycles < ReadyTimeout) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= ReadyTimeout) begin
      $display("four_state: FAIL stat_ready and stat_rpc_ready not both high %0d cycles after the reset",
               ReadyTimeout);
      failures++;
    end
  endtask

  task automatic start_phase(string name);
    phase = name;
    phase_found = 0;
    $display("four_state: %0t: %s", $realtime, name);
  endtask

  task automatic end_phase();
    $display("four_state: %0t: %s done, %0d cycles with cand_found", $realtime, phase, phase_found);
  endtask

  logic [11:0] tag;
  logic [31:0] window_entry;
  logic [63:0] coefficient_entry;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset both domains with both clocks running
    start_phase("reset");
    #(20 * ClkPeriod + 1.3);
    rst_n = 1'b1;
    rpc_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: %0t: resets released, checking outputs from here", $realtime);
    wait_ready();

    // Send crossings before any table is loaded
    start_phase("crossings with empty tables");
    tag = 12'd100;
    repeat (3) begin
      send_burst(tag, 3);
    end

    // Drop one word for spacing
    send_word(1'b0, '0, 1);
    send_word(1'b0, '0, 3);
    link_idle(DrainCycles);
    end_phase();

    // Load every table entry, then the registers
    start_phase("loading tables");
    window_entry = {6'sd20, -6'sd20, 10'sd200, -10'sd200};
    for (int addr = 0; addr < 256; addr++) begin
      send_packet(InnerTables, 8'(addr), 64'(window_entry));
      send_packet(OuterTables, 8'(addr), 64'(window_entry));
      coefficient_entry = '0;
      coefficient_entry[11:0] = 12'd400;
      coefficient_entry[23:12] = 12'd300;
      coefficient_entry[35:24] = 12'd2000;
      coefficient_entry[38:36] = 3'(1 + addr % 7);
      send_packet(CoefficientTables, 8'(addr), coefficient_entry);
      send_packet(MomentumTable, 8'(addr), 64'({8'(addr), 8'(addr) ^ 8'h5a}));
    end
    send_packet(Registers, StripWindow, 64'd2);
    send_packet(Registers, FlagClear, 64'd0);
    end_phase();

    // Set run_enable and send crossings
    start_phase("crossings with run_enable set");
    send_packet(Registers, RunEnable, 64'd1);
    run_enabled = 1'b1;
    repeat (3) begin
      send_burst(tag, 3);
    end
    link_idle(DrainCycles);
    end_phase();
    if (phase_found == 0) begin
      $display("four_state: FAIL no candidate was found with the tables loaded and run_enable set");
      failures++;
    end

    // Reset the core in mid-traffic, then send crossings with run_enable clear again
    start_phase("core reset in mid-traffic");
    fork
      send_burst(tag, 3);
      begin
        repeat (3) begin
          @(posedge clk);
          while (link_valid !== 1'b1) begin
            @(posedge clk);
          end
        end
        #(2 * ClkPeriod);
        rst_n = 1'b0;
        #(12 * ClkPeriod);
        rst_n = 1'b1;
        run_enabled = 1'b0;
      end
    join
    wait_ready();
    send_burst(tag, 4);
    link_idle(DrainCycles);
    end_phase();

    // Report
    $display("four_state: %0d cycles with cand_valid, %0d with cand_found", valid_count, found_count);
    $display("four_state: %0d unknown output samples, %0d found while run_enable was clear",
             unknown_count, found_while_disabled);
    $display("four_state: %0d cycles with an SRAM enabled while the link was idle", idle_enable_count);
    failures += unknown_count + found_while_disabled + idle_enable_count;
    if (failures == 0) begin
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("FOUR STATE FAIL");
    $fatal(1);
  end

endmodule
