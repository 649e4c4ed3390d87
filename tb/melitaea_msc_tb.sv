// melitaea_msc top-level testbench

module melitaea_msc_tb;

  localparam int MaxClkLines = 4096;
  localparam int MaxRpcLines = 2048;
  localparam int MaxCrossings = 1024;
  localparam int MaxRanks = 3 * MaxCrossings;
  localparam int OutputEdge = 12;
  localparam int FlagEdge = 14;
  localparam int LateLimit = 4;
  localparam int DrainCycles = 40;
  localparam int RpcReadyCycles = 40;
  localparam int WatchdogCycles = 200000;
  localparam int ProgressCycles = 1000;
  localparam int FailLimit = 30;
  localparam real RpcPeriod = 24.95;
  localparam real RpcPhase = 3.0;

  // clocks and inputs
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

  // outputs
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

  // case files, one spare word past the largest file to catch a wrong header
  logic [527:0] clk_lines [0:MaxClkLines+1];
  logic [79:0] rpc_lines [0:MaxRpcLines+1];
  logic [191:0] exp_lines [0:MaxCrossings+1];

  string test_name;
  real period_ns = 7.272;
  bit running = 1'b0;
  int clk_count;
  int rpc_count;
  int exp_count;
  int last_edge;
  int errors = 0;

  // expected candidates in output order
  int rank_edge [MaxRanks];
  int rank_crossing [MaxRanks];
  int rank_number [MaxRanks];
  int rank_total = 0;
  int rank_head = 0;
  int flag_head = 0;
  int checked_candidates = 0;
  int checked_flags = 0;

  // port model
  bit ready_before = 1'b0;
  bit accepted_one_ago = 1'b0;
  bit accepted_two_ago = 1'b0;
  int accepted_crossings = 0;
  int accepted_packets = 0;
  int dropped_words = 0;
  int measured_e0 [MaxCrossings];

  // reset tracking
  int low_run = 0;
  int high_run = 0;
  bit core_reset = 1'b0;
  bit armed = 1'b0;
  bit reset_edge = 1'b0;
  int release_edge = -10;
  int rpc_low_run = 0;
  int rpc_high_run = 0;
  logic rpc_rst_n_at_edge;

  // output history
  bit valid_before = 1'b0;
  int rank_before = 0;
  logic map_miss_before = 1'b0;
  logic rpc_ready_before = 1'b0;

  // latency and interval
  int latency_min = 0;
  int latency_max = 0;
  int latency_count = 0;
  int first_full_e0 = 0;
  int last_full_e0 = 0;

  // Count every error but stop printing at the limit, because $finish ends the run only after the current
  // time step.
  task automatic fail(string text);
    errors++;
    if (errors > FailLimit)
      return;
    $display("BENCH FAIL %s", text);
    if (errors == FailLimit) begin
      $display("BENCH FAIL run stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic logic [527:0] clk_line(int index);
    if (index < clk_count)
      return clk_lines[index + 1];
    return {1'b0, 1'b1, 1'b0, 1'b0, 524'd0};
  endfunction

  function automatic logic [79:0] rpc_line(int index);
    if (index < rpc_count)
      return rpc_lines[index + 1];
    return {2'b00, 1'b1, 1'b0, 12'd0, 64'd0};
  endfunction

  function automatic int exp_e0(int crossing);
    return int'(exp_lines[crossing + 1][191:172]);
  endfunction

  function automatic int exp_ranks(int crossing);
    return int'(exp_lines[crossing + 1][171:170]);
  endfunction

  function automatic logic [11:0] exp_tag(int crossing);
    return exp_lines[crossing + 1][152:141];
  endfunction

  function automatic logic [46:0] exp_record(int crossing, int rank);
    return exp_lines[crossing + 1][47 * rank +: 47];
  endfunction

  function automatic string crossing_text(int crossing, int rank);
    return $sformatf("crossing %0d (tag 0x%03h, E0 %0d) rank %0d", crossing, exp_tag(crossing),
                     exp_e0(crossing), rank);
  endfunction

  // read and check the case files
  task automatic load_cases(output bit loaded);
    string prefix;
    loaded = 1'b0;
    prefix = {"tests/cases/", test_name};
    foreach (clk_lines[i]) clk_lines[i] = '1;
    foreach (rpc_lines[i]) rpc_lines[i] = '1;
    foreach (exp_lines[i]) exp_lines[i] = '1;
    $readmemh({prefix, "_clk.hex"}, clk_lines);
    $readmemh({prefix, "_rpc.hex"}, rpc_lines);
    $readmemh({prefix, "_exp.hex"}, exp_lines);

    if (clk_lines[0] > 528'(MaxClkLines) || clk_lines[0] == 0) begin
      $display("BENCH FAIL %s_clk.hex: missing, or header count outside 1..%0d", prefix, MaxClkLines);
      return;
    end
    if (rpc_lines[0] > 80'(MaxRpcLines)) begin
      $display("BENCH FAIL %s_rpc.hex: missing, or header count above %0d", prefix, MaxRpcLines);
      return;
    end
    if (exp_lines[0] > 192'(MaxCrossings)) begin
      $display("BENCH FAIL %s_exp.hex: missing, or header count above %0d", prefix, MaxCrossings);
      return;
    end
    clk_count = int'(clk_lines[0]);
    rpc_count = int'(rpc_lines[0]);
    exp_count = int'(exp_lines[0]);

    // compare each header with the words that follow it
    if (clk_lines[clk_count] == '1 || clk_lines[clk_count + 1] != '1)
      fail($sformatf("%s_clk.hex: header says %0d lines, file length differs", prefix, clk_count));
    if ((rpc_count > 0 && rpc_lines[rpc_count] == '1) || rpc_lines[rpc_count + 1] != '1)
      fail($sformatf("%s_rpc.hex: header says %0d lines, file length differs", prefix, rpc_count));
    if ((exp_count > 0 && exp_lines[exp_count] == '1) || exp_lines[exp_count + 1] != '1)
      fail($sformatf("%s_exp.hex: header says %0d crossings, file length differs", prefix, exp_count));
    for (int line = 1; line <= clk_count; line++)
      if (clk_lines[line][527] !== 1'b0)
        fail($sformatf("%s_clk.hex: line %0d has bit 527 set or unknown", prefix, line - 1));
    for (int line = 1; line <= rpc_count; line++)
      if (rpc_lines[line][79:78] !== 2'b00)
        fail($sformatf("%s_rpc.hex: line %0d has bits 79:78 set or unknown", prefix, line - 1));
    loaded = errors == 0;
  endtask

  // list every expected candidate in output order
  task automatic build_schedule();
    int previous_e0;
    previous_e0 = -3;
    for (int crossing = 0; crossing < exp_count; crossing++) begin
      if (exp_lines[crossing + 1][165:153] !== '0)
        fail($sformatf("expected file: crossing %0d has unused bits set", crossing));
      if (exp_e0(crossing) < previous_e0 + 3)
        fail($sformatf("expected file: crossing %0d at E0 %0d is less than 3 edges after the previous one",
                       crossing, exp_e0(crossing)));
      previous_e0 = exp_e0(crossing);
      for (int rank = 0; rank < 3; rank++) begin
        logic [46:0] record;
        record = exp_record(crossing, rank);
        if (!record[46] && record != '0)
          fail($sformatf("expected file: %s has fields without found", crossing_text(crossing, rank)));
        if (rank < exp_ranks(crossing)) begin
          rank_edge[rank_total] = exp_e0(crossing) + OutputEdge + rank;
          rank_crossing[rank_total] = crossing;
          rank_number[rank_total] = rank;
          rank_total++;
        end
      end
    end
    last_edge = clk_count;
    if (rank_total > 0 && rank_edge[rank_total - 1] + 1 > last_edge)
      last_edge = rank_edge[rank_total - 1] + 1;
    if (exp_count > 0 && exp_e0(exp_count - 1) + FlagEdge + 1 > last_edge)
      last_edge = exp_e0(exp_count - 1) + FlagEdge + 1;
    last_edge += DrainCycles;
  endtask

  task automatic drive_link(int index);
    logic [527:0] word;
    word = clk_line(index);
    rst_n = word[526];
    link_valid = word[525];
    link_config = word[524];
    link_data = word[523:0];
  endtask

  task automatic drive_rpc(int index);
    logic [79:0] word;
    word = rpc_line(index);
    rpc_rst_n = word[77];
    rpc_in_valid = word[76];
    rpc_in_tag = word[75:64];
    rpc_in_hits = word[63:0];
  endtask

  // track the core reset, check stat_ready and the flags
  task automatic track_core_reset(int edge_index, logic line_rst_n);
    if (line_rst_n) begin
      high_run++;
      low_run = 0;
    end else begin
      low_run++;
      high_run = 0;
    end
    reset_edge = 1'b0;
    if (low_run == 2 && !core_reset) begin
      core_reset = 1'b1;
      reset_edge = 1'b1;
      armed = 1'b1;
      $display("BENCH edge %0d: core reset in effect", edge_index);
    end
    if (core_reset && high_run == 2) begin
      core_reset = 1'b0;
      release_edge = edge_index;
      $display("BENCH edge %0d: core reset released", edge_index);
    end
    if (!armed)
      return;
    if (core_reset || edge_index == release_edge) begin
      if ({stat_ready, stat_overrun, stat_map_miss} !== 3'b000)
        fail($sformatf("edge %0d: stat_ready %b, stat_overrun %b, stat_map_miss %b while the core is in reset",
                       edge_index, stat_ready, stat_overrun, stat_map_miss));
    end else if (stat_ready !== 1'b1) begin
      fail($sformatf("edge %0d: stat_ready is %b, expected high from edge %0d", edge_index, stat_ready,
                     release_edge + 1));
    end
  endtask

  // track the RPC path reset, check stat_rpc_ready
  task automatic track_rpc_reset(int edge_index, logic line_rst_n);
    if (line_rst_n && rpc_rst_n_at_edge === 1'b1) begin
      if (rpc_low_run > 0)
        $display("BENCH edge %0d: RPC path reset inputs released", edge_index);
      rpc_high_run++;
      rpc_low_run = 0;
    end else begin
      rpc_low_run++;
      rpc_high_run = 0;
    end
    if (!armed)
      return;

    // Allow two edges beyond the two synchronizer stages, one for the flip-flop that combines the resets and
    // one because rpc_rst_n may change in the time step of the clk edge.
    if (rpc_low_run >= 5 && stat_rpc_ready !== 1'b0)
      fail($sformatf("edge %0d: stat_rpc_ready is %b while the RPC path is in reset", edge_index,
                     stat_rpc_ready));
    if (rpc_high_run >= RpcReadyCycles && stat_rpc_ready !== 1'b1)
      fail($sformatf("edge %0d: stat_rpc_ready is %b %0d cycles after both resets were released",
                     edge_index, stat_rpc_ready, rpc_high_run));
    if (stat_map_miss === 1'b1 && map_miss_before === 1'b0 && rpc_ready_before !== 1'b1
        && stat_rpc_ready !== 1'b1)
      fail($sformatf("edge %0d: stat_map_miss set while stat_rpc_ready is low", edge_index));
  endtask

  // apply the link port rule, compare with the expected E0 edges
  task automatic track_port(int edge_index, logic offered, logic is_packet, logic [11:0] tag);
    bit accepted;
    bit dropped;
    accepted = offered === 1'b1 && ready_before && !reset_edge && !accepted_one_ago && !accepted_two_ago;
    dropped = offered === 1'b1 && ready_before && !reset_edge && !accepted;
    if (dropped) begin
      dropped_words++;
      if (stat_overrun !== 1'b1)
        fail($sformatf("edge %0d: word dropped for spacing, stat_overrun is %b", edge_index, stat_overrun));
    end
    if (accepted && edge_index == release_edge + 2)
      $display("BENCH edge %0d: word in the first cycle after reset accepted by the port rule", edge_index);
    if (accepted && is_packet)
      accepted_packets++;
    if (accepted && !is_packet) begin
      if (accepted_crossings >= exp_count)
        fail($sformatf("edge %0d: crossing with tag 0x%03h accepted by the port rule is not in the expected file",
                       edge_index, tag));
      else if (exp_e0(accepted_crossings) != edge_index)
        fail($sformatf("edge %0d: crossing %0d with tag 0x%03h accepted by the port rule, expected E0 %0d",
                       edge_index, accepted_crossings, tag, exp_e0(accepted_crossings)));
      else if (exp_tag(accepted_crossings) != tag)
        fail($sformatf("edge %0d: crossing %0d accepted with tag 0x%03h, expected tag 0x%03h", edge_index,
                       accepted_crossings, tag, exp_tag(accepted_crossings)));
      if (accepted_crossings < MaxCrossings)
        measured_e0[accepted_crossings] = edge_index;
      accepted_crossings++;
    end
    accepted_two_ago = accepted_one_ago;
    accepted_one_ago = accepted;
    ready_before = armed && stat_ready === 1'b1;
  endtask

  task automatic check_field(string where, string field, logic [11:0] got, logic [11:0] expected);
    if (got !== expected)
      fail($sformatf("%s field %s: got 0x%0h, expected 0x%0h", where, field, got, expected));
  endtask

  // compare one expected candidate with the output register
  task automatic check_candidate(int edge_index, int index);
    int crossing;
    int rank;
    logic [46:0] record;
    string where;
    crossing = rank_crossing[index];
    rank = rank_number[index];
    record = exp_record(crossing, rank);
    where = $sformatf("edge %0d %s", edge_index, crossing_text(crossing, rank));

    if (edge_index != rank_edge[index])
      fail($sformatf("%s field timing: seen at edge %0d, expected at edge %0d", where, edge_index,
                     rank_edge[index]));
    check_field(where, "cand_rank", 12'(cand_rank), 12'(rank));
    check_field(where, "cand_tag", cand_tag, exp_tag(crossing));

    // compare the record unless only the framing counts
    if (!exp_lines[crossing + 1][169]) begin
      check_field(where, "cand_found", 12'(cand_found), 12'(record[46]));
      check_field(where, "cand_inner", 12'(cand_inner), 12'(record[45:44]));
      check_field(where, "cand_outer", 12'(cand_outer), 12'(record[43:42]));
      check_field(where, "cand_quality", 12'(cand_quality), 12'(record[41:38]));
      check_field(where, "cand_confirm", 12'(cand_confirm), 12'(record[41]));
      check_field(where, "cand_position", cand_position, record[37:26]);
      check_field(where, "cand_slope", 12'(cand_slope), 12'(record[25:16]));
      check_field(where, "cand_bend", 12'(cand_bend), 12'(record[15:8]));
      check_field(where, "cand_momentum", 12'(cand_momentum), 12'(record[7:0]));
    end
    checked_candidates++;

    // measure the latency of complete crossings
    if (rank == 2 && exp_ranks(crossing) == 3 && crossing < accepted_crossings) begin
      int latency;
      latency = edge_index - measured_e0[crossing];
      if (latency_count == 0 || latency < latency_min)
        latency_min = latency;
      if (latency_count == 0 || latency > latency_max)
        latency_max = latency;
      if (latency_count == 0)
        first_full_e0 = measured_e0[crossing];
      last_full_e0 = measured_e0[crossing];
      latency_count++;
    end
  endtask

  // check the rules that hold in every cycle
  task automatic check_output_rules(int edge_index);
    string where;
    where = $sformatf("edge %0d", edge_index);
    if (cand_valid === 1'b1) begin
      int next_rank;
      next_rank = valid_before ? (rank_before + 1) % 3 : 0;
      if (cand_rank != 2'(next_rank))
        fail($sformatf("%s: cand_rank %0d breaks the sequence 0, 1, 2 (expected %0d)", where, cand_rank,
                       next_rank));
      if (cand_confirm !== cand_quality[3])
        fail($sformatf("%s: cand_confirm %b differs from cand_quality[3] %b", where, cand_confirm,
                       cand_quality[3]));
      if (cand_found === 1'b0 && {cand_inner, cand_outer, cand_quality, cand_confirm, cand_position, cand_slope,
                                  cand_bend, cand_momentum} !== '0)
        fail($sformatf("%s: candidate fields not 0 while cand_found is 0", where));
    end else if ({cand_found, cand_rank, cand_tag, cand_inner, cand_outer, cand_quality, cand_confirm,
                  cand_position, cand_slope, cand_bend, cand_momentum} !== '0) begin
      fail($sformatf("%s: cand_ outputs not 0 while cand_valid is 0 (found %b rank %0d tag 0x%03h quality 0x%h)",
                     where, cand_found, cand_rank, cand_tag, cand_quality));
    end
    valid_before = cand_valid === 1'b1;
    rank_before = int'(cand_rank);
  endtask

  task automatic check_outputs(int edge_index);
    if ($isunknown({cand_valid, cand_found, cand_rank, cand_tag, cand_inner, cand_outer, cand_quality,
                    cand_confirm, cand_position, cand_slope, cand_bend, cand_momentum, stat_ready,
                    stat_rpc_ready, stat_overrun, stat_map_miss}))
      fail($sformatf("edge %0d: an output is unknown after reset", edge_index));

    // drop candidates that never came
    while (rank_head < rank_total && rank_edge[rank_head] + LateLimit < edge_index) begin
      fail($sformatf("edge %0d %s field cand_valid: candidate missing, expected at edge %0d", edge_index,
                     crossing_text(rank_crossing[rank_head], rank_number[rank_head]), rank_edge[rank_head]));
      rank_head++;
    end

    if (cand_valid === 1'b1) begin
      if (rank_head < rank_total && rank_edge[rank_head] - LateLimit <= edge_index) begin
        check_candidate(edge_index, rank_head);
        rank_head++;
      end else begin
        fail($sformatf("edge %0d: unexpected candidate, rank %0d tag 0x%03h", edge_index, cand_rank, cand_tag));
      end
    end
    check_output_rules(edge_index);

    // check the sticky flags right after E14
    while (flag_head < exp_count && exp_e0(flag_head) + FlagEdge <= edge_index) begin
      if (exp_e0(flag_head) + FlagEdge == edge_index && !exp_lines[flag_head + 1][168]) begin
        if ({stat_overrun, stat_map_miss} !== exp_lines[flag_head + 1][167:166])
          fail($sformatf("edge %0d %s field stat_overrun,stat_map_miss: got %b%b, expected %b", edge_index,
                         crossing_text(flag_head, 2), stat_overrun, stat_map_miss,
                         exp_lines[flag_head + 1][167:166]));
        checked_flags++;
      end
      flag_head++;
    end
  endtask

  // check everything seen right after one clk edge
  task automatic observe(int edge_index);
    logic [527:0] word;
    word = clk_line(edge_index);
    track_core_reset(edge_index, word[526]);
    track_rpc_reset(edge_index, word[526]);
    track_port(edge_index, word[525], word[524], word[523:512]);
    if (armed)
      check_outputs(edge_index);
    map_miss_before = stat_map_miss;
    rpc_ready_before = stat_rpc_ready;
    if (edge_index > 0 && edge_index % ProgressCycles == 0)
      $display("BENCH edge %0d: %0d crossings accepted, %0d candidates checked, %0d errors", edge_index,
               accepted_crossings, checked_candidates, errors);
  endtask

  task automatic finish_run();
    if (accepted_crossings != exp_count)
      fail($sformatf("%0d crossings accepted by the port rule, the expected file has %0d", accepted_crossings,
                     exp_count));
    while (rank_head < rank_total) begin
      fail($sformatf("%s field cand_valid: candidate missing at the end of the run",
                     crossing_text(rank_crossing[rank_head], rank_number[rank_head])));
      rank_head++;
    end
    $display("BENCH %0d crossings, %0d packets and %0d dropped words by the port rule, %0d candidates and %0d flag pairs checked",
             accepted_crossings, accepted_packets, dropped_words, checked_candidates, checked_flags);

    if (latency_count == 0) begin
      fail("no crossing came out with three ranks, latency not measured");
    end else begin
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (test_name == "workload") begin
      if (latency_count < 2)
        fail("fewer than two complete crossings, interval not measured");
      else
        $display("FIGURE crossing_interval_cycles %0.3f",
                 real'(last_full_e0 - first_full_e0) / real'(latency_count - 1));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Drive clk and the link inputs. Outputs are read half a period after each edge, where they hold what
  // that edge registered.
  task automatic run_test();
    build_schedule();
    if (errors > 0) begin
      $display("BENCH FAIL test %s: expected file unusable", test_name);
      $finish;
      return;
    end
    $display("BENCH test %s: %0d clk lines, %0d rpc lines, %0d expected crossings, clk period %0.3f ns",
             test_name, clk_count, rpc_count, exp_count, period_ns);
    drive_link(0);
    running = 1'b1;

    for (int edge_index = 0; edge_index < last_edge; edge_index++) begin
      wait_until((edge_index + 0.5) * period_ns);
      rpc_rst_n_at_edge = rpc_rst_n;
      clk = 1'b1;
      wait_until((edge_index + 1.0) * period_ns);
      observe(edge_index);
      clk = 1'b0;
      drive_link(edge_index + 1);
    end
    finish_run();
  endtask

  // Test mode run
  // test_mode stays high for the whole run, so every internal reset follows rst_n without the synchronizers.
  // The run has no case files. Its crossings carry eight equal segments of slope 0 and all four hits, so
  // one entry of each table decides every pair, and the picks are pairs 0, 5 and 10.
  localparam int ModeResetCycles = 12;
  localparam int MapMissEdge = 6;
  localparam int FlagClearEdge = 5;
  localparam logic [2:0] InnerTables = 3'd1;
  localparam logic [2:0] OuterTables = 3'd2;
  localparam logic [2:0] CoefficientTables = 3'd3;
  localparam logic [2:0] MomentumTable = 3'd4;
  localparam logic [2:0] Registers = 3'd5;
  localparam logic [7:0] RunEnable = 8'd0;
  localparam logic [7:0] FlagClear = 8'd3;
  localparam logic [3:0] ModeBase = 4'd3;
  localparam logic [15:0] ModeMomentumEntry = 16'h5ac3;

  typedef struct {
    int edge_index;
    int rank;
    logic [11:0] tag;
    bit found;
  } mode_pick_t;

  bit rpc_from_cases = 1'b1;
  int mode_edge = 0;
  logic rst_n_at_mode_edge;
  mode_pick_t mode_picks [$];
  int drop_edges [$];
  int miss_edges [$];
  int clear_edges [$];
  bit overrun_expected = 1'b0;
  bit map_miss_expected = 1'b0;
  int mode_checked = 0;

  function automatic bit take_edge(ref int edges [$], input int edge_index);
    foreach (edges[i])
      if (edges[i] == edge_index) begin
        edges.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // compare the output register with the next expected pick
  task automatic check_mode_pick(int edge_index);
    mode_pick_t pick;
    string where;
    int pair_number;
    pick = mode_picks.pop_front();
    where = $sformatf("edge %0d test mode tag 0x%03h rank %0d", edge_index, pick.tag, pick.rank);
    pair_number = pick.found ? pick.rank : 0;
    check_field(where, "cand_rank", 12'(cand_rank), 12'(pick.rank));
    check_field(where, "cand_tag", cand_tag, pick.tag);
    check_field(where, "cand_found", 12'(cand_found), 12'(pick.found));
    check_field(where, "cand_inner", 12'(cand_inner), 12'(pair_number));
    check_field(where, "cand_outer", 12'(cand_outer), 12'(pair_number));
    check_field(where, "cand_quality", 12'(cand_quality), pick.found ? 12'(ModeBase) : 12'd0);
    check_field(where, "cand_position", cand_position, 12'd0);
    check_field(where, "cand_slope", 12'(cand_slope), 12'd0);
    check_field(where, "cand_bend", 12'(cand_bend), pick.found ? 12'(ModeMomentumEntry[15:8]) : 12'd0);
    check_field(where, "cand_momentum", 12'(cand_momentum), pick.found ? 12'(ModeMomentumEntry[7:0]) : 12'd0);
    mode_checked++;
  endtask

  // check what one clk edge registered in test mode
  task automatic observe_mode(int edge_index);
    if ($isunknown({cand_valid, cand_found, cand_rank, cand_tag, cand_inner, cand_outer, cand_quality,
                    cand_confirm, cand_position, cand_slope, cand_bend, cand_momentum, stat_ready,
                    stat_rpc_ready, stat_overrun, stat_map_miss}))
      fail($sformatf("edge %0d: an output is unknown in test mode", edge_index));

    // Require reset values at every edge that rst_n is low for, and the port open at every other edge.
    if (rst_n_at_mode_edge !== 1'b1) begin
      if ({stat_ready, stat_rpc_ready, stat_overrun, stat_map_miss, cand_valid, cand_found, cand_rank,
           cand_tag, cand_quality} !== '0)
        fail($sformatf("edge %0d: rst_n low in test mode, stat_ready %b stat_rpc_ready %b stat_overrun %b stat_map_miss %b cand_valid %b tag 0x%03h",
                       edge_index, stat_ready, stat_rpc_ready, stat_overrun, stat_map_miss, cand_valid,
                       cand_tag));
    end else begin
      if (stat_ready !== 1'b1 || stat_rpc_ready !== 1'b1)
        fail($sformatf("edge %0d: rst_n high in test mode, stat_ready %b stat_rpc_ready %b", edge_index,
                       stat_ready, stat_rpc_ready));

      // apply clears first, because a set at the same edge wins
      if (take_edge(clear_edges, edge_index)) begin
        overrun_expected = 1'b0;
        map_miss_expected = 1'b0;
      end
      if (take_edge(drop_edges, edge_index))
        overrun_expected = 1'b1;
      if (take_edge(miss_edges, edge_index))
        map_miss_expected = 1'b1;
      if ({stat_overrun, stat_map_miss} !== {overrun_expected, map_miss_expected})
        fail($sformatf("edge %0d field stat_overrun,stat_map_miss: got %b%b, expected %b%b", edge_index,
                       stat_overrun, stat_map_miss, overrun_expected, map_miss_expected));
    end

    while (mode_picks.size() > 0 && mode_picks[0].edge_index < edge_index) begin
      fail($sformatf("edge %0d: test mode tag 0x%03h rank %0d missing, expected at edge %0d", edge_index,
                     mode_picks[0].tag, mode_picks[0].rank, mode_picks[0].edge_index));
      void'(mode_picks.pop_front());
    end
    if (cand_valid === 1'b1) begin
      if (mode_picks.size() > 0 && mode_picks[0].edge_index == edge_index)
        check_mode_pick(edge_index);
      else
        fail($sformatf("edge %0d: unexpected candidate, rank %0d tag 0x%03h", edge_index, cand_rank, cand_tag));
    end
    check_output_rules(edge_index);
  endtask

  // Raise clk, check the outputs half a period later, then return the link to idle.
  task automatic mode_tick();
    wait_until((mode_edge + 0.5) * period_ns);
    rst_n_at_mode_edge = rst_n;
    clk = 1'b1;
    wait_until((mode_edge + 1.0) * period_ns);
    observe_mode(mode_edge);
    clk = 1'b0;
    link_valid = 1'b0;
    link_config = 1'b0;
    link_data = '0;
    mode_edge++;
  endtask

  task automatic mode_idle(int cycles);
    repeat (cycles)
      mode_tick();
  endtask

  function automatic logic [523:0] mode_crossing(logic [11:0] tag);
    logic [63:0] segment;
    logic [523:0] word;
    segment = '0;
    for (int layer = 0; layer < 4; layer++)
      segment[10*layer +: 10] = 10'(500 + layer);
    segment[43:40] = 4'hf;
    segment[53:44] = 10'd500;
    segment[61:54] = 8'd0;
    segment[63:62] = 2'd1;
    word = '0;
    for (int index = 0; index < 8; index++)
      word[64*index +: 64] = segment;
    word[523:512] = tag;
    return word;
  endfunction

  // present a crossing that the next edge must accept
  task automatic mode_send_crossing(logic [11:0] tag, bit found);
    link_valid = 1'b1;
    link_data = mode_crossing(tag);
    for (int rank = 0; rank < 3; rank++)
      mode_picks.push_back('{mode_edge + OutputEdge + rank, rank, tag, found});
    miss_edges.push_back(mode_edge + MapMissEdge);
    mode_tick();
  endtask

  // present a word that the next edge must ignore or drop
  task automatic mode_send_refused(logic [11:0] tag, bit dropped);
    link_valid = 1'b1;
    link_data = mode_crossing(tag);
    if (dropped)
      drop_edges.push_back(mode_edge);
    mode_tick();
  endtask

  task automatic mode_send_packet(logic [2:0] target, logic [7:0] addr, logic [63:0] data);
    link_valid = 1'b1;
    link_config = 1'b1;
    link_data[2:0] = target;
    link_data[15:8] = addr;
    link_data[127:64] = data;
    if (target == Registers && addr == FlagClear)
      clear_edges.push_back(mode_edge + FlagClearEdge);
    mode_tick();
    mode_idle(2);
  endtask

  // Assert rst_n between edges. Outputs due at later edges are discarded with the crossings in flight.
  task automatic mode_reset(bit with_rpc);
    rst_n = 1'b0;
    if (with_rpc)
      rpc_rst_n = 1'b0;
    mode_picks.delete();
    drop_edges.delete();
    miss_edges.delete();
    clear_edges.delete();
    overrun_expected = 1'b0;
    map_miss_expected = 1'b0;
    $display("BENCH edge %0d: rst_n asserted in test mode", mode_edge);
    mode_idle(ModeResetCycles);
  endtask

  // Release rst_n. The next edge raises stat_ready and ignores a word, and the one after accepts it.
  task automatic mode_release(logic [11:0] tag, bit found);
    rst_n = 1'b1;
    rpc_rst_n = 1'b1;
    $display("BENCH edge %0d: rst_n released in test mode", mode_edge);
    mode_send_refused(tag - 12'd1, 1'b0);
    mode_send_crossing(tag, found);
    $display("BENCH edge %0d: crossing 0x%03h in the first cycle after reset accepted", mode_edge - 1, tag);
    mode_idle(OutputEdge + 3);
  endtask

  task automatic run_test_mode();
    logic [63:0] coefficient_entry;
    int first_e0;
    test_mode = 1'b1;
    rpc_from_cases = 1'b0;
    running = 1'b1;
    $display("BENCH test %s: test_mode high, rst_n pulses of %0d cycles, clk period %0.3f ns", test_name,
             ModeResetCycles, period_ns);

    // reset both domains from the start
    mode_reset(1'b1);
    mode_release(12'h101, 1'b0);

    // load one entry of each table and set run_enable
    mode_send_packet(InnerTables, 8'd0, {32'd0, 6'sd4, -6'sd4, 10'sd100, -10'sd100});
    mode_send_packet(OuterTables, 8'd0, {32'd0, 6'sd4, -6'sd4, 10'sd100, -10'sd100});
    coefficient_entry = '0;
    coefficient_entry[38:36] = ModeBase[2:0];
    mode_send_packet(CoefficientTables, 8'hff, coefficient_entry);
    mode_send_packet(MomentumTable, 8'd0, 64'(ModeMomentumEntry));
    mode_send_packet(Registers, RunEnable, 64'd1);
    mode_send_packet(Registers, FlagClear, 64'd0);
    mode_idle(OutputEdge);

    // find candidates, drop a word for spacing
    mode_send_crossing(12'h102, 1'b1);
    mode_send_refused(12'h1ff, 1'b1);
    mode_idle(1);
    mode_send_crossing(12'h103, 1'b1);
    mode_idle(OutputEdge + 3);
    if (!overrun_expected || !map_miss_expected)
      fail("test mode: the flags were not both set before the reset");

    // Reset in mid-traffic after the first rank of tag 0x104, with tag 0x105 three cycles behind.
    first_e0 = mode_edge;
    mode_send_crossing(12'h104, 1'b1);
    mode_idle(2);
    mode_send_crossing(12'h105, 1'b1);
    mode_idle(first_e0 + OutputEdge + 1 - mode_edge);
    mode_reset(1'b0);

    // run_enable is clear again, the tables are kept
    mode_release(12'h106, 1'b0);
    mode_send_packet(Registers, RunEnable, 64'd1);
    mode_send_crossing(12'h107, 1'b1);
    mode_idle(OutputEdge + 3);

    if (mode_picks.size() > 0)
      fail($sformatf("test mode: %0d candidates missing at the end of the run", mode_picks.size()));
    $display("BENCH test mode: %0d candidates checked over %0d edges", mode_checked, mode_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // start the run
  initial begin
    bit loaded;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end else begin
      void'($value$plusargs("period_ns=%f", period_ns));
      if (test_name == "test_mode_reset") begin
        run_test_mode();
      end else begin
        load_cases(loaded);
        if (loaded) begin
          run_test();
        end else begin
          $display("BENCH FAIL test %s: case files unusable", test_name);
          $finish;
        end
      end
    end
  end

  // drive rpc_clk and the RPC inputs
  initial begin
    wait (running);
    for (int index = 0; ; index++) begin
      wait_until(index * RpcPeriod + RpcPhase);
      rpc_clk = 1'b0;
      if (rpc_from_cases)
        drive_rpc(index);
      wait_until((index + 0.5) * RpcPeriod + RpcPhase);
      rpc_clk = 1'b1;
    end
  end

  // stop a run that never ends
  initial begin
    wait (running);
    wait_until(WatchdogCycles * period_ns);
    $display("BENCH FAIL watchdog: run not finished after %0d clk cycles", WatchdogCycles);
    $finish;
  end

endmodule
