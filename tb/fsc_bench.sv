// Menton-FSC testbench components

package fsc_bench;
  import fsc_reference::*;

  // One command as an engine offers it
  class command_item;
    bit [95:0] word;
    longint    not_before;
    int        expect_hit;
    int        expect_latency;
    int        id;
    longint    taken;

    function new(bit [95:0] word_in, longint not_before_in = 0, int expect_hit_in = -1, int expect_latency_in = -1);
      word = word_in;
      not_before = not_before_in;
      expect_hit = expect_hit_in;
      expect_latency = expect_latency_in;
      id = -1;
      taken = -1;
    endfunction
  endclass

  // Sources of generated traffic
  typedef enum int {TRAFFIC_NONE, TRAFFIC_WORKLOAD, TRAFFIC_HASHED, TRAFFIC_RANDOM} traffic_t;

  class traffic_generator;
    traffic_t     mode;
    random_source random;
    bit           enabled;

    // Packets of three commands on one flow's line
    int        packet_left[4];
    int        packet_step[4];
    int        packet_template[4];
    bit [27:0] packet_line[4];
    int        packet_bank[4];
    int        packet_expect[4];
    int        packet_length[4];

    // Lines
    bit [27:0] working[4][$];
    bit [27:0] warm[4][$];
    bit        is_working[bit [27:0]];
    int        cold_serial;
    int        cold_ppm;
    bit        warmed;
    longint    cold_packets;

    // Random traffic
    bit [27:0] pool[$];
    int        offer_percent;
    int        config_percent;
    int        error_percent;
    int        repeat_percent;
    bit [27:0] last_line[4];
    bit [2:0]  last_word[4];

    function new(traffic_t mode_in, bit [63:0] seed);
      mode = mode_in;
      random = new(seed);
      enabled = 0;
      warmed = 0;
      cold_serial = 0;
      cold_ppm = 0;
      cold_packets = 0;
      offer_percent = 100;
      config_percent = 0;
      error_percent = 0;
      repeat_percent = 0;
      for (int p = 0; p < 4; p++) begin
        packet_left[p] = 0;
        packet_bank[p] = -1;
      end
    endfunction

    // Working set of two lines in each of the first sets of every bank, plus lines for the cold sets
    function void build_working_set(int working_sets, int cold_sets_warmed);
      for (int bank = 0; bank < 4; bank++) begin
        for (int set = 0; set < working_sets; set++)
          for (int way = 0; way < 2; way++) begin
            bit [27:0] line;
            line = line_at(2'(bank), 5'(set), 21'(16'h0100 + random.below(16'h7000) * 2 + way));
            while (is_working.exists(line))
              line = line_at(2'(bank), 5'(set), 21'(16'h0100 + random.below(16'h7000) * 2 + way));
            working[bank].push_back(line);
            warm[bank].push_back(line);
            is_working[line] = 1;
          end
        for (int set = working_sets; set < working_sets + cold_sets_warmed; set++)
          for (int way = 0; way < 2; way++)
            warm[bank].push_back(fresh_line(bank, set));
        for (int i = warm[bank].size() - 1; i > 0; i--) begin
          int j;
          bit [27:0] swap;
          j = random.below(i + 1);
          swap = warm[bank][i];
          warm[bank][i] = warm[bank][j];
          warm[bank][j] = swap;
        end
      end
    endfunction

    function bit [27:0] fresh_line(int bank, int set);
      cold_serial++;
      return line_at(2'(bank), 5'(set), 21'(21'h10_0000 + cold_serial));
    endfunction

    function bit warm_done();
      for (int bank = 0; bank < 4; bank++)
        if (warm[bank].size() != 0) return 0;
      return 1;
    endfunction

    // Next command of a port, or null to offer nothing this cycle
    function command_item next(int port, longint cycle);
      if (!enabled) return null;
      case (mode)
        TRAFFIC_WORKLOAD: return next_packet_command(port);
        TRAFFIC_HASHED:   return next_hashed(port);
        TRAFFIC_RANDOM:   return next_random(port);
        default:          return null;
      endcase
    endfunction

    // Called when a command of the port was taken
    function void taken(int port);
      if (mode == TRAFFIC_WORKLOAD && packet_left[port] > 0) packet_left[port]--;
    endfunction

    // Sustained workload: each port works on one bank that no other port holds
    function command_item next_packet_command(int port);
      if (packet_left[port] == 0) begin
        int free_banks[$];
        int bank;
        for (int b = 0; b < 4; b++) begin
          bit held = 0;
          for (int other = 0; other < 4; other++)
            if (other != port && packet_left[other] > 0 && packet_bank[other] == b) held = 1;
          if (!held) free_banks.push_back(b);
        end
        bank = free_banks[random.below(free_banks.size())];
        packet_bank[port] = bank;
        packet_left[port] = 3;
        packet_step[port] = 0;
        packet_length[port] = random.range(64, 1518);
        packet_template[port] = pick_template();
        if (warm[bank].size() > 0) begin
          packet_line[port] = warm[bank].pop_front();
          packet_expect[port] = 0;
        end else if (random.chance_ppm(cold_ppm)) begin
          packet_line[port] = fresh_line(bank, 28 + random.below(4));
          packet_expect[port] = 0;
          cold_packets++;
        end else begin
          packet_line[port] = working[bank][random.below(working[bank].size())];
          packet_expect[port] = warmed ? 1 : -1;
        end
      end
      // Only the first command on a fresh line is sure to miss: the others may reach the tag
      // stage after the fill if the block holds them back.
      begin
        command_item item = new(packet_command(port), 0,
                                packet_expect[port] == 0 && packet_step[port] > 0 ? -1 : packet_expect[port], -1);
        packet_step[port]++;
        return item;
      end
    endfunction

    function bit [53:0] random_write();
      bit [7:0] mask = 8'(random.next());
      bit [31:0] value = 32'(random.next());
      return write_operand(mask, value);
    endfunction

    function int pick_template();
      int draw = random.below(100);
      if (draw < 50) return 0;
      if (draw < 65) return 1;
      if (draw < 75) return 2;
      if (draw < 85) return 3;
      if (draw < 95) return 4;
      return 5;
    endfunction

    // Three updates of a flow: counters, meter, reads and masked writes
    function bit [95:0] packet_command(int port);
      bit [27:0] line = packet_line[port];
      bit [15:0] length = 16'(packet_length[port]);
      bit [3:0] shift = 4'(random.below(8));
      bit [31:0] burst = 32'(random.range(2000, 2000000));
      bit [53:0] meter = meter_operand(shift, burst, length);
      bit [53:0] write = random_write();
      int step = packet_step[port];
      case (packet_template[port])
        0: case (step)
             0: return make_command(OP_ADD, 0, line, 0, 54'd1);
             1: return make_command(OP_BYTE_ADD, 0, line, 1, 54'(length));
             default: return make_command(OP_METER, 0, line, 2, meter);
           endcase
        1: case (step)
             0: return make_command(OP_BYTE_ADD, 0, line, 1, 54'(length));
             1: return make_command(OP_ADD, 0, line, 0, 54'd1);
             default: return make_command(OP_READ, 0, line, 1, 0);
           endcase
        2: case (step)
             0: return make_command(OP_METER, 0, line, 2, meter);
             1: return make_command(OP_READ, 0, line, 2, 0);
             default: return make_command(OP_WRITE, 0, line, 3, write);
           endcase
        3: return make_command(OP_ADD, 0, line, 4, 54'(random.next()));
        4: case (step)
             0: return make_command(OP_WRITE, 0, line, 5, write);
             1: return make_command(OP_READ, 0, line, 5, 0);
             default: return make_command(OP_BYTE_ADD, 0, line, 5, 54'(length));
           endcase
        default: case (step)
             0: return make_command(OP_READ, 0, line, 6, 0);
             1: return make_command(OP_ADD, 0, line, 6, 54'(random.next()));
             default: return make_command(OP_METER, 0, line, 6, meter);
           endcase
      endcase
    endfunction

    // Hashed traffic: random lines of the working set, banks as they fall
    function command_item next_hashed(int port);
      bit [27:0] line;
      int bank;
      if (warm_done()) begin
        bank = random.below(4);
        line = working[bank][random.below(working[bank].size())];
      end else begin
        bank = port;
        while (warm[bank].size() == 0) bank = (bank + 1) % 4;
        line = warm[bank].pop_front();
      end
      begin
        command_item item = new(random_data_command(line, 3'(random.below(8)), port), 0,
                                warmed && is_working.exists(line) ? 1 : -1, -1);
        return item;
      end
    endfunction

    // Random traffic over a small pool of lines that share a few sets
    function command_item next_random(int port);
      bit [27:0] line;
      bit [2:0] word;
      int draw;
      if (!random.chance(offer_percent)) return null;
      draw = random.below(100);
      if (draw < config_percent) begin
        bit [95:0] encoded;
        bit [7:0] address;
        int pick, counter;
        bit write;
        bit [27:0] target;
        bit [31:0] value;
        command_item item;
        pick = random.below(8);
        counter = random.below(17);
        write = random.chance(50);
        target = pool[random.below(pool.size())];
        value = 32'(random.next());
        address = pick == 0 ? REG_ID : pick == 1 ? REG_CONTROL : pick < 5 ? REG_SCRATCH : 8'(REG_HITS + counter);

        // Build the word first: the simulator's current release passes zero to a constructor
        // whose argument is a package function's result.
        encoded = make_command(OP_CONFIG, 0, target, 0, config_operand(write && address == REG_SCRATCH, address, value));
        item = new(encoded);
        return item;
      end
      if (draw < config_percent + error_percent) begin
        bit [95:0] encoded;
        bit [2:0] opcode, target_word;
        bit [27:0] target;
        bit [53:0] operand;
        command_item item;
        opcode = 3'(random.range(6, 7));
        target = pool[random.below(pool.size())];
        target_word = 3'(random.below(8));
        operand = 54'(random.next());
        encoded = make_command(opcode, 0, target, target_word, operand);
        item = new(encoded);
        return item;
      end
      if (random.chance(repeat_percent) && last_line[port] != 0) begin
        line = last_line[port];
        word = last_word[port];
        if (random.chance(50)) word = 3'(random.below(8));
      end else begin
        line = pool[random.below(pool.size())];
        word = 3'(random.below(4));
        if (random.chance(25)) word = word + 4;
      end
      last_line[port] = line;
      last_word[port] = word;
      begin
        command_item item = new(random_data_command(line, word, port));
        return item;
      end
    endfunction

    function bit [95:0] random_data_command(bit [27:0] line, bit [2:0] word, int port);
      int draw = random.below(100);
      if (draw < 20) return make_command(OP_READ, 0, line, word, 54'(random.next()));
      if (draw < 40) return make_command(OP_ADD, 0, line, word, 54'(random.next()));
      if (draw < 55) return make_command(OP_BYTE_ADD, 0, line, word, 54'(random.below(65536)));
      if (draw < 72) begin
        bit [3:0] shift;
        bit [31:0] burst;
        bit [15:0] length;
        shift = 4'(random.below(16));
        burst = 32'(random.next());
        length = 16'(random.next());
        return make_command(OP_METER, 0, line, word, meter_operand(shift, burst, length));
      end
      return make_command(OP_WRITE, 0, line, word, 54'(random.next()));
    endfunction
  endclass

  // One engine's command port
  class port_driver;
    int               port;
    scoreboard        board;
    traffic_generator traffic;
    random_source     random;
    command_item      queue[$];
    command_item      offer;
    bit [7:0]         next_tag;
    int               withdraw_percent;
    bit               valid;
    bit [95:0]        data;
    longint           taken_count;

    function new(int port_in, scoreboard board_in, bit [63:0] seed);
      port = port_in;
      board = board_in;
      random = new(seed);
      traffic = null;
      offer = null;
      next_tag = 0;
      withdraw_percent = 0;
      valid = 0;
      data = 0;
      taken_count = 0;
    endfunction

    function command_item push(bit [95:0] word, longint not_before = 0, int expect_hit = -1, int expect_latency = -1);
      command_item item = new(word, not_before, expect_hit, expect_latency);
      queue.push_back(item);
      return item;
    endfunction

    function bit idle();
      return queue.size() == 0 && offer == null;
    endfunction

    // Drop what the engine holds, as a reset does to its pipeline
    function void flush();
      queue.delete();
      offer = null;
    endfunction

    // Sample the transfer at this edge, then choose what to drive next
    function void step(longint cycle, bit ready);
      bit withdraw;
      if (valid && ready && offer != null) begin
        offer.id = board.command_taken(port, offer.word, cycle, offer.expect_hit, offer.expect_latency);
        offer.taken = cycle;
        taken_count++;
        if (traffic != null) traffic.taken(port);
        offer = null;
      end
      if (offer == null) begin
        if (queue.size() > 0) begin
          if (queue[0].not_before <= cycle + 1) offer = queue.pop_front();
        end else if (traffic != null) begin
          offer = traffic.next(port, cycle);
        end
        if (offer != null) assign_tag();
      end
      valid = offer != null;
      withdraw = random.chance(withdraw_percent);
      if (valid && withdraw) valid = 0;
      if (valid) data = offer.word;
      else begin
        data[95:32] = random.next();
        data[31:0] = 32'(random.next());
      end
    endfunction

    function void assign_tag();
      command_t command = command_t'(offer.word);
      int tries = 0;
      while (board.tag_busy(port, next_tag) && tries < 256) begin
        next_tag++;
        tries++;
      end
      command.tag = next_tag;
      next_tag++;
      offer.word = command;
    endfunction
  endclass

  // A fill that the controller owes
  class fill_job;
    bit [4:0]   id;
    bit [27:0]  line;
    bit [511:0] data;
    longint     due;
    longint     requested;
  endclass

  // Memory controller at the far end of the link
  class memory_controller;
    scoreboard     board;
    backing_memory memory;
    random_source  random;

    // Settings
    int ready_percent;
    int latency_min;
    int latency_max;
    int fill_percent;
    bit hold_all;
    bit held[bit [27:0]];
    bit stall_after_first_beat;
    bit stalled;

    // Driven values
    bit         req_ready;
    bit         fill_valid;
    bit [4:0]   fill_id;
    bit         fill_last;
    bit [255:0] fill_data;

    // State
    fill_job    jobs[$];
    fill_job    active;
    bit         second_beat;
    bit         half;
    bit [4:0]   half_id;
    bit [27:0]  half_line;
    bit [255:0] half_data;
    longint     half_cycle;
    int         expect_fill_id[4];
    bit         id_busy[32];
    bit         line_busy[bit [27:0]];
    bit         held_request;
    bit [34:0]  held_fields;
    bit [255:0] held_data;

    // Counts
    longint fill_requests;
    longint fills;
    longint writebacks;
    longint discarded_fills;
    longint discarded_halves;
    bit [27:0] writeback_lines[$];
    bit [27:0] request_lines[$];

    function new(scoreboard board_in, backing_memory memory_in, bit [63:0] seed);
      board = board_in;
      memory = memory_in;
      random = new(seed);
      ready_percent = 100;
      latency_min = 20;
      latency_max = 60;
      fill_percent = 100;
      hold_all = 0;
      stall_after_first_beat = 0;
      stalled = 0;
      clear();
    endfunction

    function void clear();
      jobs.delete();
      active = null;
      second_beat = 0;
      half = 0;
      for (int b = 0; b < 4; b++) expect_fill_id[b] = -1;
      for (int i = 0; i < 32; i++) id_busy[i] = 0;
      line_busy.delete();
      held_request = 0;
      req_ready = 0;
      fill_valid = 0;
      fill_last = 0;
      fill_id = 0;
      fill_data = 0;
      stalled = 0;
    endfunction

    function void hold(bit [27:0] line);
      held[line] = 1;
    endfunction

    function void release_line(bit [27:0] line);
      held.delete(line);
    endfunction

    function void release_all();
      held.delete();
      hold_all = 0;
    endfunction

    function bit idle();
      return jobs.size() == 0 && active == null && !half;
    endfunction

    function bit requested(bit [27:0] line);
      return line_busy.exists(line);
    endfunction

    // One clock edge: transfers first, then reset, then the next driven values
    function void step(longint cycle, bit in_reset, bit req_valid, bit req_write, bit req_last, bit [4:0] req_id,
                       bit [27:0] req_addr, bit [255:0] req_data, bit block_fill_ready);
      bit ready_draw;
      // Requests are held until taken
      if (held_request && !in_reset) begin
        if (!req_valid)
          board.fail($sformatf("link: mem_req_valid fell at cycle %0d before the beat was taken", cycle));
        else if ({req_write, req_last, req_id, req_addr} != held_fields || (req_write && req_data != held_data))
          board.fail($sformatf("link: request changed at cycle %0d before the beat was taken: write %b last %b ID %02h line %07h, held write %b last %b ID %02h line %07h%s",
                               cycle, req_write, req_last, req_id, req_addr, held_fields[34], held_fields[33],
                               held_fields[32:28], held_fields[27:0], req_data != held_data ? ", data changed" : ""));
      end
      held_request = req_valid && !req_ready;
      held_fields = {req_write, req_last, req_id, req_addr};
      held_data = req_data;
      if (req_valid && req_ready) request_beat(cycle, req_write, req_last, req_id, req_addr, req_data);

      // Fill beats
      if (fill_valid && block_fill_ready) begin
        if (!fill_last) second_beat = 1;
        else begin
          fills++;
          id_busy[active.id] = 0;
          line_busy.delete(active.line);
          board.fill_done(active.line, cycle);
          active = null;
          second_beat = 0;
        end
      end else if (fill_valid && fill_last && !in_reset) begin
        board.fail($sformatf("link: mem_fill_ready low at cycle %0d between the two beats of fill %02h", cycle, fill_id));
      end

      // Reset of the controller side
      if (in_reset) begin
        discarded_fills += jobs.size() + (active != null ? 1 : 0);
        if (half) discarded_halves++;
        clear();
        return;
      end

      // Next fill beat
      if (second_beat) begin
        fill_valid = 1;
        fill_last = 1;
        fill_id = active.id;
        fill_data = active.data[511:256];
      end else if (active == null) begin
        fill_valid = 0;
        fill_last = 0;
        if (random.chance(fill_percent)) begin
          int eligible[$];
          foreach (jobs[i])
            if (jobs[i].due <= cycle + 1 && !hold_all && !held.exists(jobs[i].line)) eligible.push_back(i);
          if (eligible.size() > 0) begin
            int pick;
            pick = eligible[random.below(eligible.size())];
            active = jobs[pick];
            jobs.delete(pick);
          end
        end
        if (active != null) begin
          fill_valid = 1;
          fill_id = active.id;
          fill_data = active.data[255:0];
        end
      end
      if (!fill_valid) begin
        fill_id = 5'(random.next());
        fill_data = {4{64'h0}};
        for (int i = 0; i < 4; i++) fill_data[64 * i +: 64] = random.next();
      end

      // Request backpressure
      ready_draw = random.chance(ready_percent);
      req_ready = !stalled && ready_draw;
    endfunction

    function void request_beat(longint cycle, bit write, bit last, bit [4:0] id, bit [27:0] line, bit [255:0] data);
      int bank = id[4:3];
      if (bank_of(line) != bank)
        board.fail($sformatf("link: request at cycle %0d for line %07h carries ID %02h of bank %0d, the line's bank is %0d",
                             cycle, line, id, bank, bank_of(line)));

      // Second beat of a writeback
      if (half) begin
        if (!write || !last || id != half_id || line != half_line)
          board.fail($sformatf("link: beat at cycle %0d (write %b last %b ID %02h line %07h) breaks the writeback of line %07h",
                               cycle, write, last, id, line, half_line));
        else begin
          bit [511:0] previous = memory.read_line(line);
          memory.write_line(line, {data, half_data});
          writebacks++;
          writeback_lines.push_back(line);
          board.writeback(line, {data, half_data}, previous, half_cycle, cycle);
          expect_fill_id[bank] = id;
        end
        half = 0;
        return;
      end

      // Per-bank order: a writeback is followed by its fill request
      if (expect_fill_id[bank] >= 0 && (write || id != 5'(expect_fill_id[bank])))
        board.fail($sformatf("link: request at cycle %0d (write %b ID %02h) from bank %0d before the fill request of writeback ID %02h",
                             cycle, write, id, bank, expect_fill_id[bank]));
      expect_fill_id[bank] = -1;

      if (write) begin
        if (last)
          board.fail($sformatf("link: writeback beat at cycle %0d for line %07h has mem_req_last on its first beat", cycle, line));
        if (line_busy.exists(line))
          board.fail($sformatf("link: writeback of line %07h at cycle %0d while a fill of that line is outstanding", line, cycle));
        if (id_busy[id])
          board.fail($sformatf("link: writeback at cycle %0d uses ID %02h whose fill is outstanding", cycle, id));
        half = 1;
        half_id = id;
        half_line = line;
        half_data = data;
        half_cycle = cycle;
        if (stall_after_first_beat) stalled = 1;
        return;
      end

      // Fill request
      if (!last)
        board.fail($sformatf("link: fill request at cycle %0d for line %07h without mem_req_last", cycle, line));
      if (line_busy.exists(line))
        board.fail($sformatf("link: second fill request for line %07h at cycle %0d while its first is outstanding", line, cycle));
      if (id_busy[id])
        board.fail($sformatf("link: fill request at cycle %0d reuses ID %02h while its fill is outstanding", cycle, id));
      id_busy[id] = 1;
      line_busy[line] = 1;
      fill_requests++;
      board.fill_request(line, cycle);
      request_lines.push_back(line);
      begin
        fill_job job = new();
        job.id = id;
        job.line = line;
        job.data = memory.read_line(line);
        job.requested = cycle;
        job.due = cycle + random.range(latency_min, latency_max);
        jobs.push_back(job);
      end
    endfunction
  endclass

endpackage
