// Menton-FSC top-level testbench

`timescale 1ns / 1ps

module menton_fsc_tb;
  import fsc_reference::*;
  import fsc_bench::*;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;
  logic         cmd_valid [4];
  logic [95:0]  cmd_data [4];
  wire          cmd_ready [4];
  wire          rsp_valid [4];
  wire  [63:0]  rsp_data [4];
  wire  [7:0]   rsp_tag [4];
  wire  [3:0]   rsp_status [4];
  wire          mem_req_valid;
  wire          mem_req_write;
  wire          mem_req_last;
  wire  [4:0]   mem_req_id;
  wire  [27:0]  mem_req_addr;
  wire  [255:0] mem_req_data;
  logic         mem_req_ready = 1'b0;
  logic         mem_fill_valid = 1'b0;
  logic [4:0]   mem_fill_id = 5'd0;
  logic         mem_fill_last = 1'b0;
  logic [255:0] mem_fill_data = 256'd0;
  wire          mem_fill_ready;

  menton_fsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd0_valid     (cmd_valid[0]),
    .cmd0_data      (cmd_data[0]),
    .cmd0_ready     (cmd_ready[0]),
    .cmd1_valid     (cmd_valid[1]),
    .cmd1_data      (cmd_data[1]),
    .cmd1_ready     (cmd_ready[1]),
    .cmd2_valid     (cmd_valid[2]),
    .cmd2_data      (cmd_data[2]),
    .cmd2_ready     (cmd_ready[2]),
    .cmd3_valid     (cmd_valid[3]),
    .cmd3_data      (cmd_data[3]),
    .cmd3_ready     (cmd_ready[3]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_data      (rsp_data[0]),
    .rsp0_tag       (rsp_tag[0]),
    .rsp0_status    (rsp_status[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_data      (rsp_data[1]),
    .rsp1_tag       (rsp_tag[1]),
    .rsp1_status    (rsp_status[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_data      (rsp_data[2]),
    .rsp2_tag       (rsp_tag[2]),
    .rsp2_status    (rsp_status[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_data      (rsp_data[3]),
    .rsp3_tag       (rsp_tag[3]),
    .rsp3_status    (rsp_status[3]),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_last   (mem_req_last),
    .mem_req_id     (mem_req_id),
    .mem_req_addr   (mem_req_addr),
    .mem_req_data   (mem_req_data),
    .mem_req_ready  (mem_req_ready),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_last  (mem_fill_last),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_ready (mem_fill_ready)
  );

  // Run settings
  string            test_name;
  string            revision;
  int               seed;
  bit               trace;
  bit               keep_going;
  real              period_ns;
  longint           watchdog_cycles;

  // Bench state
  backing_memory    memory;
  scoreboard        board;
  memory_controller controller;
  port_driver       drivers [4];
  traffic_generator traffic;
  longint           cycle = -1;
  bit               rst_previous = 1'b1;
  longint           reset_edge = -1;
  bit               reset_applied = 1'b1;
  bit               in_reset = 1'b1;
  longint           release_edge = -1;
  bit               ready_risen [5];
  bit               outputs_checked = 1'b0;
  bit               ready_low_seen [4];
  longint           stalled_cycles [4];
  bit               finished = 1'b0;
  int               fresh_serial = 0;

  // Reference trace of the workload run
  string            trace_file = "tests/cases/workload_trace.txt";
  bit               trace_check = 1'b0;
  int               trace_index = 0;
  longint           reference_cycle [$];
  int               reference_port [$];
  bit [7:0]         reference_tag [$];
  bit [63:0]        reference_data [$];
  bit [3:0]         reference_status [$];

  // Clock
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    while (!finished) begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // End of a run: the clock stops, so the simulation ends with this verdict as its last line
  task automatic finish_run(string reason);
    int count, worst, late;
    if (finished) return;
    finished = 1;
    $display("bench: %0d commands, %0d responses, %0d status checks, %0d word checks, %0d meter times, %0d writeback words (%0d unresolved after a reset)",
             board.commands.size(), board.responses, board.status_checks, board.data_checks, board.meter_checks,
             board.writeback_checks, board.writeback_unresolved);
    $display("bench: %0d fill requests, %0d fills, %0d writebacks, %0d commands dropped by reset, at most %0d orders a word",
             controller.fill_requests, controller.fills, controller.writebacks, board.dropped_commands, board.max_states);
    $display("bench: statistics reads %0d exact, %0d during traffic", board.config_exact_reads, board.config_loose_reads);
    $display("FIGURE cycles %0d", cycle);
    if (reason == "" && board.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", board.error_count);
      $display("BENCH FAIL %s", reason != "" ? reason : board.first_error);
    end
  endtask

  // Sample every port at each edge, then drive the next cycle
  always @(posedge clk) begin
    bit reset_now;
    cycle++;
    reset_now = !rst_n;

    // Reset edges
    if (reset_now && rst_previous) begin
      reset_edge = cycle;
      reset_applied = 0;
    end
    if (reset_now) in_reset = 1;
    if (reset_edge >= 0 && !reset_applied && cycle >= reset_edge + 3) begin
      board.reset_logic(cycle);
      reset_applied = 1;
    end
    if (!reset_now && rst_previous == 1'b0) begin
      release_edge = cycle;
      in_reset = 0;
      board.reset_released(cycle);
      for (int i = 0; i < 5; i++) ready_risen[i] = 0;
    end

    // Every ready and mem_req_valid low from the first retiming register
    if (rst_previous == 1'b0 && cycle > 0) begin
      for (int p = 0; p < 4; p++)
        if (cmd_ready[p] !== 1'b0)
          board.fail($sformatf("reset: cmd%0d_ready is %b at cycle %0d, %0d cycles after rst_n was sampled low",
                               p, cmd_ready[p], cycle, cycle - reset_edge));
      if (mem_fill_ready !== 1'b0)
        board.fail($sformatf("reset: mem_fill_ready is %b at cycle %0d, %0d cycles after rst_n was sampled low",
                             mem_fill_ready, cycle, cycle - reset_edge));
      if (mem_req_valid !== 1'b0)
        board.fail($sformatf("reset: mem_req_valid is %b at cycle %0d, %0d cycles after rst_n was sampled low",
                             mem_req_valid, cycle, cycle - reset_edge));
    end

    // Readies rise within four cycles of the release
    if (release_edge >= 0 && cycle > release_edge && cycle <= release_edge + 4) begin
      for (int p = 0; p < 4; p++) if (cmd_ready[p] === 1'b1) ready_risen[p] = 1;
      if (mem_fill_ready === 1'b1) ready_risen[4] = 1;
      if (cycle == release_edge + 4 && !reset_now)
        for (int i = 0; i < 5; i++)
          if (!ready_risen[i])
            board.fail($sformatf("reset: %s still low four cycles after the release at cycle %0d",
                                 i < 4 ? $sformatf("cmd%0d_ready", i) : "mem_fill_ready", release_edge));
    end
    for (int p = 0; p < 4; p++) begin
      if (!reset_now && cmd_ready[p] === 1'b0) ready_low_seen[p] = 1;
      if (!reset_now && cmd_valid[p] && cmd_ready[p] !== 1'b1) stalled_cycles[p]++;
    end

    // No unknown output once the first reset has acted
    if (reset_applied && reset_edge >= 0) outputs_checked = 1;
    if (outputs_checked) check_known();

    // Responses, once the first reset has reached the logic
    for (int p = 0; p < 4; p++) begin
      if (!outputs_checked) begin
      end else if (rsp_valid[p] === 1'b1) begin
        if (trace && release_edge >= 0)
          $display("TRACE %0d %0d %02h %016h %1h", cycle - release_edge, p, rsp_tag[p], rsp_data[p], rsp_status[p]);
        if (trace_check) compare_trace(p);
        if (reset_applied && in_reset)
          board.fail($sformatf("response on port %0d at cycle %0d, %0d cycles after rst_n was sampled low",
                               p, cycle, cycle - reset_edge));
        else
          board.response(p, rsp_data[p], rsp_tag[p], rsp_status[p], cycle);
      end else if (outputs_checked && (rsp_data[p] !== 64'd0 || rsp_tag[p] !== 8'd0 || rsp_status[p] !== 4'd0)) begin
        board.fail($sformatf("port %0d: response fields not zero at cycle %0d while rsp%0d_valid is low", p, cycle, p));
      end
    end

    // Memory controller
    controller.step(cycle, reset_now, outputs_checked && rst_previous && mem_req_valid === 1'b1, mem_req_write, mem_req_last,
                    mem_req_id, mem_req_addr, mem_req_data, outputs_checked && rst_previous && mem_fill_ready === 1'b1);
    mem_req_ready <= controller.req_ready;
    mem_fill_valid <= controller.fill_valid;
    mem_fill_id <= controller.fill_id;
    mem_fill_last <= controller.fill_valid & controller.fill_last;
    mem_fill_data <= controller.fill_data;

    // Engines
    for (int p = 0; p < 4; p++) begin
      drivers[p].step(cycle, cmd_ready[p] === 1'b1 && !reset_now);
      cmd_valid[p] <= drivers[p].valid;
      cmd_data[p] <= drivers[p].data;
    end

    rst_previous = !reset_now;
    if (cycle >= watchdog_cycles) finish_run($sformatf("watchdog: run still going at cycle %0d", cycle));
    if (board.error_count > 0 && !keep_going) finish_run("");
  end

  // Read the reference trace: cycle since the reset release, port, tag, data, status
  function automatic void load_trace();
    int file, fields;
    string text;
    longint cycle_value;
    int port_value;
    bit [7:0] tag_value;
    bit [63:0] data_value;
    bit [3:0] status_value;
    file = $fopen(trace_file, "r");
    if (file == 0) begin
      board.fail($sformatf("workload: reference trace %s not found", trace_file));
      return;
    end
    while (!$feof(file)) begin
      if ($fgets(text, file) == 0) break;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      fields = $sscanf(text, "%d %d %h %h %h", cycle_value, port_value, tag_value, data_value, status_value);
      if (fields != 5) begin
        board.fail($sformatf("workload: unreadable line in %s: %s", trace_file, text));
        break;
      end
      reference_cycle.push_back(cycle_value);
      reference_port.push_back(port_value);
      reference_tag.push_back(tag_value);
      reference_data.push_back(data_value);
      reference_status.push_back(status_value);
    end
    $fclose(file);
    if (reference_cycle.size() == 0) board.fail($sformatf("workload: reference trace %s is empty", trace_file));
    $display("workload: %0d responses in the reference trace %s", reference_cycle.size(), trace_file);
  endfunction

  // Each response against the reference trace, in order and cycle for cycle
  function automatic void compare_trace(int p);
    if (trace_index >= reference_cycle.size()) begin
      board.fail($sformatf("workload: response %0d at cycle %0d beyond the %0d of the reference trace",
                           trace_index + 1, cycle - release_edge, reference_cycle.size()));
    end else if (reference_cycle[trace_index] != cycle - release_edge || reference_port[trace_index] != p
                 || reference_tag[trace_index] != rsp_tag[p] || reference_data[trace_index] != rsp_data[p]
                 || reference_status[trace_index] != rsp_status[p]) begin
      board.fail($sformatf("workload: response %0d differs from the reference trace: expected cycle %0d port %0d tag %02h data %016h status %1h, seen cycle %0d port %0d tag %02h data %016h status %1h",
                           trace_index + 1, reference_cycle[trace_index], reference_port[trace_index],
                           reference_tag[trace_index], reference_data[trace_index], reference_status[trace_index],
                           cycle - release_edge, p, rsp_tag[p], rsp_data[p], rsp_status[p]));
    end
    trace_index++;
  endfunction

  // Outputs that carry values in function
  function automatic void check_known();
    for (int p = 0; p < 4; p++)
      if ($isunknown({cmd_ready[p], rsp_valid[p], rsp_data[p], rsp_tag[p], rsp_status[p]}))
        board.fail($sformatf("unknown value on command or response port %0d at cycle %0d", p, cycle));
    if ($isunknown({mem_req_valid, mem_fill_ready}))
      board.fail($sformatf("unknown mem_req_valid or mem_fill_ready at cycle %0d", cycle));
    if (mem_req_valid === 1'b1 && $isunknown({mem_req_write, mem_req_last, mem_req_id, mem_req_addr}))
      board.fail($sformatf("unknown request fields at cycle %0d", cycle));
    if (mem_req_valid === 1'b1 && mem_req_write === 1'b1 && $isunknown(mem_req_data))
      board.fail($sformatf("unknown writeback data at cycle %0d", cycle));
  endfunction

  // Helpers for the test sequences, which act at falling edges
  function automatic longint soon(int offset = 0);
    return cycle + 2 + offset;
  endfunction

  function automatic command_item issue(int port, bit [2:0] opcode, bit [27:0] line, bit [2:0] word,
                                        bit [53:0] operand, longint at = 0, int expect_hit = -1,
                                        int expect_latency = -1);
    return drivers[port].push(make_command(opcode, 0, line, word, operand), at, expect_hit, expect_latency);
  endfunction

  function automatic bit [27:0] fresh(int bank, int set);
    fresh_serial++;
    return line_at(2'(bank), 5'(set), 21'(21'h08_0000 + fresh_serial * 3));
  endfunction

  function automatic bit drivers_idle();
    for (int p = 0; p < 4; p++) if (!drivers[p].idle()) return 0;
    return 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_answered(string what, int limit = 3000);
    int waited = 0;
    while (!(board.outstanding == 0 && drivers_idle()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      board.fail($sformatf("%s: %0d commands still unanswered after %0d cycles", what, board.outstanding, limit));
  endtask

  task automatic wait_quiet(string what, int limit = 3000);
    int waited = 0;
    wait_answered(what, limit);
    while (!controller.idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) board.fail($sformatf("%s: link still busy after %0d cycles", what, limit));
    wait_cycles(20);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic expect_taken(command_item item, longint at, string what);
    if (item.taken != at)
      board.fail($sformatf("stimulus of %s: command taken at cycle %0d, planned for %0d", what, item.taken, at));
  endtask

  task automatic expect_hit_status(command_item item, bit hit, string what);
    if (item.id < 0 || !board.commands[item.id].answered)
      board.fail($sformatf("%s: command not answered", what));
    else if (board.commands[item.id].hit() != hit)
      board.fail($sformatf("%s: expected a %s: %s", what, hit ? "hit" : "miss", board.commands[item.id].describe()));
  endtask

  // Load a line clean with one read and wait for it
  task automatic load_line(bit [27:0] line, int port = 0);
    void'(issue(port, OP_READ, line, 0, 0));
    wait_answered("load line");
  endtask

  task automatic reset_block(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  function automatic int writebacks_of(bit [27:0] line);
    int count = 0;
    foreach (controller.writeback_lines[i]) if (controller.writeback_lines[i] == line) count++;
    return count;
  endfunction

  // Hits that keep a port busy, and the longest wait of a replay behind them
  localparam int STREAM_LENGTH = 160;
  localparam int REPLAY_WAIT_LIMIT = 48;

  // Runs
  // Sustained workload: four commands a cycle over four banks, three updates a packet
  task automatic run_workload();
    longint window_start, window_end, quiet_start, quiet_end;
    int warm_commands;
    longint bank_commands [4];
    longint window_commands, window_data, window_misses;
    real slowest, figure, miss_rate;
    int count, worst, late, quiet_count, quiet_worst;
    watchdog_cycles = 20000;
    traffic = new(TRAFFIC_WORKLOAD, 64'(seed) * 977 + 5);
    traffic.build_working_set(28, 4);
    traffic.cold_ppm = 1500;
    controller.ready_percent = 90;
    controller.latency_min = 24;
    controller.latency_max = 80;
    for (int p = 0; p < 4; p++) drivers[p].traffic = traffic;

    // The run of the first seed must repeat the reference trace, unless it is making a new one
    if (seed == 1 && !trace) begin
      load_trace();
      trace_check = board.error_count == 0;
    end

    // Warm-up: every working line and two lines of each cold set, then a pause so that
    // no response of the warm-up is still queued at a port
    traffic.enabled = 1;
    while (!traffic.warm_done()) @(negedge clk);
    warm_commands = board.commands.size();
    traffic.enabled = 0;
    wait_answered("workload warm-up");
    traffic.warmed = 1;
    $display("workload: warm-up of %0d commands answered at cycle %0d", warm_commands, cycle);

    // Measured window
    traffic.enabled = 1;
    window_start = cycle + 100;
    window_end = window_start + 6000;
    wait_until(window_start);
    for (int p = 0; p < 4; p++) stalled_cycles[p] = 0;
    wait_until(window_end);
    $display("workload: commands held by a low ready in the window: %0d, %0d, %0d and %0d cycles on ports 0 to 3",
             stalled_cycles[0], stalled_cycles[1], stalled_cycles[2], stalled_cycles[3]);
    traffic.enabled = 0;
    wait_answered("workload drain");

    // The same traffic without fresh lines, where every hit is uncontended
    traffic.cold_ppm = 0;
    traffic.enabled = 1;
    quiet_start = cycle + 20;
    quiet_end = quiet_start + 600;
    wait_until(quiet_end);
    traffic.enabled = 0;
    wait_answered("workload latency drain");

    // Served commands of each bank and misses in the window
    for (int b = 0; b < 4; b++) bank_commands[b] = 0;
    window_commands = 0;
    window_data = 0;
    window_misses = 0;
    foreach (board.commands[i]) begin
      command_record record = board.commands[i];
      if (record.taken < window_start || record.taken >= window_end) continue;
      bank_commands[bank_of(record.command.line)]++;
      window_commands++;
      if (record.is_data()) begin
        window_data++;
        if (record.answered && !record.hit()) window_misses++;
      end
    end
    slowest = 1.0e9;
    for (int b = 0; b < 4; b++) begin
      real rate = real'(bank_commands[b]) / real'(window_end - window_start);
      $display("workload: bank %0d served %0d commands, %0.4f a cycle", b, bank_commands[b], rate);
      if (rate < slowest) slowest = rate;
    end
    figure = slowest * 900.0;
    miss_rate = 100.0 * real'(window_misses) / real'(window_data);
    $display("workload: miss rate %0.3f%% (%0d of %0d commands in the window), %0d fresh-line packets in the run",
             miss_rate, window_misses, window_data, traffic.cold_packets);
    board.hit_latency(window_start, window_end, count, worst, late);

    // Without misses every hit is uncontended: one command a cycle for each bank and each port
    quiet_count = 0;
    quiet_worst = 0;
    foreach (board.commands[i]) begin
      command_record record = board.commands[i];
      if (record.taken < quiet_start || record.taken >= quiet_end) continue;
      if (!record.hit()) board.fail($sformatf("workload: miss in the phase without misses: %s", record.describe()));
      quiet_count++;
      if (record.answered_at - record.taken > quiet_worst) quiet_worst = int'(record.answered_at - record.taken);
    end
    $display("workload: %0d uncontended hits in the window, longest %0d cycles; %0d after it without misses, longest %0d cycles",
             count, worst, quiet_count, quiet_worst);
    if (quiet_worst > worst) worst = quiet_worst;
    $display("FIGURE bank_mcmd_per_s %0.1f", figure);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (figure < 893.0) board.fail($sformatf("workload: slowest bank serves %0.1f M commands/s, below 893", figure));
    if (miss_rate >= 0.8) board.fail($sformatf("workload: miss rate %0.3f%% not under 0.8%%", miss_rate));
    if (quiet_count < 1000) board.fail($sformatf("workload: only %0d uncontended hits to measure the latency", quiet_count));
    if (worst != HIT_LATENCY) board.fail($sformatf("workload: uncontended hit latency %0d, not %0d", worst, HIT_LATENCY));
    begin
      int byte_adds = 0;
      int flagged = 0;
      foreach (board.commands[i])
        if (board.commands[i].command.opcode == OP_BYTE_ADD && board.commands[i].answered) begin
          byte_adds++;
          if (board.commands[i].status[STATUS_OVERFLOW]) flagged++;
        end
      $display("workload: %0d byte adds, %0d with status bit 3", byte_adds, flagged);
    end
    if (trace_check)
      $display("workload: %0d responses so far match the reference trace cycle for cycle", trace_index);
  endtask

  // Hashed banks without spreading
  task automatic run_hashed();
    longint window_start, window_end;
    longint bank_commands [4];
    real slowest, mean;
    int warm_commands;
    watchdog_cycles = 12000;
    traffic = new(TRAFFIC_HASHED, 64'(seed) * 131 + 7);
    traffic.build_working_set(16, 0);
    controller.ready_percent = 90;
    controller.latency_min = 24;
    controller.latency_max = 80;
    for (int p = 0; p < 4; p++) drivers[p].traffic = traffic;
    traffic.enabled = 1;
    while (!traffic.warm_done()) @(negedge clk);
    warm_commands = board.commands.size();
    begin
      bit done = 0;
      while (!done) begin
        @(negedge clk);
        done = 1;
        for (int i = 0; i < warm_commands; i++) if (!board.commands[i].answered) done = 0;
      end
    end
    traffic.warmed = 1;
    window_start = cycle + 100;
    window_end = window_start + 2500;
    wait_until(window_end);
    traffic.enabled = 0;
    wait_answered("hashed drain");
    for (int b = 0; b < 4; b++) bank_commands[b] = 0;
    foreach (board.commands[i])
      if (board.commands[i].taken >= window_start && board.commands[i].taken < window_end)
        bank_commands[bank_of(board.commands[i].command.line)]++;
    slowest = 1.0e9;
    mean = 0;
    for (int b = 0; b < 4; b++) begin
      real rate = real'(bank_commands[b]) / real'(window_end - window_start);
      mean += rate / 4.0;
      if (rate < slowest) slowest = rate;
    end
    $display("hashed: %0.3f commands a bank a cycle on average, slowest bank %0.3f (%0.1f M commands/s), no target",
             mean, slowest, slowest * 900.0);
  endtask

  // Random traffic with misses, evictions, out-of-order fills and backpressure
  task automatic run_random();
    int sets_per_bank, lines_per_set, traffic_cycles;
    watchdog_cycles = 30000;
    traffic = new(TRAFFIC_RANDOM, 64'(seed) * 7919 + 3);
    case (seed)
      2: begin
        sets_per_bank = 2;
        lines_per_set = 4;
        traffic.offer_percent = 90;
        controller.ready_percent = 25;
        controller.latency_min = 1;
        controller.latency_max = 300;
        controller.fill_percent = 60;
        traffic_cycles = 3000;
      end
      3: begin
        sets_per_bank = 6;
        lines_per_set = 3;
        traffic.offer_percent = 100;
        traffic.repeat_percent = 50;
        controller.ready_percent = 80;
        controller.latency_min = 10;
        controller.latency_max = 40;
        traffic_cycles = 3000;
      end
      default: begin
        sets_per_bank = 2;
        lines_per_set = 3;
        traffic.offer_percent = 60;
        controller.ready_percent = 60;
        controller.latency_min = 4;
        controller.latency_max = 120;
        controller.fill_percent = 80;
        traffic_cycles = 3500;
      end
    endcase
    if (traffic.repeat_percent == 0) traffic.repeat_percent = 30;
    traffic.config_percent = 3;
    traffic.error_percent = 2;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < sets_per_bank; s++)
        for (int l = 0; l < lines_per_set; l++)
          traffic.pool.push_back(fresh(b, 3 + 5 * s));
    $display("random: %0d lines over %0d sets of each bank, request ready %0d%%, fill latency %0d to %0d",
             traffic.pool.size(), sets_per_bank, controller.ready_percent, controller.latency_min, controller.latency_max);
    for (int p = 0; p < 4; p++) begin
      drivers[p].traffic = traffic;
      drivers[p].withdraw_percent = 10;
    end
    traffic.enabled = 1;
    for (int step = 0; step < traffic_cycles / 500; step++) begin
      wait_cycles(500);
      $display("random: cycle %0d, %0d commands, %0d fills, %0d writebacks", cycle, board.commands.size(),
               controller.fills, controller.writebacks);
    end
    traffic.enabled = 0;
    wait_answered("random drain", 5000);
    if (controller.writebacks == 0) board.fail("random: no dirty eviction took place");
  endtask
  // Operands that exercise every opcode
  function automatic bit [53:0] operand_for(bit [2:0] opcode, random_source random);
    bit [3:0] shift;
    bit [31:0] burst, value;
    bit [15:0] length;
    bit [7:0] mask;
    case (opcode)
      OP_ADD:      return 54'(random.next());
      OP_BYTE_ADD: return 54'(random.below(65536));
      OP_METER: begin
        shift = 4'(random.below(6));
        burst = 32'(random.range(100, 100000));
        length = 16'(random.range(1, 4000));
        return meter_operand(shift, burst, length);
      end
      OP_WRITE: begin
        mask = 8'(random.next());
        value = 32'(random.next());
        return write_operand(mask, value);
      end
      default:     return 54'd0;
    endcase
  endfunction

  // Same-word updates at distances 1 to 3, and read-then-meter (R6)
  task automatic run_forward();
    random_source random = new(64'(seed) * 4099 + 11);
    bit [2:0] firsts [$] = '{OP_ADD, OP_ADD, OP_BYTE_ADD, OP_WRITE, OP_ADD, OP_METER, OP_ADD, OP_WRITE, OP_METER,
                            OP_READ, OP_METER, OP_METER, OP_READ, OP_WRITE, OP_BYTE_ADD, OP_METER};
    bit [2:0] seconds [$] = '{OP_ADD, OP_BYTE_ADD, OP_ADD, OP_ADD, OP_WRITE, OP_METER, OP_METER, OP_METER, OP_READ,
                             OP_METER, OP_ADD, OP_WRITE, OP_READ, OP_WRITE, OP_METER, OP_BYTE_ADD};
    bit [27:0] line = fresh(0, 1);
    bit [27:0] other = fresh(0, 2);
    watchdog_cycles = 12000;
    load_line(line);
    load_line(other);

    // Pairs of commands on one word
    foreach (firsts[i])
      for (int distance = 1; distance <= 3; distance++) begin
        longint t = soon(2);
        bit [2:0] word = 3'(i % 7);
        int second_port = (i + distance) % 4;
        command_item first = issue(0, firsts[i], line, word, operand_for(firsts[i], random), t, 1, HIT_LATENCY);
        command_item second = issue(second_port, seconds[i], line, word, operand_for(seconds[i], random), t + distance, 1,
                                    HIT_LATENCY);
        wait_answered("forward pair");
        expect_taken(first, t, "forward pair");
        expect_taken(second, t + distance, "forward pair");
      end
    $display("forward: %0d pairs at distances 1 to 3 done at cycle %0d", firsts.size() * 3, cycle);

    // Runs of four on one word from four ports, and interleaved words
    for (int round = 0; round < 12; round++) begin
      longint t = soon(2);
      bit [2:0] word = 3'(round % 4);
      command_item items [$];
      for (int k = 0; k < 4; k++) begin
        bit [2:0] opcode;
        opcode = 3'(random.below(5));
        items.push_back(issue(k, opcode, line, round % 3 == 2 ? 3'(word + k % 2) : word, operand_for(opcode, random),
                              t + k, 1, HIT_LATENCY));
      end
      wait_answered("forward run");
      foreach (items[k]) expect_taken(items[k], t + k, "forward run");
    end

    // Read, then meter one to three cycles later, with 1,000 cycles of credit
    for (int distance = 1; distance <= 3; distance++) begin
      longint t = soon(2);
      longint meter_at = t + 10 + distance;
      bit [31:0] meter_now = 32'(meter_at + TAG_STAGE - release_edge);
      command_item read, meter;
      void'(issue(0, OP_WRITE, line, 7, write_operand(8'h0F, meter_now - 1000), t, 1, HIT_LATENCY));
      void'(issue(0, OP_WRITE, line, 7, write_operand(8'hF0, 100), t + 1, 1, HIT_LATENCY));
      read = issue(2, OP_READ, line, 7, 0, t + 10, 1, HIT_LATENCY);
      meter = issue(3, OP_METER, line, 7, meter_operand(0, 100000, 500), meter_at, 1, HIT_LATENCY);
      wait_answered("read then meter");
      expect_taken(meter, meter_at, "read then meter");
      if (board.commands[meter.id].data != {32'd600, meter_now} || !board.commands[meter.id].status[STATUS_CONFORM])
        board.fail($sformatf("read then meter at distance %0d: expected %016h and conform, seen %016h status %b",
                             distance, {32'd600, meter_now}, board.commands[meter.id].data, board.commands[meter.id].status));
      $display("forward: read then meter at distance %0d gives %016h", distance, board.commands[meter.id].data);
    end

    // Four ports on one word in one cycle, in an order the block chooses
    for (int round = 0; round < 6; round++) begin
      longint t = soon(2);
      for (int k = 0; k < 4; k++) begin
        bit [2:0] drawn, opcode;
        drawn = 3'(random.below(5));
        opcode = round % 2 == 0 ? OP_ADD : drawn;
        void'(issue(k, opcode, line, 3'(round % 2), operand_for(opcode, random), t));
        void'(issue(k, OP_READ, other, 3'(k), 0, t + 1));
      end
      wait_answered("same cycle");
    end
  endtask

  // Byte adds at the top of the word range, in the revision under test
  localparam bit [63:0] ALL_ONES = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam bit [53:0] LARGEST_OPERAND = 54'h3F_FFFF_FFFF_FFFF;

  typedef struct {
    string     name;
    bit [63:0] start;
    bit [53:0] operand;
    bit        carries;
  } edge_case;

  int saturation_checks;
  int saturation_overflows;

  // The base wraps a byte add, the saturating revision stops it at all ones and flags it
  function automatic bit [63:0] byte_add_expected(bit [63:0] word, bit [53:0] operand, output bit overflow);
    bit [64:0] sum;
    sum = {1'b0, word} + {11'd0, operand};
    overflow = saturating && sum[64];
    return overflow ? ALL_ONES : sum[63:0];
  endfunction

  // Next word and status bit 3 after a data command, as the interface gives them
  function automatic bit [63:0] next_word(bit [2:0] opcode, bit [53:0] operand, bit [63:0] word, bit [31:0] now,
                                          output bit overflow);
    bit conform;
    overflow = 0;
    if (opcode == OP_BYTE_ADD) return byte_add_expected(word, operand, overflow);
    return apply_command(command_t'(make_command(opcode, 0, 0, 0, operand)), word, now, conform);
  endfunction

  // Block time of a command answered at the hit latency
  function automatic bit [31:0] hit_now(longint taken);
    return 32'(taken + TAG_STAGE - release_edge);
  endfunction

  // Set a word with two masked writes from one port, at the given cycle and the next
  function automatic void set_word(int port, bit [27:0] line, bit [2:0] word, bit [63:0] value, longint at);
    void'(issue(port, OP_WRITE, line, word, write_operand(8'h0F, value[31:0]), at, 1, HIT_LATENCY));
    void'(issue(port, OP_WRITE, line, word, write_operand(8'hF0, value[63:32]), at + 1, 1, HIT_LATENCY));
  endfunction

  // Data and status bit 3 of an answered command
  function automatic void expect_result(command_item item, bit [63:0] data, bit overflow, string what);
    command_record record;
    saturation_checks++;
    if (item.id < 0 || !board.commands[item.id].answered) begin
      board.fail($sformatf("saturation: %s: command not answered", what));
      return;
    end
    record = board.commands[item.id];
    if (record.data !== data || record.status[STATUS_OVERFLOW] !== overflow)
      board.fail($sformatf("saturation: %s: expected %016h with status bit 3 %b, seen %016h status %b: %s", what, data,
                           overflow, record.data, record.status, record.describe()));
    if (record.status[STATUS_OVERFLOW]) saturation_overflows++;
  endfunction

  // Four byte adds of one to a word from four ports, in an order the block chooses. Equal operands
  // make the set of results the same in every order.
  function automatic void expect_four_byte_adds(command_item items [4], bit [63:0] start, string what);
    bit [64:0] expected [$];
    bit [64:0] seen [$];
    bit [63:0] value = start;
    bit same = 1;
    for (int k = 0; k < 4; k++) begin
      bit overflow;
      value = byte_add_expected(value, 54'd1, overflow);
      expected.push_back({overflow, value});
    end
    saturation_checks++;
    foreach (items[k]) begin
      if (items[k].id < 0 || !board.commands[items[k].id].answered) begin
        board.fail($sformatf("saturation: %s: command of port %0d not answered", what, k));
        return;
      end
      seen.push_back({board.commands[items[k].id].status[STATUS_OVERFLOW], board.commands[items[k].id].data});
      if (board.commands[items[k].id].status[STATUS_OVERFLOW]) saturation_overflows++;
    end
    expected.sort();
    seen.sort();
    foreach (expected[k]) if (expected[k] != seen[k]) same = 0;
    if (!same)
      board.fail($sformatf("saturation: %s: results %s, expected %s in any order", what, results_text(seen),
                           results_text(expected)));
  endfunction

  function automatic string results_text(bit [64:0] results [$]);
    string text = "";
    foreach (results[i]) text = {text, i > 0 ? ", " : "", $sformatf("%016h/%b", results[i][63:0], results[i][64])};
    return text;
  endfunction

  // Byte adds that reach, or carry past, all ones: alone, followed by other commands, from four ports,
  // and replayed after a fill
  task automatic run_saturation();
    edge_case cases [$];
    bit [27:0] lines [4];
    bit [2:0] follow_opcodes [7] = '{OP_READ, OP_BYTE_ADD, OP_BYTE_ADD, OP_ADD, OP_ADD, OP_WRITE, OP_METER};
    bit [53:0] follow_operands [7];
    string follow_names [7] = '{"read", "byte add of 5", "byte add of 0", "add of 1", "add of -1",
                                "masked write of bytes 0 and 5", "meter"};
    watchdog_cycles = cycle + 16000;
    saturation_checks = 0;
    saturation_overflows = 0;
    $display("saturation: %s revision", revision);
    for (int b = 0; b < 4; b++) begin
      lines[b] = fresh(b, 13);
      load_line(lines[b], b);
    end

    // Single byte adds on each side of 2^64
    cases.push_back('{"reaching all ones", ALL_ONES - 64'h1234, 54'h1234, 0});
    cases.push_back('{"reaching all ones with the largest operand", ALL_ONES - 64'(LARGEST_OPERAND), LARGEST_OPERAND, 0});
    cases.push_back('{"adding zero to all ones", ALL_ONES, 54'd0, 0});
    cases.push_back('{"stopping one below all ones", ALL_ONES - 64'h1235, 54'h1234, 0});
    cases.push_back('{"raising bit 63 without a carry", 64'h7FFF_FFFF_FFFF_FFFF, LARGEST_OPERAND, 0});
    cases.push_back('{"keeping bit 63 without a carry", 64'h8000_0000_0000_0000, LARGEST_OPERAND, 0});
    cases.push_back('{"carrying by one", ALL_ONES - 64'h1233, 54'h1234, 1});
    cases.push_back('{"adding one to all ones", ALL_ONES, 54'd1, 1});
    cases.push_back('{"adding the largest operand to all ones", ALL_ONES, LARGEST_OPERAND, 1});
    cases.push_back('{"carrying by one with the largest operand", 64'hFFC0_0000_0000_0001, LARGEST_OPERAND, 1});
    cases.push_back('{"carrying with a small sum", 64'hFFFF_FFFF_FFFF_FFF0, 54'h20, 1});
    for (int b = 0; b < 4; b++)
      foreach (cases[i]) begin
        longint t = soon(2);
        int set_port = (i + b) % 4;
        int add_port = (i + 2 * b) % 4;
        longint add_at = t + 2 + i % 3;
        bit [2:0] word = 3'(i % 8);
        bit [64:0] sum = {1'b0, cases[i].start} + {11'd0, cases[i].operand};
        bit [63:0] expected;
        bit overflow;
        command_item add;
        if (sum[64] != cases[i].carries || (!cases[i].carries && i < 3 && sum[63:0] != ALL_ONES))
          board.fail($sformatf("saturation: stimulus: byte add %s does not do so", cases[i].name));
        set_word(set_port, lines[b], word, cases[i].start, t);
        add = issue(add_port, OP_BYTE_ADD, lines[b], word, cases[i].operand, add_at, 1, HIT_LATENCY);
        wait_answered("saturation edge");
        expect_taken(add, add_at, "saturation edge");
        expected = byte_add_expected(cases[i].start, cases[i].operand, overflow);
        expect_result(add, expected, overflow, $sformatf("byte add %s in bank %0d", cases[i].name, b));
      end
    $display("saturation: %0d byte adds on each side of 2^64 in every bank done at cycle %0d, %0d with status bit 3",
             cases.size() * 4, cycle, saturation_overflows);

    // One port, one command a cycle: byte adds into and past all ones, then plain adds, which wrap
    for (int b = 0; b < 4; b++) begin
      bit [2:0] opcodes [$] = '{OP_BYTE_ADD, OP_BYTE_ADD, OP_BYTE_ADD, OP_BYTE_ADD, OP_BYTE_ADD, OP_READ, OP_ADD,
                                OP_WRITE, OP_ADD, OP_ADD, OP_WRITE, OP_BYTE_ADD, OP_METER};
      bit [53:0] operands [$] = '{54'd1, 54'd1, 54'd1, 54'h20, 54'd0, 54'd0, 54'd1,
                                  write_operand(8'hFF, 32'hFFFF_FFFF), 54'(-64'sd1), 54'd2,
                                  write_operand(8'hFF, 32'hFFFF_FFFF), 54'd1, meter_operand(0, 32'hFFFF_0000, 500)};
      longint t = soon(2);
      int port = b;
      bit [63:0] value = ALL_ONES - 2;
      command_item items [$];
      int overflows_before = saturation_overflows;
      set_word(port, lines[b], 7, value, t);
      foreach (opcodes[i])
        items.push_back(issue(port, opcodes[i], lines[b], 7, operands[i], t + 2 + i, 1, HIT_LATENCY));
      wait_answered("saturation sequence");
      foreach (items[i]) begin
        bit overflow;
        expect_taken(items[i], t + 2 + i, "saturation sequence");
        value = next_word(opcodes[i], operands[i], value, hit_now(t + 2 + i), overflow);
        expect_result(items[i], value, overflow, $sformatf("command %0d (%s) of the sequence in bank %0d", i + 1,
                                                           opcode_name(opcodes[i]), b));
      end
      if (saturation_overflows - overflows_before != (saturating ? 3 : 0))
        board.fail($sformatf("saturation: %0d byte adds of the sequence in bank %0d set status bit 3, expected %0d",
                             saturation_overflows - overflows_before, b, saturating ? 3 : 0));
    end
    $display("saturation: byte adds past all ones, then adds, in every bank done at cycle %0d", cycle);

    // A byte add that carries, then another command to the word one to four cycles later. Operands
    // from functions are assigned one at a time, because the two-state simulator's current release
    // puts zero in an element of an array pattern that calls a function.
    follow_operands = '{54'd0, 54'd5, 54'd0, 54'd1, 54'(-64'sd1), 54'd0, 54'd0};
    follow_operands[5] = write_operand(8'h21, 32'h5A5A_5A5A);
    follow_operands[6] = meter_operand(0, 32'hFFFF_0000, 500);
    for (int b = 0; b < 4; b++)
      foreach (follow_opcodes[i])
        for (int distance = 1; distance <= 4; distance++) begin
          longint t = soon(2);
          longint add_at = t + 6;
          longint follow_at = add_at + distance;
          int first_port = (b + i) % 4;
          int follow_port = (first_port + distance) % 4;
          bit [2:0] word = 3'(i);
          bit [63:0] start = ALL_ONES - 64'h10;
          bit [63:0] saturated, followed;
          bit overflow, follow_overflow;
          command_item add, follow;
          set_word(first_port, lines[b], word, start, t);
          add = issue(first_port, OP_BYTE_ADD, lines[b], word, 54'h30, add_at, 1, HIT_LATENCY);
          follow = issue(follow_port, follow_opcodes[i], lines[b], word, follow_operands[i], follow_at, 1, HIT_LATENCY);
          wait_answered("saturation forward");
          expect_taken(add, add_at, "saturation forward");
          expect_taken(follow, follow_at, "saturation forward");
          saturated = byte_add_expected(start, 54'h30, overflow);
          followed = next_word(follow_opcodes[i], follow_operands[i], saturated, hit_now(follow_at), follow_overflow);
          expect_result(add, saturated, overflow, $sformatf("byte add before a %s in bank %0d", follow_names[i], b));
          expect_result(follow, followed, follow_overflow, $sformatf("%s %0d cycles after a byte add that carries, in bank %0d",
                                                                     follow_names[i], distance, b));
        end
    $display("saturation: seven commands one to four cycles after a byte add that carries, in every bank, done at cycle %0d",
             cycle);

    // A byte add that carries with its wrapped stamp far ahead of the block's time, then a meter with
    // the largest rate shift and a burst of all ones. The base refills about 2^17 tokens from the
    // wrapped stamp 0x1000_0000. The revision's stamp of all ones refills (now + 1) >> 15, which is
    // zero here, so its tokens meet the burst exactly.
    begin
      int distances [4] = '{1, 2, 3, 5};
      bit [15:0] lengths [4] = '{16'd500, 16'd0, 16'hFFFF, 16'd1};
      bit [63:0] start = 64'hFFFF_FFFF_8000_0000;
      bit [53:0] add_operand = 54'h9000_0000;
      for (int b = 0; b < 4; b++)
        foreach (distances[d]) begin
          longint t = soon(2);
          longint add_at = t + 6;
          longint meter_at = add_at + distances[d];
          int first_port = (b + d) % 4;
          int meter_port = (first_port + d) % 4;
          bit [31:0] now = hit_now(meter_at);
          bit [53:0] operand;
          bit [64:0] sum;
          bit [63:0] saturated, metered;
          bit overflow, meter_overflow;
          command_item add, meter;
          operand = meter_operand(4'd15, 32'hFFFF_FFFF, lengths[b]);
          sum = {1'b0, start} + {11'd0, add_operand};

          // Check that only the wrapped stamp refills
          if (!sum[64] || sum[31:0] != 32'h1000_0000 || {1'b0, now} + 33'd1 >= 33'h8000 || ((now - sum[31:0]) >> 15) == 0)
            board.fail($sformatf("saturation: stimulus: at time %0d the stamp of all ones refills or the wrapped stamp does not",
                                 now));

          set_word(first_port, lines[b], 4, start, t);
          add = issue(first_port, OP_BYTE_ADD, lines[b], 4, add_operand, add_at, 1, HIT_LATENCY);
          meter = issue(meter_port, OP_METER, lines[b], 4, operand, meter_at, 1, HIT_LATENCY);
          wait_answered("saturation stamp");
          expect_taken(add, add_at, "saturation stamp");
          expect_taken(meter, meter_at, "saturation stamp");
          saturated = byte_add_expected(start, add_operand, overflow);
          metered = next_word(OP_METER, operand, saturated, now, meter_overflow);
          expect_result(add, saturated, overflow, $sformatf("byte add before a meter with a burst of all ones in bank %0d", b));
          expect_result(meter, metered, meter_overflow,
                        $sformatf("meter with a burst of all ones %0d cycles after a byte add that carries, in bank %0d",
                                  distances[d], b));
          if (b == 0 && meter.id >= 0)
            $display("saturation: meter %0d cycles after the byte add at time %0d gives %016h", distances[d], now,
                     board.commands[meter.id].data);
        end
    end
    $display("saturation: meters with a burst of all ones after a byte add that carries, in every bank, done at cycle %0d",
             cycle);

    // Four ports on one word, in one cycle and one cycle apart, then mixed opcodes
    for (int b = 0; b < 4; b++)
      for (int spread = 0; spread < 2; spread++) begin
        longint t = soon(2);
        bit [63:0] start = ALL_ONES - 2;
        command_item items [4];
        set_word(b, lines[b], 6, start, t);
        for (int k = 0; k < 4; k++)
          items[k] = issue(k, OP_BYTE_ADD, lines[b], 6, 54'd1, t + 4 + spread * k, 1);
        wait_answered("saturation four ports");
        expect_four_byte_adds(items, start, $sformatf("four ports %s in bank %0d", spread ? "one cycle apart" : "in one cycle", b));
      end
    for (int b = 0; b < 4; b++) begin
      longint t = soon(2);
      bit [2:0] opcodes [4] = '{OP_BYTE_ADD, OP_ADD, OP_WRITE, OP_BYTE_ADD};
      bit [53:0] operands [4] = '{54'd3, 54'd1, 54'd0, 54'd2};
      operands[2] = write_operand(8'h01, 32'h0000_0000);
      set_word(b, lines[b], 5, ALL_ONES - 3, t);
      for (int k = 0; k < 4; k++) void'(issue(k, opcodes[k], lines[b], 5, operands[k], t + 4, 1));
      wait_answered("saturation mixed ports");

      // Read the word, because more than one order can fit the four results
      void'(issue(b, OP_READ, lines[b], 5, 0, 0, 1));
      wait_answered("saturation mixed ports");
    end
    $display("saturation: four ports on one word in every bank done at cycle %0d", cycle);

    // Byte adds queued on a pending line and replayed after its fill, then written back and read again
    begin
      bit [27:0] replayed [2];
      bit [27:0] evicting [4];
      bit [511:0] content;
      bit [63:0] starts [2] = '{ALL_ONES - 1, ALL_ONES - 2};
      bit [2:0] words [2] = '{3, 0};
      bit [2:0] opcodes [4] = '{OP_BYTE_ADD, OP_BYTE_ADD, OP_WRITE, OP_BYTE_ADD};
      bit [53:0] operands [4] = '{54'd1, 54'd1, 54'd0, 54'h100};
      bit [63:0] finals [2];
      bit [63:0] value;
      command_item queued [$];
      command_item four [4];
      command_item reads [2];
      longint t;
      operands[2] = write_operand(8'h01, 32'h0000_0000);
      for (int r = 0; r < 2; r++) begin
        replayed[r] = fresh(1 + r, 14);
        content = memory.read_line(replayed[r]);
        content[64 * words[r] +: 64] = starts[r];
        memory.write_line(replayed[r], content);
        controller.hold(replayed[r]);
      end
      t = soon(2);
      foreach (opcodes[i]) queued.push_back(issue(0, opcodes[i], replayed[0], words[0], operands[i], t + i, 0));
      for (int k = 0; k < 4; k++) four[k] = issue(k, OP_BYTE_ADD, replayed[1], words[1], 54'd1, t + 6, 0);
      wait_cycles(60);
      begin
        bit waiting = controller.requested(replayed[0]) && controller.requested(replayed[1]);
        foreach (queued[i]) if (queued[i].id < 0 || board.commands[queued[i].id].answered) waiting = 0;
        foreach (four[k]) if (four[k].id < 0 || board.commands[four[k].id].answered) waiting = 0;
        if (!waiting) board.fail("saturation: stimulus: held lines not both requested with every queued command taken and unanswered");
      end
      controller.release_line(replayed[0]);
      wait_cycles(10);
      controller.release_line(replayed[1]);
      wait_answered("saturation replay");
      value = starts[0];
      foreach (queued[i]) begin
        bit overflow;
        value = next_word(opcodes[i], operands[i], value, 0, overflow);
        expect_result(queued[i], value, overflow, $sformatf("replayed command %0d (%s)", i + 1, opcode_name(opcodes[i])));
      end
      finals[0] = value;
      expect_four_byte_adds(four, starts[1], "four ports replayed");
      value = starts[1];
      for (int k = 0; k < 4; k++) begin
        bit overflow;
        value = byte_add_expected(value, 54'd1, overflow);
      end
      finals[1] = value;

      // Read back, evict with two misses to each set, and read again after the writeback
      for (int r = 0; r < 2; r++) reads[r] = issue(r, OP_READ, replayed[r], words[r], 0, 0, 1);
      wait_answered("saturation read back");
      for (int r = 0; r < 2; r++) expect_result(reads[r], finals[r], 0, $sformatf("read back of replayed line %0d", r));
      t = soon(2);
      for (int i = 0; i < 4; i++) begin
        evicting[i] = fresh(1 + i / 2, 14);
        void'(issue(i, OP_READ, evicting[i], 0, 0, t + i % 2, 0));
      end
      wait_quiet("saturation eviction");
      for (int r = 0; r < 2; r++) begin
        if (writebacks_of(replayed[r]) != 1)
          board.fail($sformatf("saturation: replayed line %07h written back %0d times, expected once", replayed[r],
                               writebacks_of(replayed[r])));
        reads[r] = issue(r, OP_READ, replayed[r], words[r], 0, 0, 0);
      end
      wait_answered("saturation read after writeback");
      for (int r = 0; r < 2; r++)
        expect_result(reads[r], finals[r], 0, $sformatf("read of replayed line %0d after its writeback", r));
    end
    $display("saturation: byte adds replayed after a fill, written back and read again, done at cycle %0d", cycle);
    $display("saturation: %0d results checked, %0d with status bit 3", saturation_checks, saturation_overflows);
  endtask

  // Meter flows from one port at a fixed spacing, each from a full bucket on a resident line
  typedef struct {
    int spacing;
    int shift;
    int burst;
    int length;
    int count;
    int ideal;
  } meter_flow;

  task automatic run_meter_rate();
    meter_flow flows [$];
    int failed = 0;
    watchdog_cycles = cycle + 24000;
    $display("meter_rate: %s revision", revision);

    // Passes of an ideal bucket are fixed by the flow, whatever the block time of its first meter
    flows.push_back('{spacing: 1, shift: 4, burst: 8, length: 1, count: 1520, ideal: 102});
    flows.push_back('{spacing: 8, shift: 4, burst: 8, length: 1, count: 207, ideal: 111});
    flows.push_back('{spacing: 15, shift: 4, burst: 4, length: 1, count: 120, ideal: 115});
    flows.push_back('{spacing: 5, shift: 3, burst: 4, length: 1, count: 320, ideal: 203});
    flows.push_back('{spacing: 40, shift: 6, burst: 2, length: 1, count: 60, ideal: 38});
    flows.push_back('{spacing: 3, shift: 2, burst: 16, length: 1, count: 520, ideal: 405});
    flows.push_back('{spacing: 10, shift: 4, burst: 8, length: 1, count: 170, ideal: 113});
    flows.push_back('{spacing: 24, shift: 4, burst: 4, length: 2, count: 82, ideal: 62});
    foreach (flows[f]) begin
      bit ok;
      meter_flow_case(f, flows[f], ok);
      failed += !ok;
    end
    $display("meter_rate: %0d flows done at cycle %0d, %0d of them off their bucket", flows.size(), cycle, failed);
  endtask

  // Compare a flow with two buckets kept here. The first steps a cycle at a time with whole tokens
  // and the cycles left over, as the block must. The second is ideal and gains 2^-shift of a token
  // every cycle up to the burst. The first keeps its leftover cycles at the burst, so it may pass
  // one packet more than the ideal.
  function automatic bit flow_matches(meter_flow flow, command_item items [$], longint start);
    bit [53:0] operand = meter_operand(4'(flow.shift), 32'(flow.burst), 16'(flow.length));
    longint token_cycles = longint'(1) << flow.shift;
    longint tokens = flow.burst;
    longint leftover = 0;
    longint time_now = 0;
    longint ideal_level = longint'(flow.burst) << flow.shift;
    longint ideal_cost = longint'(flow.length) << flow.shift;
    longint previous = -1;
    bit [63:0] model_word = {32'(flow.burst), 32'd0};
    int passed = 0, model_passed = 0, ideal_passed = 0, wrong = 0;
    string name = $sformatf("every %0d cycles, shift %0d, burst %0d, length %0d", flow.spacing, flow.shift,
                            flow.burst, flow.length);
    bit exact, near;

    foreach (items[k]) begin
      command_record record;
      bit [31:0] now;
      bit [63:0] expected, model_expected;
      bit conform, model_conform, differs;
      if (items[k].id < 0 || !board.commands[items[k].id].answered) begin
        board.fail($sformatf("meter_rate: %s: meter %0d not answered", name, k));
        return 0;
      end
      record = board.commands[items[k].id];
      if (items[k].taken != start + k * flow.spacing)
        board.fail($sformatf("stimulus of meter_rate: %s: meter %0d taken at cycle %0d, planned for %0d", name, k,
                             items[k].taken, start + k * flow.spacing));
      now = hit_now(items[k].taken);

      // Whole tokens and leftover cycles, from stamp 0 with a full bucket
      while (time_now < longint'(now)) begin
        time_now++;
        leftover++;
        if (leftover == token_cycles) begin
          leftover = 0;
          if (tokens < flow.burst) tokens++;
        end
      end
      conform = tokens >= flow.length;
      if (conform) tokens -= flow.length;
      expected = {32'(tokens), now - 32'(leftover)};

      // Reference model along the same flow
      model_expected = apply_command(command_t'(make_command(OP_METER, 0, 0, 0, operand)), model_word, now, model_conform);
      model_word = model_expected;
      model_passed += model_conform;
      if (model_expected != expected || model_conform != conform)
        board.fail($sformatf("meter_rate: %s: meter %0d at block time %0d: the model gives %016h conform %b, the bucket %016h conform %b",
                             name, k, now, model_expected, model_conform, expected, conform));

      // Ideal bucket, full at the first meter
      if (previous >= 0) ideal_level += longint'(now) - previous;
      if (ideal_level > (longint'(flow.burst) << flow.shift)) ideal_level = longint'(flow.burst) << flow.shift;
      previous = longint'(now);
      if (ideal_level >= ideal_cost) begin
        ideal_level -= ideal_cost;
        ideal_passed++;
      end

      // Response word and verdict
      passed += record.status[STATUS_CONFORM];
      differs = record.data != expected || record.status[STATUS_CONFORM] != conform;
      wrong += differs;
      if (differs && wrong <= 3)
        board.fail($sformatf("meter_rate: %s: meter %0d at block time %0d: expected %016h conform %b, seen %016h conform %b: %s",
                             name, k, now, expected, conform, record.data, record.status[STATUS_CONFORM],
                             record.describe()));
    end

    // Pass counts
    $display("meter_rate: %s: %0d of %0d conform, the model passes %0d, the ideal bucket %0d", name, passed,
             items.size(), model_passed, ideal_passed);
    if (ideal_passed != flow.ideal)
      board.fail($sformatf("meter_rate: stimulus: %s: the ideal bucket passes %0d, planned %0d", name, ideal_passed,
                           flow.ideal));
    exact = passed == model_passed && wrong == 0;
    near = passed <= ideal_passed + 1 && passed + 1 >= ideal_passed;
    if (!exact)
      board.fail($sformatf("meter_rate: %s: %0d of %0d conform, expected %0d as the model gives, %0d responses differ",
                           name, passed, items.size(), model_passed, wrong));
    if (!near)
      board.fail($sformatf("meter_rate: %s: %0d of %0d conform, expected %0d within one as the ideal bucket passes",
                           name, passed, items.size(), ideal_passed));
    return exact && near;
  endfunction

  task automatic meter_flow_case(int index, meter_flow flow, output bit ok);
    int port = index % 4;
    bit [27:0] line = fresh(index % 4, 9);
    bit [2:0] word = 3'(2 + index % 6);
    bit [53:0] operand = meter_operand(4'(flow.shift), 32'(flow.burst), 16'(flow.length));
    command_item items [$];
    longint start;

    // Full bucket with stamp 0 on a resident line
    load_line(line, port);
    set_word(port, line, word, {32'(flow.burst), 32'd0}, soon(2));
    wait_answered("meter_rate word set");

    // Meters from one port at the flow's spacing
    start = soon(4);
    for (int k = 0; k < flow.count; k++)
      items.push_back(issue(port, OP_METER, line, word, operand, start + k * flow.spacing, 1, HIT_LATENCY));
    wait_answered("meter_rate flow", flow.count * flow.spacing + 500);
    ok = flow_matches(flow, items, start);
  endtask

  // Pending lines, full queues and tables, waits for a way, and replays to one port (R3, R4)
  task automatic run_pending();
    bit [27:0] x, y, h, other, busy;
    bit [27:0] set_lines [3];
    bit [27:0] lines [4];
    int taken_before;
    longint t;
    int writebacks_before;
    watchdog_cycles = 40000;

    // Back-to-back misses to one line from one port, then from four ports in one cycle
    x = fresh(1, 4);
    t = soon(2);
    void'(issue(0, OP_ADD, x, 0, 5, t, 0));
    void'(issue(0, OP_ADD, x, 0, 7, t + 1, 0));
    void'(issue(0, OP_READ, x, 0, 0, t + 2, 0));
    void'(issue(0, OP_METER, x, 1, meter_operand(1, 5000, 64), t + 3, 0));
    wait_answered("back-to-back misses");
    y = fresh(2, 5);
    t = soon(2);
    for (int p = 0; p < 4; p++) void'(issue(p, OP_ADD, y, 3'(p % 2), 54'(p + 1), t, 0));
    wait_answered("four misses in one cycle");
    if (board.fill_requested[x].size() != 1 || board.fill_requested[y].size() != 1)
      board.fail($sformatf("pending: %0d and %0d fill requests for lines missed back to back, expected one each",
                           board.fill_requested[x].size(), board.fill_requested[y].size()));
    $display("pending: back-to-back misses done at cycle %0d", cycle);

    // One hot line fills its queue while its fill is held back
    h = fresh(3, 6);
    other = fresh(0, 7);
    load_line(other, 1);
    controller.hold(h);
    t = soon(2);
    for (int i = 0; i < 32; i++) void'(issue(0, OP_ADD, h, 3'(i % 2), 54'(i + 1), t + i, i < 4 ? 0 : -1));
    for (int i = 0; i < 60; i++) void'(issue(1, OP_ADD, other, 1, 54'(i), t + i, 1, HIT_LATENCY));
    wait_cycles(120);
    taken_before = int'(drivers[0].taken_count);
    if (!ready_low_seen[0])
      board.fail("pending: cmd0_ready never fell while 32 commands waited on one held line");
    controller.release_line(h);
    wait_answered("hot line");
    $display("pending: hot line held, ready of port 0 fell, released at cycle %0d", cycle);

    // Three misses to one set: the third waits for a way, and other sets go on
    for (int i = 0; i < 3; i++) set_lines[i] = fresh(1, 9);
    busy = fresh(1, 10);
    load_line(busy, 3);
    controller.hold(set_lines[0]);
    controller.hold(set_lines[1]);
    t = soon(2);
    for (int i = 0; i < 3; i++) begin
      void'(issue(i, OP_ADD, set_lines[i], 0, 54'(i + 1), t + i, 0));
      void'(issue(i, OP_BYTE_ADD, set_lines[i], 1, 54'(i + 9), t + i + 3, 0));
    end
    for (int i = 0; i < 40; i++) void'(issue(3, OP_READ, busy, 3'(i), 0, t + 10 + i, 1, HIT_LATENCY));
    wait_cycles(150);
    if (controller.requested(set_lines[2]) || board.fill_requested.exists(set_lines[2]))
      board.fail("pending: third miss to a set requested its line while both ways were pending");
    controller.release_line(set_lines[0]);
    wait_cycles(150);
    if (!board.fill_requested.exists(set_lines[2]))
      board.fail("pending: third miss to a set did not request its line after a way was freed");
    controller.release_all();
    wait_answered("three misses to one set");

    // The same with two dirty lines in the set: the least recently used goes first
    for (int i = 0; i < 2; i++) begin
      lines[i] = fresh(2, 11);
      void'(issue(0, OP_ADD, lines[i], 2, 54'(100 + i), 0, 0));
      wait_answered("dirty lines");
    end
    void'(issue(1, OP_READ, lines[0], 2, 0, 0, 1));
    void'(issue(1, OP_READ, lines[1], 2, 0, soon(3), 1));
    wait_answered("dirty lines");
    writebacks_before = controller.writeback_lines.size();
    for (int i = 0; i < 3; i++) set_lines[i] = fresh(2, 11);
    controller.hold(set_lines[0]);
    controller.hold(set_lines[1]);
    t = soon(2);
    for (int i = 0; i < 3; i++) void'(issue(i, OP_WRITE, set_lines[i], 3, write_operand(8'hFF, 32'(i)), t + i, 0));
    wait_cycles(100);
    if (controller.writeback_lines.size() != writebacks_before + 2
        || controller.writeback_lines[writebacks_before] != lines[0]
        || controller.writeback_lines[writebacks_before + 1] != lines[1])
      board.fail("pending: two misses to a set of two dirty lines did not write back the older line, then the newer");
    controller.release_all();
    wait_answered("dirty set");

    // A full pending-miss table: ten misses in one bank, other banks go on
    controller.hold_all = 1;
    busy = fresh(3, 20);
    controller.hold_all = 0;
    load_line(busy, 1);
    controller.hold_all = 1;
    t = soon(2);
    for (int i = 0; i < 10; i++) void'(issue(0, OP_ADD, fresh(2, 12 + i), 0, 54'(i), t + i, 0));
    for (int i = 0; i < 40; i++) void'(issue(1, OP_READ, busy, 3'(i), 0, t + i, 1, HIT_LATENCY));
    wait_cycles(100);
    begin
      int bank_two = 0;
      foreach (controller.jobs[i]) if (controller.jobs[i].id[4:3] == 2) bank_two++;
      if (bank_two != 8)
        board.fail($sformatf("pending: %0d fill requests outstanding from bank 2 with ten misses held, expected 8", bank_two));
    end
    controller.release_all();
    wait_answered("full table");
    $display("pending: full pending-miss table done at cycle %0d", cycle);

    // Replays from four banks to one port, for every port
    for (int port = 0; port < 4; port++) begin
      controller.hold_all = 1;
      for (int b = 0; b < 4; b++) lines[b] = fresh(b, 25 + port);
      t = soon(2);
      for (int i = 0; i < 32; i++) void'(issue(port, OP_ADD, lines[i % 4], 3'(i / 4), 54'(i + 1), t + i, i < 16 ? 0 : -1));
      for (int p = 0; p < 4; p++)
        if (p != port)
          for (int i = 0; i < 40; i++) void'(issue(p, OP_READ, busy, 3'(i), 0, t + 20 + i));
      wait_cycles(60);
      controller.release_all();
      wait_answered("replays to one port");
    end
    $display("pending: replays from four banks to each port done at cycle %0d", cycle);

    // A miss whose least recently used way a pending fill holds takes the other way. The
    // block is reset first so that every set starts empty and the first line loaded into a
    // set takes the same way each time: keeping the first or the second line leaves the
    // pending fill in way 1 or way 0. Other misses held in other sets put the pending line
    // at each position of the table.
    wait_quiet("before the held ways");
    begin
      int count, worst, late;
      board.hit_latency(0, cycle, count, worst, late);
      $display("pending: %0d uncontended hits before the reset, longest %0d cycles", count, worst);
    end
    reset_block(3);
    controller.latency_min = 8;
    controller.latency_max = 12;
    for (int b = 0; b < 4; b++)
      for (int kept_first = 0; kept_first < 2; kept_first++)
        for (int others = 0; others < 8; others++) begin
          bit [27:0] first_line, second_line, kept, dropped, pending_line, incoming;
          bit [27:0] other_lines [7];
          int set = 8 * kept_first + others;
          first_line = fresh(b, set);
          second_line = fresh(b, set);
          pending_line = fresh(b, set);
          incoming = fresh(b, set);
          kept = kept_first ? first_line : second_line;
          dropped = kept_first ? second_line : first_line;
          void'(issue(0, OP_READ, first_line, 0, 0, 0, 0));
          void'(issue(0, OP_READ, second_line, 0, 0, 0, 0));
          wait_answered("held way lines");
          void'(issue(1, OP_READ, kept, 1, 0, 0, 1));
          wait_answered("held way order");

          // Hold other misses, then the miss that takes the least recently used way
          for (int i = 0; i < others; i++) begin
            other_lines[i] = fresh(b, 16 + i);
            controller.hold(other_lines[i]);
          end
          t = soon(2);
          for (int i = 0; i < others; i++) void'(issue(1, OP_READ, other_lines[i], 0, 0, t + i, 0));
          wait_cycles(others + 20);
          controller.hold(pending_line);
          void'(issue(2, OP_ADD, pending_line, 0, 54'(300 + b), 0, 0));
          wait_cycles(20);

          // Free one entry of a full table so that the bank admits commands again
          if (others == 7) begin
            controller.release_line(other_lines[0]);
            wait_cycles(40);
          end

          // Make the pending way least recently used, then miss in the set
          void'(issue(3, OP_ADD, kept, 2, 54'(400 + b), 0, 1, HIT_LATENCY));
          wait_cycles(20);
          void'(issue(0, OP_ADD, incoming, 3, 54'(500 + b), 0, 0));
          wait_cycles(50);
          if (writebacks_of(kept) != 1 || writebacks_of(dropped) != 0 || !board.fill_requested.exists(incoming))
            board.fail($sformatf("pending: bank %0d, %0d other misses, miss with its LRU way held: %0d writebacks of the kept line (expected 1), %0d of the clean line (expected 0), fill request %0s",
                                 b, others, writebacks_of(kept), writebacks_of(dropped),
                                 board.fill_requested.exists(incoming) ? "sent" : "missing"));
          controller.release_all();
          wait_quiet("held way");

          // Read back: the pending and the new line stay, the kept line was evicted
          void'(issue(0, OP_READ, pending_line, 0, 0, 0, 1));
          void'(issue(0, OP_READ, incoming, 3, 0, 0, 1));
          void'(issue(0, OP_READ, kept, 2, 0, 0, 0));
          wait_quiet("held way read back");
        end
    $display("pending: misses with the LRU way held, in every bank and table position, done at cycle %0d", cycle);

    // Replays of three banks to a port that its own hits to the fourth bank keep busy. The
    // merge must serve every bank in turn, so no replay may wait for the end of the stream.
    begin
      bit [27:0] hot [4];
      int worst_wait = 0;
      controller.latency_min = 20;
      controller.latency_max = 30;
      for (int b = 0; b < 4; b++) begin
        hot[b] = fresh(b, 29);
        load_line(hot[b]);
      end
      for (int port = 0; port < 4; port++)
        for (int busy_bank = 0; busy_bank < 4; busy_bank++) begin
          bit [27:0] queued [3];
          command_item replayed [$];
          longint stream_start;
          for (int k = 0; k < 3; k++) begin
            queued[k] = fresh(k < busy_bank ? k : k + 1, 30);
            controller.hold(queued[k]);
          end

          // Queue four commands on a line of each other bank
          t = soon(2);
          for (int k = 0; k < 3; k++)
            for (int i = 0; i < 4; i++)
              replayed.push_back(issue(port, OP_ADD, queued[k], 3'(i % 2), 54'(16 * port + i + 1), t + 4 * k + i,
                                       i == 0 ? 0 : -1));
          wait_cycles(40);

          // Stream hits to the busy bank and let the fills go early in the stream
          stream_start = soon(2);
          for (int i = 0; i < STREAM_LENGTH; i++)
            void'(issue(port, OP_READ, hot[busy_bank], 3'(i), 0, stream_start + i, 1));
          wait_until(stream_start + 20);
          for (int k = 0; k < 3; k++) controller.release_line(queued[k]);
          wait_answered("replays against a busy port");
          foreach (replayed[i]) begin
            command_record record = board.commands[replayed[i].id];
            longint filled = board.fill_completed[record.command.line][0];
            int waited = int'(record.answered_at - filled);
            if (waited > worst_wait) worst_wait = waited;
            if (waited > REPLAY_WAIT_LIMIT)
              board.fail($sformatf("pending: replay answered %0d cycles after its fill while port %0d streamed hits to bank %0d: %s",
                                   waited, port, busy_bank, record.describe()));
          end
        end
      $display("pending: replays against a port kept busy by one bank done at cycle %0d, longest wait after a fill %0d cycles",
               cycle, worst_wait);
    end
  endtask

  // Configuration registers, errors and statistics
  task automatic run_config();
    bit [27:0] any = fresh(0, 3);
    bit [27:0] lines [4][3];
    bit [7:0] unknown [$] = '{8'h03, 8'h0F, 8'h21, 8'h24, 8'h80, 8'hFF};
    longint t;
    watchdog_cycles = 12000;

    // Registers, one command a cycle at the hit latency
    t = soon(2);
    void'(issue(0, OP_CONFIG, any, 0, config_operand(0, REG_ID, 0), t, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 1, config_operand(1, REG_SCRATCH, 32'h1234_5678), t + 1, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 2, config_operand(0, REG_SCRATCH, 0), t + 2, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 3, config_operand(1, REG_ID, 32'hFFFF_FFFF), t + 3, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 4, config_operand(0, REG_ID, 0), t + 4, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 5, config_operand(0, REG_CONTROL, 0), t + 5, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 6, config_operand(1, REG_CONTROL, 32'hFFFF_FFFE), t + 6, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 7, config_operand(1, REG_CONTROL, 32'hFFFF_FFFF), t + 7, -1, HIT_LATENCY));
    void'(issue(0, OP_CONFIG, any, 0, config_operand(0, REG_CONTROL, 0), t + 8, -1, HIT_LATENCY));
    foreach (unknown[i]) begin
      void'(issue(0, OP_CONFIG, fresh(i % 4, 3), 0, config_operand(0, unknown[i], 0), t + 9 + 2 * i, -1, HIT_LATENCY));
      void'(issue(0, OP_CONFIG, any, 0, config_operand(1, unknown[i], 32'hA5A5_0000 + i), t + 10 + 2 * i, -1, HIT_LATENCY));
    end
    wait_answered("registers");

    // Configuration on ports 1 to 3 and unknown opcodes on every port are errors that change nothing
    t = soon(2);
    for (int p = 1; p < 4; p++)
      void'(issue(p, OP_CONFIG, fresh(p, 3), 0, config_operand(1, REG_SCRATCH, 32'hDEAD_0000 + p), t + p, -1, HIT_LATENCY));
    for (int p = 0; p < 4; p++) begin
      void'(issue(p, 3'd6, fresh(p, 4), 3'(p), 54'h3F_FFFF_FFFF_FFFF, t + 5 + p, -1, HIT_LATENCY));
      void'(issue(p, 3'd7, any, 3'(p), 54'h1, t + 10 + p, -1, HIT_LATENCY));
    end
    void'(issue(0, OP_CONFIG, any, 0, config_operand(0, REG_SCRATCH, 0), t + 20, -1, HIT_LATENCY));
    wait_answered("errors");
    if (board.registers.scratch != 32'h1234_5678) board.fail("config: bench lost the scratch value");
    void'(issue(0, OP_READ, any, 0, 0, soon(), 0));
    wait_answered("error line untouched");

    // Clear the counters, then traffic with misses, hits, evictions and errors
    wait_quiet("before statistics");
    t = soon(2);
    for (int a = REG_HITS; a <= REG_ERRORS; a++)
      void'(issue(0, OP_CONFIG, any, 0, config_operand(1, 8'(a), 0), t + a - REG_HITS));
    wait_quiet("clear counters");
    statistics_traffic(lines);
    read_counters("statistics after traffic");

    // Counting off: traffic leaves the counters alone
    void'(issue(0, OP_CONFIG, any, 0, config_operand(1, REG_CONTROL, 0)));
    wait_quiet("counting off");
    statistics_traffic(lines);
    read_counters("statistics while counting is off");

    // Counting on again, a counter loaded near its end wraps
    void'(issue(0, OP_CONFIG, any, 0, config_operand(1, REG_CONTROL, 1)));
    void'(issue(0, OP_CONFIG, any, 0, config_operand(1, REG_HITS + 8'(bank_of(lines[0][2])), 32'hFFFF_FFFF)));
    wait_quiet("counter load");
    void'(issue(1, OP_READ, lines[0][2], 0, 0, 0, 1));
    void'(issue(1, OP_READ, lines[0][2], 1, 0, 0, 1));
    wait_quiet("counter wrap");
    read_counters("statistics after a wrap");
    if (board.registers.hits[bank_of(lines[0][2])] != 1) board.fail("config: bench expected the hit counter to wrap to 1");
  endtask

  // Misses, hits, dirty evictions and errors in every bank
  task automatic statistics_traffic(ref bit [27:0] lines [4][3]);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 3; i++) lines[b][i] = fresh(b, 30);
    for (int b = 0; b < 4; b++) begin
      void'(issue(b, OP_ADD, lines[b][0], 0, 1, 0, 0));
      void'(issue(b, OP_ADD, lines[b][1], 0, 2, 0, 0));
    end
    wait_quiet("statistics fills");
    for (int b = 0; b < 4; b++) begin
      void'(issue(b, OP_READ, lines[b][0], 1, 0, 0, 1));
      void'(issue(b, OP_READ, lines[b][1], 1, 0, 0, 1));
      void'(issue(b, OP_READ, lines[b][1], 2, 0, 0, 1));
    end
    wait_quiet("statistics hits");
    for (int b = 0; b < 4; b++) void'(issue(b, OP_ADD, lines[b][2], 0, 3, 0, 0));
    for (int p = 0; p < 4; p++) void'(issue(p, 3'd7, lines[p][0], 0, 0));
    wait_quiet("statistics evictions");
  endtask

  task automatic read_counters(string what);
    longint t = soon(2);
    for (int a = REG_HITS; a <= REG_ERRORS; a++)
      void'(issue(0, OP_CONFIG, fresh(0, 3), 0, config_operand(0, 8'(a), 0), t + a - REG_HITS));
    wait_answered(what);
    $display("config: %s: hits %0d %0d %0d %0d, misses %0d %0d %0d %0d, fills %0d %0d %0d %0d, writebacks %0d %0d %0d %0d, errors %0d",
             what, board.registers.hits[0], board.registers.hits[1], board.registers.hits[2], board.registers.hits[3],
             board.registers.misses[0], board.registers.misses[1], board.registers.misses[2], board.registers.misses[3],
             board.registers.fills[0], board.registers.fills[1], board.registers.fills[2], board.registers.fills[3],
             board.registers.writebacks[0], board.registers.writebacks[1], board.registers.writebacks[2],
             board.registers.writebacks[3], board.registers.errors);
  endtask
  // Resets in mid-traffic, between writeback beats, after a fill request and between fill beats (R5)
  task automatic run_reset();
    bit [27:0] d0, d1, x, f, g;
    bit [511:0] previous;
    command_item first [4];
    int waited;
    watchdog_cycles = 20000;
    traffic = new(TRAFFIC_RANDOM, 64'(seed) * 6007 + 13);
    traffic.offer_percent = 80;
    traffic.repeat_percent = 30;
    for (int b = 0; b < 4; b++)
      for (int l = 0; l < 6; l++) traffic.pool.push_back(fresh(b, 8 + 6 * (l % 2)));
    controller.ready_percent = 70;
    controller.latency_min = 4;
    controller.latency_max = 60;
    for (int p = 0; p < 4; p++) drivers[p].traffic = traffic;

    // Reset in mid-traffic, twice, with traffic offered through the reset
    for (int round = 0; round < 2; round++) begin
      traffic.enabled = 1;
      wait_cycles(400 + 37 * round);
      $display("reset: reset in mid-traffic at cycle %0d with %0d commands in flight and %0d fills owed",
               cycle, board.outstanding, controller.jobs.size());
      reset_block(3 + 2 * round);
    end
    wait_cycles(300);
    traffic.enabled = 0;
    wait_quiet("traffic after reset");
    for (int p = 0; p < 4; p++) drivers[p].traffic = null;

    // Commands offered through the reset and from the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    for (int p = 0; p < 4; p++) first[p] = issue(p, OP_ADD, fresh(p, 2), 0, 54'(p + 1), 0, 0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_answered("first cycle after reset");
    for (int p = 0; p < 4; p++)
      if (first[p].taken < release_edge || first[p].taken > release_edge + 4)
        board.fail($sformatf("reset: command offered from the first cycle taken at cycle %0d, release at %0d",
                             first[p].taken, release_edge));
    $display("reset: commands offered in reset taken at cycle %0d, release at %0d", first[0].taken, release_edge);

    // Reset between the beats of a writeback
    d0 = fresh(1, 13);
    d1 = fresh(1, 13);
    void'(issue(0, OP_ADD, d0, 0, 11, 0, 0));
    wait_answered("dirty line");
    void'(issue(0, OP_ADD, d1, 0, 12, 0, 0));
    wait_answered("dirty line");
    void'(issue(0, OP_READ, d1, 0, 0, 0, 1));
    wait_quiet("dirty lines");
    previous = memory.read_line(d0);
    controller.stall_after_first_beat = 1;
    x = fresh(1, 13);
    void'(issue(0, OP_READ, x, 0, 0, 0, 0));
    waited = 0;
    while (!controller.half && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!controller.half) board.fail("reset: no writeback began for the reset between its beats");
    wait_cycles(3);
    $display("reset: reset between writeback beats of line %07h at cycle %0d", d0, cycle);
    reset_block(3);
    controller.stall_after_first_beat = 0;
    if (memory.read_line(d0) != previous) board.fail("reset: a half-sent writeback changed the controller's memory");
    void'(issue(2, OP_READ, d0, 0, 0, 0, 0));
    void'(issue(2, OP_READ, x, 0, 0, 0, 0));
    wait_quiet("after writeback reset");

    // Reset right after a fill request, then a new miss that may take the same ID
    f = fresh(2, 17);
    controller.latency_min = 30;
    controller.latency_max = 40;
    void'(issue(1, OP_ADD, f, 0, 21, 0, 0));
    waited = 0;
    while (!controller.requested(f) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    $display("reset: reset right after the fill request of line %07h at cycle %0d", f, cycle);
    reset_block(3);
    g = fresh(2, 17);
    void'(issue(1, OP_ADD, g, 0, 22, 0, 0));
    void'(issue(1, OP_READ, f, 0, 0, 0, 0));
    wait_quiet("after fill request reset");

    // Reset while replays from four banks queue at one port, for every port
    for (int port = 0; port < 4; port++) begin
      bit [27:0] queued [4];
      longint t;
      controller.latency_min = 20;
      controller.latency_max = 30;
      controller.hold_all = 1;
      for (int b = 0; b < 4; b++) queued[b] = fresh(b, 21 + port);
      t = soon(2);
      for (int i = 0; i < 32; i++) void'(issue(port, OP_ADD, queued[i % 4], 3'(i / 4), 54'(i + 1), t + i));
      wait_cycles(70);
      controller.release_all();
      wait_cycles(10 + 3 * port);
      $display("reset: reset with replays queued at port %0d, %0d commands in flight, at cycle %0d",
               port, board.outstanding, cycle);
      reset_block(3);
      for (int p = 0; p < 4; p++) drivers[p].flush();
      wait_cycles(30);
      for (int b = 0; b < 4; b++) void'(issue(port, OP_READ, queued[b], 0, 0, 0, 0));
      wait_quiet("after a reset with queued replays");
    end

    // Reset sampled with the first beat of a fill
    controller.latency_min = 5;
    controller.latency_max = 5;
    f = fresh(3, 19);
    void'(issue(3, OP_ADD, f, 1, 31, 0, 0));
    waited = 0;
    while (!(controller.active != null && !controller.second_beat && mem_fill_ready === 1'b1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("reset: reset with the first beat of a fill at cycle %0d", cycle);
    @(negedge clk);
    void'(issue(3, OP_READ, f, 1, 0, 0, 0));
    wait_quiet("after fill beat reset");
    if (controller.discarded_halves == 0) board.fail("reset: no half-received writeback was discarded");
    if (controller.discarded_fills == 0) board.fail("reset: no outstanding fill was discarded");
  endtask

  // Cases of the plan review (R2) and of the protocol models
  task automatic run_review();
    bit [27:0] z, a, p, x, q, lines [$];
    longint t;
    watchdog_cycles = 30000;
    controller.latency_min = 20;
    controller.latency_max = 30;

    // Clean victim evicted by a miss while an add to it follows one to three cycles later
    for (int distance = 1; distance <= 3; distance++) begin
      z = fresh(3, 20 + distance);
      a = fresh(3, 20 + distance);
      x = fresh(3, 20 + distance);
      lines.push_back(z);
      lines.push_back(a);
      lines.push_back(x);
      load_line(z);
      load_line(a);
      void'(issue(0, OP_READ, a, 1, 0, 0, 1));
      wait_answered("victim setup");
      t = soon(2);
      void'(issue(0, OP_READ, x, 0, 0, t, 0));
      void'(issue(1, OP_ADD, z, 0, 54'h55, t + distance, 0));
      wait_quiet("clean victim then add");
      if (writebacks_of(z) != 0) board.fail("review: a clean victim was written back");
    end
    $display("review: clean victim with an add behind the miss done at cycle %0d", cycle);

    // Add to a clean line whose set's other way is pending, then a miss that must evict it
    for (int distance = 1; distance <= 3; distance++) begin
      z = fresh(2, 24 + distance);
      p = fresh(2, 24 + distance);
      x = fresh(2, 24 + distance);
      lines.push_back(z);
      lines.push_back(p);
      lines.push_back(x);
      load_line(z);
      void'(issue(0, OP_READ, z, 1, 0, 0, 1));
      wait_answered("pending way setup");
      controller.hold(p);
      void'(issue(2, OP_READ, p, 0, 0, 0, 0));
      wait_cycles(20);
      t = soon(2);
      void'(issue(0, OP_ADD, z, 3, 54'h77 + distance, t, 1, HIT_LATENCY));
      void'(issue(1, OP_READ, x, 0, 0, t + distance, 0));
      wait_cycles(80);
      if (writebacks_of(z) != 1)
        board.fail($sformatf("review: victim with an add in flight at distance %0d written back %0d times, expected once",
                             distance, writebacks_of(z)));
      controller.release_all();
      wait_quiet("add in flight to the victim");
    end
    $display("review: add in flight to a victim done at cycle %0d", cycle);

    // A miss within a few cycles of a replay that set the line dirty
    for (int offset = 0; offset < 12; offset++) begin
      int bank = offset % 4;
      int set = 16 + offset / 4;
      longint released;
      q = fresh(bank, set);
      p = fresh(bank, set);
      x = fresh(bank, set);
      lines.push_back(q);
      lines.push_back(p);
      lines.push_back(x);
      controller.hold(q);
      controller.hold(p);
      t = soon(2);
      void'(issue(0, OP_ADD, q, 0, 54'(1000 + offset), t, 0));
      void'(issue(0, OP_BYTE_ADD, q, 0, 54'(offset), t + 1, 0));
      void'(issue(1, OP_READ, p, 0, 0, t + 1, 0));
      wait_cycles(60);
      controller.release_line(q);
      released = cycle;
      void'(issue(2, OP_ADD, x, 0, 54'(7), released + 2 + offset, 0));
      wait_cycles(80);
      if (writebacks_of(q) != 1)
        board.fail($sformatf("review: line dirtied by its replay written back %0d times for a miss %0d cycles after its fill",
                             writebacks_of(q), offset));
      controller.release_all();
      wait_quiet("miss after replay");
    end
    $display("review: misses after replays done at cycle %0d", cycle);

    // A command to a line just evicted, and one to the other way, around the fill that took
    // the evicted line's way: T must see the tag written in the last two cycles.
    for (int victim_way = 0; victim_way < 2; victim_way++)
      for (int step = 0; step < 20; step++) begin
        int bank = step % 4;
        int offset = step / 4 + 3;
        int set = 4 + step % 8 + 8 * victim_way;
        bit [27:0] first_line, second_line, victim, kept, incoming;
        longint start;
        first_line = fresh(bank, set);
        second_line = fresh(bank, set);
        incoming = fresh(bank, set);
        victim = victim_way == 0 ? first_line : second_line;
        kept = victim_way == 0 ? second_line : first_line;
        lines.push_back(first_line);
        lines.push_back(second_line);
        lines.push_back(incoming);
        load_line(first_line);
        load_line(second_line);
        void'(issue(0, OP_READ, kept, 1, 0, 0, 1));
        wait_answered("bypass setup");
        controller.hold(incoming);
        void'(issue(1, OP_ADD, incoming, 0, 54'(offset + 100), 0, 0));
        wait_cycles(controller.latency_max + 12);
        start = cycle;
        void'(issue(3, OP_READ, kept, 0, 0, start + 12 + offset, 1));
        void'(issue(2, OP_READ, victim, 0, 0, start + 13 + offset, 0));
        wait_until(start + 10);
        controller.release_line(incoming);
        wait_quiet("tag bypass");
        if (board.fill_completed[incoming][0] != start + 13)
          board.fail($sformatf("review: stimulus: held fill completed at cycle %0d, planned for %0d",
                               board.fill_completed[incoming][0], start + 13));
      end
    $display("review: commands around the fill that replaced their set's line done at cycle %0d", cycle);

    // Read every line back through a fill
    foreach (lines[i]) begin
      void'(issue(i % 4, OP_READ, lines[i], 0, 0));
      void'(issue(i % 4, OP_READ, lines[i], 3, 0));
    end
    wait_quiet("read back");
  endtask

  // Cases of the protocol models' counterexamples
  task automatic run_model();
    int counts [$] = '{2, 3, 5, 9, 17};
    bit [27:0] line, p, q, r, f, g;
    command_item items [$];
    longint t, start, fill_cycle;
    int requests_before, waited;
    int victims = 0;
    watchdog_cycles = 20000;
    controller.latency_min = 20;
    controller.latency_max = 30;

    // Back-to-back commands to a line that is not yet pending, with its fill held back
    foreach (counts[c]) begin
      line = fresh(c % 4, 5);
      controller.hold(line);
      items.delete();
      t = soon(2);
      for (int i = 0; i < counts[c]; i++)
        items.push_back(issue(0, i % 3 == 2 ? OP_BYTE_ADD : OP_ADD, line, 3'(i % 2), 54'(i + 1), t + i, i < 4 ? 0 : -1));
      wait_cycles(60 + counts[c]);
      controller.release_line(line);
      wait_answered("back-to-back commands to a missing line");
      fill_cycle = board.fill_completed[line][0];
      foreach (items[i])
        if (board.commands[items[i].id].answered_at <= fill_cycle)
          board.fail($sformatf("model: command %0d of %0d to a held line answered at cycle %0d, before its fill at %0d",
                               i + 1, counts[c], board.commands[items[i].id].answered_at, fill_cycle));
    end
    $display("model: back-to-back commands to missing lines done at cycle %0d", cycle);

    // The last replay of a line against a new miss that picks its way as the victim. The held
    // fill is due when released, so its second beat is taken three cycles after the release.
    for (int offset = -10; offset <= 4; offset++) begin
      int bank = (offset + 10) % 4;
      int set = 8 + (offset + 10) / 4;
      p = fresh(bank, set);
      q = fresh(bank, set);
      r = fresh(bank, set);
      load_line(p);
      controller.hold(q);
      void'(issue(1, OP_ADD, q, 2, 54'(500 + offset), 0, 0));
      wait_cycles(12);
      void'(issue(2, OP_READ, p, 2, 0, 0, 1));
      wait_cycles(controller.latency_max + 12);
      start = cycle;
      void'(issue(3, OP_ADD, r, 2, 54'(7), start + 13 + offset, 0));
      wait_until(start + 10);
      controller.release_line(q);
      wait_quiet("last replay against a new victim");
      if (board.fill_completed[q][0] != start + 13)
        board.fail($sformatf("model: stimulus: held fill completed at cycle %0d, planned for %0d",
                             board.fill_completed[q][0], start + 13));
      if (writebacks_of(q) != 0) victims++;
      void'(issue(0, OP_READ, q, 2, 0));
      void'(issue(0, OP_READ, p, 2, 0));
      void'(issue(0, OP_READ, r, 2, 0));
      wait_quiet("read back after the last replay");
    end
    $display("model: new miss taken 10 cycles before to 4 after a fill, the filled line was the victim %0d times", victims);

    // A reset while a fill request is held by mem_req_ready, then a miss that may reuse its ID
    f = fresh(2, 14);
    g = fresh(2, 14);
    controller.stalled = 1;
    void'(issue(1, OP_ADD, f, 0, 54'(33), 0, 0));
    waited = 0;
    while (mem_req_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (mem_req_valid !== 1'b1) board.fail("model: no fill request held before the reset");
    wait_cycles(3);
    $display("model: reset with the fill request of line %07h held at cycle %0d", f, cycle);
    reset_block(3);
    requests_before = controller.request_lines.size();
    void'(issue(1, OP_ADD, g, 0, 54'(44), 0, 0));
    wait_quiet("miss after a held request");
    if (controller.request_lines.size() <= requests_before || controller.request_lines[requests_before] != g)
      board.fail("model: the first fill request after the reset is not the new miss");
    if (board.fill_requested.exists(f)) board.fail("model: the fill request held over the reset left after it");
    void'(issue(1, OP_READ, f, 0, 0, 0, 0));
    wait_quiet("line of the held request");
  endtask

  function automatic string either(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // Latency of the uncontended hits of this reset epoch, which a reset would drop
  task automatic check_hit_latency(string what);
    int count, worst, late;
    board.hit_latency(0, cycle, count, worst, late);
    $display("%s: %0d uncontended hits before a reset at cycle %0d, longest %0d cycles, %0d late hits excused by a possible victim read or fill write",
             what, count, cycle, worst, board.held_excused_hits);
  endtask

  // A miss waiting for a way takes the way of a line whose last replay is in flight. Lines A
  // and B hold both ways of one set, a third miss C waits, and A's fill is let go from 14
  // cycles before to 12 cycles after C arrives. The banks run side by side, ten cycles apart,
  // because the block takes a fill about every nine cycles and A's fills must not wait.
  typedef struct {
    int kind;
    bit a_first;
    bit c_add;
    int delay;
  } handover_point;

  // The second plan review's cases in one run, each part with its own watchdog
  task automatic run_second_review();
    run_handover();
    wait_quiet("handover part");
    run_starvation();
    wait_quiet("starvation part");
    run_stamp();
    wait_quiet("stamp part");
    run_held_replay();
    wait_quiet("held_replay part");
    run_replay_turns();
  endtask

  task automatic run_handover();
    string queue_names [4] = '{"one add", "an add and a second add", "a masked write", "a byte add"};
    string group_names [5] = '{"one add in A's queue", "an add and a second add in A's queue",
                               "a masked write in A's queue", "a byte add in A's queue",
                               "one add in A's queue, fill let go before C arrived"};
    handover_point plan [4][$];
    int points [5][2];
    int gap_low [5][2];
    int gap_high [5][2];
    int written_once [5][2];
    int set_index = 0;
    int rounds = 0;
    int done = 0;
    watchdog_cycles = cycle + 24000;
    controller.latency_min = 1;
    controller.latency_max = 1;

    // One add in A's queue at every delay from 0 to 12, both fill orders, both opcodes of C and
    // in every bank. Fills let go 1 to 14 cycles before C arrives put C's tag stage anywhere
    // from A's fill write to just after A's replay. Those and the other queues run with the
    // bank, the fill order and C's opcode varied. Delays never fall from one bank to the next,
    // so that the releases stay ten cycles apart.
    for (int a_first = 1; a_first >= 0; a_first--)
      for (int c_add = 0; c_add < 2; c_add++)
        for (int delay = 0; delay <= 12; delay++)
          for (int k = 0; k < 4; k++) plan[k].push_back('{0, a_first, c_add, delay});
    begin
      int slot = 0;
      for (int delay = -14; delay < 0; delay++)
        for (int a_first = 1; a_first >= 0; a_first--) begin
          plan[slot].push_back('{0, a_first, (delay + a_first + 14) % 2, delay});
          slot = (slot + 1) % 4;
        end
      for (int delay = 0; delay <= 12; delay++)
        for (int kind = 1; kind < 4; kind++) begin
          plan[slot].push_back('{kind, (delay + kind) % 2, (delay / 2 + kind) % 2, delay});
          slot = (slot + 1) % 4;
        end
    end
    for (int kind = 0; kind < 5; kind++)
      for (int order = 0; order < 2; order++) begin
        points[kind][order] = 0;
        gap_low[kind][order] = 1000;
        gap_high[kind][order] = -1000;
        written_once[kind][order] = 0;
      end

    while (plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() > 0) begin
      handover_point point [4];
      bit active [4];
      bit [27:0] a [4];
      bit [27:0] b [4];
      bit [27:0] c [4];
      command_item a_items [4][$];
      command_item c_items [4];
      longint released [4];
      longint arrival [4];
      string name [4];
      longint t;
      int waited;
      bit all_requested;

      // Start from empty sets, so that the first miss of a set takes the same way each time
      if (set_index == 32) begin
        wait_quiet("handover before a reset");
        check_hit_latency("handover");
        reset_block(3);
        set_index = 0;
      end
      for (int k = 0; k < 4; k++) begin
        active[k] = plan[k].size() > 0;
        if (!active[k]) continue;
        point[k] = plan[k].pop_front();
        name[k] = $sformatf("bank %0d, %s in A's queue, %s, C a %s, A's fill let go %0d cycles %s C arrived", k,
                            queue_names[point[k].kind], either(point[k].a_first, "A missed first", "B missed first"),
                            either(point[k].c_add, "add", "read"), point[k].delay < 0 ? -point[k].delay : point[k].delay,
                            either(point[k].delay < 0, "before", "after"));
        a[k] = fresh(k, set_index);
        b[k] = fresh(k, set_index);
        c[k] = fresh(k, set_index);
        controller.hold(a[k]);
        controller.hold(b[k]);
        controller.hold(c[k]);
      end
      set_index++;

      // Misses to A and B, the rest of A's queue, then C, from port k to bank k
      t = soon(2);
      for (int k = 0; k < 4; k++) begin
        longint start = t + 10 * k;
        bit [2:0] opcode;
        bit [53:0] operand;
        if (!active[k]) continue;
        arrival[k] = start + 14 + (point[k].delay < 0 ? -point[k].delay : 0);
        case (point[k].kind)
          2: begin
            opcode = OP_WRITE;
            operand = write_operand(8'h3C, 32'hA500_005A + 32'(point[k].delay));
          end
          3: begin
            opcode = OP_BYTE_ADD;
            operand = 54'(40000 + 16 * point[k].delay + k);
          end
          default: begin
            opcode = OP_ADD;
            operand = 54'(64'h1_0000_0100 + 64'(16 * point[k].delay + k));
          end
        endcase
        if (!point[k].a_first) void'(issue(k, OP_READ, b[k], 1, 0, start, 0));
        a_items[k].push_back(issue(k, opcode, a[k], 0, operand, point[k].a_first ? start : start + 1, 0));
        if (point[k].a_first) void'(issue(k, OP_READ, b[k], 1, 0, start + 1, 0));
        if (point[k].kind == 1) a_items[k].push_back(issue(k, OP_ADD, a[k], 5, 54'(-(300 + point[k].delay)), start + 2, 0));
        c_items[k] = issue(k, point[k].c_add ? OP_ADD : OP_READ, c[k], 2, point[k].c_add ? 54'(11 + point[k].delay) : 54'd0,
                           arrival[k], 0);
      end

      // Let A's fill go a fixed number of cycles after C arrives
      for (int k = 0; k < 4; k++) begin
        if (!active[k]) continue;
        wait_until(arrival[k] + point[k].delay);
        controller.release_line(a[k]);
        released[k] = cycle;
      end

      // A's way is the only one free, so C must request its line, after A's writeback
      waited = 0;
      all_requested = 0;
      while (!all_requested && waited < 80) begin
        @(negedge clk);
        waited++;
        all_requested = 1;
        for (int k = 0; k < 4; k++) if (active[k] && !board.fill_requested.exists(c[k])) all_requested = 0;
      end
      for (int k = 0; k < 4; k++) begin
        int kind, order;
        if (!active[k]) continue;
        kind = point[k].delay < 0 ? 4 : point[k].kind;
        order = point[k].a_first;
        expect_taken(c_items[k], arrival[k], "handover");
        if (!board.fill_completed.exists(a[k]) || board.fill_completed[a[k]][0] != released[k] + 3)
          board.fail($sformatf("handover: stimulus: %s: fill of A not completed three cycles after its release at cycle %0d",
                               name[k], released[k]));
        else if (!board.fill_requested.exists(c[k]))
          board.fail($sformatf("handover: %s: C's line not requested within 80 cycles of A's release at cycle %0d",
                               name[k], released[k]));
        else if (board.fill_requested[c[k]][0] <= board.fill_completed[a[k]][0])
          board.fail($sformatf("handover: %s: C's line requested at cycle %0d while both ways were pending (A filled at cycle %0d)",
                               name[k], board.fill_requested[c[k]][0], board.fill_completed[a[k]][0]));
        else begin
          int gap = int'(board.fill_requested[c[k]][0] - board.fill_completed[a[k]][0]);
          if (gap < gap_low[kind][order]) gap_low[kind][order] = gap;
          if (gap > gap_high[kind][order]) gap_high[kind][order] = gap;
        end
      end
      controller.release_all();
      wait_answered("handover fills");

      // Traffic in the set after C's fill, then A again, which must miss and read A's update
      for (int k = 0; k < 4; k++) begin
        if (!active[k]) continue;
        void'(issue(k, OP_ADD, b[k], 2, 54'(7 + point[k].delay), 0, 1));
        void'(issue(k, OP_READ, c[k], 3, 0, 0, 1));
        void'(issue(k, OP_READ, a[k], 0, 0, 0, 0));
        if (point[k].kind == 1) void'(issue(k, OP_READ, a[k], 5, 0, 0, 0));
      end
      wait_answered("handover read back");

      // Exactly one writeback of A, carrying its replayed update
      for (int k = 0; k < 4; k++) begin
        int kind, order;
        if (!active[k]) continue;
        kind = point[k].delay < 0 ? 4 : point[k].kind;
        order = point[k].a_first;
        points[kind][order]++;
        done++;
        if (writebacks_of(a[k]) != 1) begin
          board.fail($sformatf("handover: %s: line A written back %0d times, expected once", name[k], writebacks_of(a[k])));
          continue;
        end
        written_once[kind][order]++;
        for (int i = 0; i < a_items[k].size(); i++) begin
          command_t command = command_t'(a_items[k][i].word);
          int id = a_items[k][i].id;
          if (id >= 0 && board.commands[id].answered && memory.read_word(a[k], command.word) != board.commands[id].data)
            board.fail($sformatf("handover: %s: word %0d of A written back as %016h, the replayed %s left %016h",
                                 name[k], command.word, memory.read_word(a[k], command.word), opcode_name(command.opcode),
                                 board.commands[id].data));
        end
      end
      rounds++;
      if (rounds % 16 == 0) $display("handover: %0d points done at cycle %0d", done, cycle);
    end

    for (int kind = 0; kind < 5; kind++)
      for (int order = 1; order >= 0; order--)
        $display("handover: %s, %s: %0d points, C requested %0d to %0d cycles after A's fill, A written back once in %0d",
                 group_names[kind], either(order, "A missed first", "B missed first"), points[kind][order], gap_low[kind][order],
                 gap_high[kind][order], written_once[kind][order]);
  endtask

  // A stream of hits against a miss in its bank, whose fill writes and victim reads need SRAM
  // ports that the stream keeps busy. Two cases run side by side in two banks: port 0 streams
  // and port 1 misses in one, ports 2 and 3 in the other.
  localparam int STARVATION_BOUND = 600;
  localparam int STARVATION_TAIL = 1000;
  localparam int STARVATION_LEAD = 20;

  task automatic run_starvation();
    int worst = 0;
    watchdog_cycles = cycle + 20000;
    controller.ready_percent = 100;
    for (int round = 0; round < 8; round++) begin
      bit [27:0] streamed [2];
      bit [27:0] missing [2];
      bit [27:0] victims [2];
      bit [27:0] others [2];
      bit dirty_victim [2];
      command_item miss [2];
      command_item last [2];
      string name [2];
      int bank [2];
      longint start, limit, stream_end;
      int length;

      // Empty sets, so that the line filled first in a set takes the same way each time
      if (round > 0) begin
        if (board.outstanding == 0) wait_quiet("starvation before a reset");
        check_hit_latency("starvation");
        reset_block(3);
      end
      controller.latency_min = 4;
      controller.latency_max = 4;

      // The victim is filled first in another set, so that it shares its way with a stream that
      // was filled first in its own set
      for (int slot = 0; slot < 2; slot++) begin
        int variant = 2 * round + slot;
        bit same_set = variant[0];
        bit [2:0] word = 3'(variant[1]);
        bit stream_first = variant[2];
        bit dirty = variant[3];
        int port = 2 * slot + 1;
        bit [27:0] victim, other, filler;
        bank[slot] = (round + 2 * slot) % 4;
        dirty_victim[slot] = dirty;
        name[slot] = $sformatf("bank %0d, %s, word %0d, stream on the line filled %s, %s victim", bank[slot],
                               either(same_set, "miss in the streamed set", "miss in another set"), word,
                               either(stream_first, "first", "second"), either(dirty, "dirty", "clean"));
        streamed[slot] = fresh(bank[slot], 3);
        if (same_set) begin
          victim = fresh(bank[slot], 3);
          missing[slot] = fresh(bank[slot], 3);
          if (!stream_first) void'(issue(port, dirty ? OP_ADD : OP_READ, victim, 4, 54'(variant + 1), 0, 0));
          void'(issue(port, OP_READ, streamed[slot], 4, 0, 0, 0));
          if (stream_first) void'(issue(port, dirty ? OP_ADD : OP_READ, victim, 4, 54'(variant + 1), 0, 0));
          other = streamed[slot];
        end else begin
          filler = fresh(bank[slot], 3);
          victim = fresh(bank[slot], 9);
          other = fresh(bank[slot], 9);
          missing[slot] = fresh(bank[slot], 9);
          if (!stream_first) void'(issue(port, OP_READ, filler, 4, 0, 0, 0));
          void'(issue(port, OP_READ, streamed[slot], 4, 0, 0, 0));
          void'(issue(port, dirty ? OP_ADD : OP_READ, victim, 4, 54'(variant + 1), 0, 0));
          void'(issue(port, OP_READ, other, 4, 0, 0, 0));
        end
        victims[slot] = victim;
        others[slot] = other;
      end
      wait_answered("starvation lines");

      // Recency is set by hits only: a hit on the other line leaves the victim least recently used
      for (int slot = 0; slot < 2; slot++)
        if (others[slot] != streamed[slot]) void'(issue(2 * slot + 1, OP_READ, others[slot], 5, 0, 0, 1));
      wait_answered("starvation recency");

      // One add a cycle from ports 0 and 2, and one miss from ports 1 and 3 once the streams run,
      // with every fill returned 24 cycles after its request
      controller.latency_min = 24;
      controller.latency_max = 24;
      start = soon(2);
      length = STARVATION_LEAD + STARVATION_BOUND + STARVATION_TAIL + 10;
      for (int slot = 0; slot < 2; slot++) begin
        int variant = 2 * round + slot;
        for (int i = 0; i < length; i++)
          last[slot] = issue(2 * slot, OP_ADD, streamed[slot], 3'(variant[1]), 54'd1, start + i, 1);
        miss[slot] = issue(2 * slot + 1, OP_ADD, missing[slot], 2, 54'(100 + variant), start + STARVATION_LEAD, 0);
      end
      wait_until(start - 1);
      stalled_cycles[0] = 0;
      stalled_cycles[2] = 0;
      wait_until(start + STARVATION_LEAD + 1);
      limit = miss[0].taken + STARVATION_BOUND;
      if (miss[0].taken < 0 || miss[1].taken != miss[0].taken)
        board.fail($sformatf("starvation: stimulus: misses taken at cycles %0d and %0d", miss[0].taken, miss[1].taken));
      wait_until(limit);
      for (int slot = 0; slot < 2; slot++)
        if (!board.commands[miss[slot].id].answered)
          board.fail($sformatf("starvation: %s: miss of port %0d taken at cycle %0d not answered by cycle %0d while port %0d streamed hits%s",
                               name[slot], 2 * slot + 1, miss[slot].taken, limit, 2 * slot,
                               board.fill_requested.exists(missing[slot])
                               ? $sformatf(" (fill requested at cycle %0d)", board.fill_requested[missing[slot]][0])
                               : string'(" (no fill request)")));
      while (!drivers[0].idle() || !drivers[2].idle()) @(negedge clk);
      stream_end = last[0].taken < last[1].taken ? last[0].taken : last[1].taken;
      if (stream_end < limit + STARVATION_TAIL)
        board.fail($sformatf("starvation: stimulus: a stream ended at cycle %0d, before cycle %0d", stream_end,
                             limit + STARVATION_TAIL));

      // Latency of each miss, and where a miss stands that the stream held back
      wait_answered("starvation drain", 400);
      for (int slot = 0; slot < 2; slot++) begin
        command_record record = board.commands[miss[slot].id];
        string stalls = $sformatf("stream of port %0d not taken in %0d of %0d cycles", 2 * slot,
                                  stalled_cycles[2 * slot], last[slot].taken - start + 1);
        if (record.answered) begin
          int latency = int'(record.answered_at - record.taken);
          if (latency > worst) worst = latency;
          $display("starvation: %s: port %0d answered after %0d cycles%s, %s", name[slot], 2 * slot + 1, latency,
                   record.answered_at > last[slot].taken ? $sformatf(" (after its stream ended at cycle %0d)", last[slot].taken) : string'(""),
                   stalls);
        end else begin
          $display("starvation: %s: port %0d not answered by cycle %0d, %0d cycles after its stream ended, %s",
                   name[slot], 2 * slot + 1, cycle, cycle - last[slot].taken, stalls);
        end
      end

      // The victim was evicted, written back once if dirty, and the other lines stayed
      controller.latency_min = 4;
      controller.latency_max = 4;
      if (board.outstanding == 0) begin
        for (int slot = 0; slot < 2; slot++) begin
          int variant = 2 * round + slot;
          if (writebacks_of(victims[slot]) != int'(dirty_victim[slot]))
            board.fail($sformatf("starvation: %s: victim written back %0d times", name[slot], writebacks_of(victims[slot])));
          void'(issue(2 * slot + 1, OP_READ, missing[slot], 2, 0, 0, 1));
          void'(issue(2 * slot + 1, OP_READ, streamed[slot], 3'(variant[1]), 0, 0, 1));
          void'(issue(2 * slot + 1, OP_READ, others[slot], 4, 0, 0, 1));
          void'(issue(2 * slot + 1, OP_READ, victims[slot], 4, 0, 0, 0));
        end
        wait_answered("starvation read back");
      end
    end
    $display("starvation: 16 cases done at cycle %0d, longest miss latency %0d cycles against a bound of %0d", cycle, worst,
             STARVATION_BOUND);
  endtask

  // A meter after an add, byte add or masked write to its word must read the stamp that it
  // left. Stamps and operands make the true and the stale stamp give different results.
  task automatic run_stamp();
    string names [8] = '{"add", "add carrying out of bit 31", "add near the stamp's end", "negative add borrowing from bit 32",
                         "byte add", "byte add carrying out of bit 31", "masked write of bytes 0 to 3",
                         "masked write of bytes 0 and 4"};
    bit [27:0] line = fresh(2, 7);
    int checked = 0;
    watchdog_cycles = cycle + 12000;
    load_line(line);

    // Start late enough that no stamp below crosses zero by accident
    wait_until(release_edge + 1100);
    for (int kind = 0; kind < 8; kind++) begin
      for (int two_ports = 0; two_ports < 2; two_ports++)
        for (int distance = 1; distance <= 5; distance++) begin
          longint t = soon(2);
          longint change_at = t + 3;
          longint meter_at = change_at + distance;
          bit [31:0] now = 32'(meter_at + TAG_STAGE - release_edge);
          bit [31:0] stamp;
          bit [31:0] tokens = 32'd100;
          bit [2:0] opcode;
          bit [53:0] operand;
          bit [2:0] word = 3'(kind + distance);
          int meter_port = two_ports ? 1 + distance % 3 : 0;
          bit [63:0] original, changed, expected, stale, mixed;
          bit [53:0] meter_operand_value;
          bit conform, stale_conform, mixed_conform, ignored;
          command_item change, meter;
          bit [31:0] true_available, stale_available;

          // Word before the change, and the change
          case (kind)
            0: begin stamp = now - 1000; opcode = OP_ADD; operand = 54'd300; end
            1: begin stamp = 32'hFFFF_FF00; opcode = OP_ADD; operand = 54'(64'h100 + 64'(now - 700)); end
            2: begin stamp = 32'hFFFF_F830; opcode = OP_ADD; operand = 54'd1000; end
            3: begin stamp = 32'd200; opcode = OP_ADD; operand = 54'(-64'sd900); end
            4: begin stamp = now - 1000; opcode = OP_BYTE_ADD; operand = 54'd300; end
            5: begin stamp = 32'hFFFF_FFF5; opcode = OP_BYTE_ADD; operand = 54'(64'd11 + 64'(now - 700)); end
            6: begin stamp = now - 1000; opcode = OP_WRITE; operand = write_operand(8'h0F, now - 700); end
            default: begin stamp = now - 1000; opcode = OP_WRITE; operand = write_operand(8'h11, 32'h0000_00C4); end
          endcase
          original = {tokens, stamp};
          changed = apply_command(command_t'(make_command(opcode, 0, line, word, operand)), original, 0, ignored);
          if ((changed[63:32] != tokens) != (kind == 1 || kind == 3 || kind == 5 || kind == 7))
            board.fail($sformatf("stamp: stimulus: %s at distance %0d %s the token half", names[kind], distance,
                                 either(changed[63:32] != tokens, "changes", "keeps")));

          // No refill shift and a large burst, with the length between the two results
          true_available = changed[63:32] + (now - changed[31:0]);
          stale_available = changed[63:32] + (now - stamp);
          meter_operand_value = meter_operand(0, 32'hFFFF_0000,
                                              16'((true_available >> 1) + (stale_available >> 1) > 65535 ? 65535
                                                  : (true_available >> 1) + (stale_available >> 1)));
          expected = apply_command(command_t'(make_command(OP_METER, 0, line, word, meter_operand_value)), changed, now,
                                   conform);
          stale = apply_command(command_t'(make_command(OP_METER, 0, line, word, meter_operand_value)), original, now,
                                stale_conform);
          mixed = apply_command(command_t'(make_command(OP_METER, 0, line, word, meter_operand_value)),
                                {changed[63:32], stamp}, now, mixed_conform);
          if (expected == stale || expected == mixed)
            board.fail($sformatf("stamp: stimulus: %s at distance %0d gives the same meter result with the stale stamp",
                                 names[kind], distance));

          // Set the word, change it, then meter it
          void'(issue(0, OP_WRITE, line, word, write_operand(8'h0F, stamp), t, 1, HIT_LATENCY));
          void'(issue(0, OP_WRITE, line, word, write_operand(8'hF0, tokens), t + 1, 1, HIT_LATENCY));
          change = issue(0, opcode, line, word, operand, change_at, 1, HIT_LATENCY);
          meter = issue(meter_port, OP_METER, line, word, meter_operand_value, meter_at, 1, HIT_LATENCY);
          wait_answered("stamp");
          expect_taken(change, change_at, "stamp");
          expect_taken(meter, meter_at, "stamp");
          checked++;
          if (board.commands[meter.id].data != expected || board.commands[meter.id].status[STATUS_CONFORM] != conform)
            board.fail($sformatf("stamp: %s, meter %0d cycles later from port %0d: expected %016h conform %b, seen %016h conform %b (the stale stamp gives %016h conform %b)",
                                 names[kind], distance, meter_port, expected, conform, board.commands[meter.id].data,
                                 board.commands[meter.id].status[STATUS_CONFORM], mixed, mixed_conform));
        end
      $display("stamp: %s, then a meter 1 to 5 cycles later from the same and another port, done at cycle %0d",
               names[kind], cycle);
    end
    $display("stamp: %0d meters checked", checked);
  endtask

  // A held cycle holds back a waiting replay as well as a new command. In one bank a stream of
  // adds to an even word of line S starves the read of a dirty victim V, whose miss M arrives
  // 20 cycles into the stream, and line P in V's way waits for its fill. The reference case
  // keeps the stream on S. The other case is the same until shortly after P's fill is let go,
  // then sends adds to even words of P from three ports, which join P's queue and keep it
  // replaying through V's read. Both cases see the same fill at the same time, and every held
  // cycle gives V a port in both, so V's writeback may not leave later than in the reference.
  localparam int HELD_REPLAY_LEAD = 20;
  localparam int HELD_REPLAY_STREAM = 200;
  localparam int HELD_REPLAY_ADDS = 96;

  typedef struct {
    longint writeback;
    longint miss_latency;
    longint fill;
    int     replays;
    longint last_replay;
    string  gaps;
    int     held;
  } held_replay_result;

  // One case after a reset. A negative switch delay keeps the stream on S.
  task automatic held_replay_case(int bank, bit [27:0] lines [6], int release_delay, int queued, int switch_delay,
                                  output held_replay_result result);
    bit [27:0] filler = lines[0];
    bit [27:0] streamed = lines[1];
    bit [27:0] victim = lines[2];
    bit [27:0] other = lines[3];
    bit [27:0] missing = lines[4];
    bit [27:0] pending = lines[5];
    command_item stream [$];
    command_item adds [$];
    command_item waiting [$];
    command_item miss;
    longint start, writeback_at;
    int stream_length;
    string what = $sformatf("held_replay: bank %0d, P let go %0d cycles after M with %0d queued, %s", bank, release_delay,
                            queued, switch_delay < 0 ? "stream kept on S"
                                                     : $sformatf("adds to P from %0d cycles after its release", switch_delay));

    // Start from empty sets, so that the first line filled in a set takes the same way each time
    if (board.outstanding == 0) wait_quiet("held_replay before a reset");
    check_hit_latency("held_replay");
    reset_block(3);
    controller.latency_min = 4;
    controller.latency_max = 4;

    // Put S in the second way of its set, and V dirty and least recently used in the first way of another
    void'(issue(1, OP_READ, filler, 4, 0, 0, 0));
    void'(issue(1, OP_READ, streamed, 4, 0, 0, 0));
    void'(issue(1, OP_ADD, victim, 4, 54'(bank + 5), 0, 0));
    void'(issue(1, OP_READ, other, 4, 0, 0, 0));
    wait_answered("held_replay lines");
    void'(issue(1, OP_READ, other, 5, 0, 0, 1));
    wait_answered("held_replay recency");

    // Hold the fill of P, which takes the first way of an empty set
    controller.hold(pending);
    for (int i = 0; i < queued; i++) waiting.push_back(issue(3, OP_ADD, pending, 3'(2 * i), 54'(i + 1), 0, 0));
    wait_cycles(20);

    // Stream adds to S, send M, then let P go
    controller.latency_min = 24;
    controller.latency_max = 24;
    start = soon(2);
    stream_length = switch_delay < 0 ? HELD_REPLAY_STREAM : HELD_REPLAY_LEAD + release_delay + switch_delay;
    for (int i = 0; i < stream_length; i++) stream.push_back(issue(0, OP_ADD, streamed, 0, 54'd1, start + i, 1));
    miss = issue(1, OP_ADD, missing, 1, 54'(77 + bank), start + HELD_REPLAY_LEAD, 0);
    wait_until(start + HELD_REPLAY_LEAD + release_delay - 1);
    controller.release_line(pending);

    // Send adds to even words of P from ports 0, 2 and 3, one a cycle each
    if (switch_delay >= 0)
      for (int i = 0; i < HELD_REPLAY_ADDS; i++)
        adds.push_back(issue(i % 3 == 0 ? 0 : i % 3 + 1, OP_ADD, pending, 3'(2 * (i % 4)), 54'(i + 2),
                             soon(switch_delay + i / 3)));

    // Wait for the writeback of V, then drain
    while (!board.written_back.exists(victim) && cycle < start + 800) @(negedge clk);
    wait_answered("held_replay drain");
    expect_taken(miss, start + HELD_REPLAY_LEAD, what);
    if (!board.written_back.exists(victim) || board.written_back[victim].size() != 1) begin
      board.fail($sformatf("%s: victim V written back %0d times, expected once", what,
                           board.written_back.exists(victim) ? board.written_back[victim].size() : 0));
      result.writeback = -1;
      return;
    end
    writeback_at = board.written_back[victim][0];
    result.writeback = writeback_at - miss.taken;
    result.miss_latency = board.commands[miss.id].answered_at - miss.taken;
    result.fill = board.fill_completed.exists(pending) ? board.fill_completed[pending][0] - miss.taken : -1;

    // Count P's replayed adds
    result.replays = 0;
    result.last_replay = -1;
    foreach (adds[i]) begin
      command_record record = board.commands[adds[i].id];
      if (record.hit()) continue;
      result.replays++;
      if (record.answered_at - miss.taken > result.last_replay) result.last_replay = record.answered_at - miss.taken;
    end

    // Find the cycles without a stream response after M, and those after P's replays
    result.gaps = "";
    result.held = 0;
    for (int i = 1; i < stream.size(); i++) begin
      longint previous = board.commands[stream[i - 1].id].answered_at;
      longint gap = previous + 1 - HIT_LATENCY;
      if (board.commands[stream[i].id].answered_at == previous + 1 || gap > writeback_at) continue;
      if (gap < miss.taken) continue;
      result.gaps = {result.gaps, $sformatf(" +%0d", gap - miss.taken)};
      if (board.commands[waiting[waiting.size() - 1].id].answered_at <= previous) result.held++;
    end
    if (switch_delay < 0 && stream[stream.size() - 1].taken <= writeback_at)
      board.fail($sformatf("%s: stimulus: the stream on S ended at cycle %0d, before V's writeback at cycle %0d", what,
                           stream[stream.size() - 1].taken, writeback_at));
    if (switch_delay < 0 && result.held < 2)
      board.fail($sformatf("%s: stimulus: V's read did not starve, %0d held cycles seen on the stream before its writeback",
                           what, result.held));
  endtask

  task automatic run_held_replay();
    // P let go 2 to 14 cycles after M. The adds to P start at delays at which its queue refills
    // before it empties, which the run checks.
    int release_delays [4] = '{2, 6, 10, 14};
    int queued [4] = '{1, 2, 1, 3};
    int switch_delays [4][2] = '{'{5, 6}, '{5, 7}, '{4, 6}, '{6, 7}};
    int worst = -1000;
    watchdog_cycles = cycle + 12000;
    controller.ready_percent = 100;
    for (int bank = 0; bank < 4; bank++) begin
      bit [27:0] lines [6];
      held_replay_result reference;
      held_replay_result results [2];

      // Use the same lines in every case of the bank
      lines[0] = fresh(bank, 3);
      lines[1] = fresh(bank, 3);
      lines[2] = fresh(bank, 9);
      lines[3] = fresh(bank, 9);
      lines[4] = fresh(bank, 9);
      lines[5] = fresh(bank, 12);
      held_replay_case(bank, lines, release_delays[bank], queued[bank], -1, reference);
      for (int k = 0; k < 2; k++) begin
        held_replay_case(bank, lines, release_delays[bank], queued[bank], switch_delays[bank][k], results[k]);
        if (reference.writeback < 0 || results[k].writeback < 0) continue;
        if (results[k].last_replay <= reference.writeback)
          board.fail($sformatf("held_replay: bank %0d, adds to P from %0d cycles after its release: stimulus: P's last replayed add answered %0d cycles after M, before V's writeback in the reference case at %0d",
                               bank, switch_delays[bank][k], results[k].last_replay, reference.writeback));
        if (results[k].writeback - reference.writeback > worst) worst = int'(results[k].writeback - reference.writeback);
        if (results[k].writeback > reference.writeback)
          board.fail($sformatf("held_replay: bank %0d, adds to P from %0d cycles after its release: V written back %0d cycles after M while P's queue replayed, later than the %0d cycles with the stream kept on S, so a held cycle did not give V a port",
                               bank, switch_delays[bank][k], results[k].writeback, reference.writeback));
      end
      $display("held_replay: bank %0d, P (%0d queued) filled %0d cycles after M: with the stream kept on S, V written back after %0d cycles, stream gaps at%s",
               bank, queued[bank], reference.fill, reference.writeback, reference.gaps);
      for (int k = 0; k < 2; k++)
        $display("held_replay: bank %0d, adds to P from %0d cycles after its release: V written back after %0d cycles, %0d of P's adds replayed, the last %0d cycles after M, M answered after %0d cycles",
                 bank, switch_delays[bank][k], results[k].writeback, results[k].replays, results[k].last_replay,
                 results[k].miss_latency);
    end
    $display("held_replay: 12 cases done at cycle %0d, V's writeback at most %0d cycles later than with the stream kept on S",
             cycle, worst);
  endtask

  // Filled misses of one bank replay in turns. In each case the fill of line A returns first,
  // and a stream of adds from one or four ports keeps A's queue from emptying while the fills
  // of the other lines, each with commands queued, return one after another. Held misses sent
  // first take entries ahead of the case's lines, and the order of the misses decides where A
  // stands among them. In the last cases A is the bank's only filled miss, and its stream must
  // keep the bank busy. Every case starts after a reset, with each line in a set of its own.
  localparam int TURN_BOUND = 400;
  localparam int TURN_LEAD = 16;
  localparam int TURN_REACH = 1000;
  localparam int TURN_ALONE_SLACK = 20;

  typedef struct {
    int bank;
    int stream_ports;
    int stream_port;
    int fillers;
    int a_position;
    int others;
    int queued [5];
    int gap;
    int adds;
  } turns_plan;

  // Pending-miss entry of a line whose fill the controller still owes
  function automatic int held_entry(bit [27:0] line);
    foreach (controller.jobs[i])
      if (controller.jobs[i].line == line) return int'(controller.jobs[i].id[2:0]);
    return -1;
  endfunction

  task automatic wait_fill(bit [27:0] line, int limit, string what);
    int waited = 0;
    while (!board.fill_completed.exists(line) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!board.fill_completed.exists(line))
      board.fail($sformatf("%s: fill of line %07h not completed within %0d cycles of its release", what, line, limit));
  endtask

  task automatic replay_turns_case(int index, turns_plan plan, inout int worst, inout int measured, inout int alone_worst);
    bit [27:0] fillers [$];
    bit [27:0] lines [$];
    bit [27:0] a_line;
    int entries [$];
    command_item first [$];
    command_item stream [$];
    longint start, t, a_fill, last_stream;
    int set = 1;
    int waited = 0;
    int a_entry, stream_hits;
    bit requested;
    string what = $sformatf("replay_turns: case %0d, bank %0d", index, plan.bank);

    if (board.outstanding == 0) wait_quiet("replay_turns before a reset");
    check_hit_latency("replay_turns");
    reset_block(3);
    controller.latency_min = 4;
    controller.latency_max = 4;

    // Put each line in a set of its own and hold every fill
    for (int i = 0; i < plan.fillers; i++) fillers.push_back(fresh(plan.bank, set++));
    for (int i = 0; i <= plan.others; i++) begin
      bit [27:0] line = fresh(plan.bank, set++);
      if (i == plan.a_position) a_line = line;
      else lines.push_back(line);
    end
    foreach (fillers[i]) controller.hold(fillers[i]);
    foreach (lines[i]) controller.hold(lines[i]);
    controller.hold(a_line);

    // Send one miss a line, two cycles apart, then the rest of each queue from every port
    t = soon(2);
    foreach (fillers[i]) begin
      void'(issue(1, OP_READ, fillers[i], 0, 0, t, 0));
      t += 2;
    end
    for (int i = 0; i <= plan.others; i++) begin
      int k = i > plan.a_position ? i - 1 : i;
      if (i == plan.a_position) void'(issue(i % 4, OP_READ, a_line, 0, 0, t, 0));
      else first.push_back(issue(i % 4, OP_ADD, lines[k], 1, 54'(100 * index + i), t, 0));
      t += 2;
    end
    for (int k = 0; k < plan.others; k++)
      for (int j = 1; j < plan.queued[k]; j++)
        void'(issue((k + j) % 4, OP_ADD, lines[k], 3'(j + 1), 54'(1000 * index + 16 * k + j), t, 0));

    // Wait for every line's fill request, since the stream fills A's queue and holds the bank
    requested = 0;
    while (!requested && waited < 200) begin
      @(negedge clk);
      waited++;
      requested = drivers_idle() && board.fill_requested.exists(a_line);
      foreach (lines[k]) if (!board.fill_requested.exists(lines[k])) requested = 0;
      foreach (fillers[k]) if (!board.fill_requested.exists(fillers[k])) requested = 0;
    end
    if (!requested) board.fail($sformatf("%s: stimulus: misses not all requested within 200 cycles", what));
    a_entry = held_entry(a_line);
    foreach (lines[k]) entries.push_back(held_entry(lines[k]));

    // Stream adds to A, let A's fill go once its queue is full, then the others one after another
    start = soon(2);
    for (int i = 0; i < plan.adds; i++)
      stream.push_back(issue(plan.stream_ports == 1 ? plan.stream_port : i % 4, OP_ADD, a_line, 3'(i), 54'(i + 1), start));
    wait_until(start + TURN_LEAD);
    controller.release_line(a_line);
    wait_fill(a_line, 40, what);
    a_fill = board.fill_completed.exists(a_line) ? board.fill_completed[a_line][0] : cycle;
    foreach (lines[k]) begin
      wait_cycles(plan.gap);
      controller.release_line(lines[k]);
      wait_fill(lines[k], 400, what);
    end

    // Drain the stream, then let the held misses go
    waited = 0;
    while (!(drivers_idle() && board.commands[stream[stream.size() - 1].id].answered) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    controller.release_all();
    wait_answered("replay_turns drain");

    // Measure each line's wait from the last beat of its fill to its first queued command's answer
    stream_hits = 0;
    last_stream = 0;
    foreach (stream[i]) begin
      command_record record = board.commands[stream[i].id];
      if (record.hit()) stream_hits++;
      if (record.answered_at > last_stream) last_stream = record.answered_at;
    end
    $display("%s: A in entry %0d, %0d held entries, %0d adds to A from %s, the last answered %0d cycles after A's fill, %0d of them hits",
             what, a_entry, plan.fillers, stream.size(),
             plan.stream_ports == 1 ? $sformatf("port %0d", plan.stream_port) : string'("ports 0 to 3"),
             last_stream - a_fill, stream_hits);
    foreach (first[k]) begin
      command_record record = board.commands[first[k].id];
      longint fill, answer;
      int replays = 0;
      if (!record.answered || !board.fill_completed.exists(lines[k])) continue;
      fill = board.fill_completed[lines[k]][0];
      answer = record.answered_at;
      foreach (stream[i])
        if (board.commands[stream[i].id].answered_at > fill && board.commands[stream[i].id].answered_at < answer) replays++;
      measured++;
      if (answer - fill > worst) worst = int'(answer - fill);
      $display("%s: entry %0d with %0d queued, filled %0d cycles after A, first queued command answered %0d cycles after its fill, %0d of A's adds answered between",
               what, entries[k], plan.queued[k], fill - a_fill, answer - fill, replays);
      if (answer - fill > TURN_BOUND)
        board.fail($sformatf("%s: first queued command of line %07h answered %0d cycles after the last beat of its fill at cycle %0d, more than %0d, while A's queue replayed",
                             what, lines[k], answer - fill, fill, TURN_BOUND));
      else if (last_stream <= answer)
        board.fail($sformatf("%s: stimulus: A's last add answered at cycle %0d, before the first queued command of line %07h at cycle %0d",
                             what, last_stream, lines[k], answer));
    end
    if (stream_hits > 0)
      board.fail($sformatf("%s: stimulus: %0d of A's %0d adds hit, so A's queue emptied", what, stream_hits, stream.size()));

    // Check A's pace alone: its turn never ends, so each bank cycle takes an add or replays one
    if (plan.others == 0) begin
      int excess = int'(last_stream - a_fill) - 2 * plan.adds;
      if (excess > alone_worst) alone_worst = excess;
      if (excess > TURN_ALONE_SLACK)
        board.fail($sformatf("%s: A's %0d adds, with no other filled miss in the bank, answered %0d cycles after A's fill, more than two cycles an add and %0d, so the bank left cycles unused while A was its only filled miss",
                             what, plan.adds, last_stream - a_fill, TURN_ALONE_SLACK));
    end
  endtask

  task automatic run_replay_turns();
    turns_plan plans [$];
    int worst = 0;
    int measured = 0;
    int alone = 0;
    int alone_worst = -1000;
    watchdog_cycles = cycle + 16000;
    controller.ready_percent = 100;

    // A's adds join its queue for as long as the stream lasts, up to about 750 cycles after its
    // fill at two bank cycles an add, which is beyond the model's usual reach for a miss.
    board.miss_fill_reach = TURN_REACH;
    plans.push_back('{bank: 0, stream_ports: 1, stream_port: 0, fillers: 0, a_position: 0, others: 1,
                      queued: '{1, 0, 0, 0, 0}, gap: 4, adds: 300});
    plans.push_back('{bank: 1, stream_ports: 4, stream_port: 0, fillers: 0, a_position: 1, others: 1,
                      queued: '{3, 0, 0, 0, 0}, gap: 12, adds: 280});
    plans.push_back('{bank: 2, stream_ports: 1, stream_port: 2, fillers: 0, a_position: 0, others: 2,
                      queued: '{4, 2, 0, 0, 0}, gap: 0, adds: 300});
    plans.push_back('{bank: 3, stream_ports: 4, stream_port: 0, fillers: 2, a_position: 1, others: 3,
                      queued: '{2, 4, 3, 0, 0}, gap: 8, adds: 320});
    plans.push_back('{bank: 0, stream_ports: 4, stream_port: 0, fillers: 4, a_position: 2, others: 2,
                      queued: '{4, 1, 0, 0, 0}, gap: 20, adds: 300});
    plans.push_back('{bank: 1, stream_ports: 1, stream_port: 3, fillers: 0, a_position: 4, others: 4,
                      queued: '{4, 3, 4, 1, 0}, gap: 2, adds: 320});
    plans.push_back('{bank: 2, stream_ports: 4, stream_port: 0, fillers: 0, a_position: 2, others: 5,
                      queued: '{4, 4, 3, 4, 2}, gap: 0, adds: 340});
    plans.push_back('{bank: 3, stream_ports: 1, stream_port: 1, fillers: 3, a_position: 1, others: 2,
                      queued: '{1, 4, 0, 0, 0}, gap: 30, adds: 300});
    plans.push_back('{bank: 0, stream_ports: 4, stream_port: 0, fillers: 5, a_position: 0, others: 0,
                      queued: '{0, 0, 0, 0, 0}, gap: 0, adds: 200});
    plans.push_back('{bank: 1, stream_ports: 1, stream_port: 1, fillers: 0, a_position: 0, others: 0,
                      queued: '{0, 0, 0, 0, 0}, gap: 0, adds: 200});
    plans.push_back('{bank: 2, stream_ports: 1, stream_port: 2, fillers: 3, a_position: 0, others: 0,
                      queued: '{0, 0, 0, 0, 0}, gap: 0, adds: 200});
    plans.push_back('{bank: 3, stream_ports: 4, stream_port: 0, fillers: 1, a_position: 0, others: 0,
                      queued: '{0, 0, 0, 0, 0}, gap: 0, adds: 200});
    plans.push_back('{bank: 2, stream_ports: 4, stream_port: 0, fillers: 0, a_position: 0, others: 0,
                      queued: '{0, 0, 0, 0, 0}, gap: 0, adds: 200});
    foreach (plans[i]) begin
      replay_turns_case(i, plans[i], worst, measured, alone_worst);
      if (plans[i].others == 0) alone++;
    end
    board.miss_fill_reach = MISS_FILL_REACH;
    $display("replay_turns: %0d cases done at cycle %0d, %0d waiting misses, longest wait from a fill to its first answer %0d cycles against a bound of %0d",
             plans.size(), cycle, measured, worst, TURN_BOUND);
    $display("replay_turns: A alone in %0d cases, its adds answered at most %0d cycles later than two cycles an add after its fill, against %0d",
             alone, alone_worst, TURN_ALONE_SLACK);
  endtask

  initial begin
    bit [63:0] base_seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    saturating = revision == "saturating";
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("reference=%s", trace_file));
    base_seed = 64'(seed) * 64'h1_0000 + 64'(test_name.len());
    foreach (test_name[i]) base_seed = base_seed * 31 + 64'(test_name[i]);
    watchdog_cycles = 40000;

    memory = new();
    board = new(memory);
    controller = new(board, memory, base_seed + 1);
    for (int p = 0; p < 4; p++) begin
      drivers[p] = new(p, board, base_seed + 10 + p);
      cmd_valid[p] = 1'b0;
      cmd_data[p] = 96'd0;
      ready_low_seen[p] = 0;
      stalled_cycles[p] = 0;
    end
    $display("bench: run %s, seed %0d, clock %0.3f ns, %s revision", test_name, seed, period_ns, revision);
    if (revision != "base" && revision != "saturating") board.fail($sformatf("unknown revision %s", revision));

    // First reset
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(6);

    case (test_name)
      "workload": run_workload();
      "hashed":   run_hashed();
      "random":   run_random();
      "forward": begin
        run_forward();
        wait_quiet("forward part");
        run_saturation();
        wait_quiet("saturation part");
        run_meter_rate();
      end
      "pending":  run_pending();
      "config":   run_config();
      "reset":    run_reset();
      "review":   run_review();
      "model":    run_model();
      "second_review": run_second_review();
      "handover": run_handover();
      "starvation": run_starvation();
      "stamp":    run_stamp();
      "held_replay": run_held_replay();
      "replay_turns": run_replay_turns();
      "saturation": run_saturation();
      "meter_rate": run_meter_rate();
      default:    board.fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet("end of run");
    board.drained_checks();
    begin
      int count, worst, late;
      board.hit_latency(0, cycle, count, worst, late);
      $display("bench: %0d uncontended hits, longest %0d cycles; late hits excused by a possible victim read or fill write: %0d, and %0d of the commands expected at the hit latency",
               count, worst, board.held_excused_hits, board.held_excused_responses);
    end
    wait_cycles(40);
    if (trace_check && trace_index != reference_cycle.size())
      board.fail($sformatf("workload: %0d responses, the reference trace has %0d", trace_index, reference_cycle.size()));
    finish_run("");
  end

endmodule
