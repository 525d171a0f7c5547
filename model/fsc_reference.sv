// Menton-FSC reference model

package fsc_reference;

  // Opcodes
  localparam bit [2:0] OP_READ       = 3'd0;
  localparam bit [2:0] OP_ADD        = 3'd1;
  localparam bit [2:0] OP_BYTE_ADD   = 3'd2;
  localparam bit [2:0] OP_METER      = 3'd3;
  localparam bit [2:0] OP_WRITE      = 3'd4;
  localparam bit [2:0] OP_CONFIG     = 3'd5;

  // Status bits
  localparam int STATUS_HIT      = 0;
  localparam int STATUS_CONFORM  = 1;
  localparam int STATUS_ERROR    = 2;
  localparam int STATUS_OVERFLOW = 3;

  // Configuration registers
  localparam bit [7:0] REG_ID         = 8'h00;
  localparam bit [7:0] REG_SCRATCH    = 8'h01;
  localparam bit [7:0] REG_CONTROL    = 8'h02;
  localparam bit [7:0] REG_HITS       = 8'h10;
  localparam bit [7:0] REG_MISSES     = 8'h14;
  localparam bit [7:0] REG_FILLS      = 8'h18;
  localparam bit [7:0] REG_WRITEBACKS = 8'h1C;
  localparam bit [7:0] REG_ERRORS     = 8'h20;
  localparam bit [31:0] ID_VALUE      = 32'h4D46_0001;

  // Pipeline depth from a command taken to its tag stage
  localparam int TAG_STAGE = 4;
  localparam int HIT_LATENCY = 9;
  localparam longint OPEN_END = 64'h7FFF_FFFF_FFFF_FFFF;

  // Cycles by which a miss may be taken after the fill that answers it
  localparam longint MISS_FILL_REACH = 400;

  // Revision under test, set once from +revision before the first command
  bit saturating = 1'b0;

  // Command word, in the order of its bits
  typedef struct packed {
    bit [2:0]  opcode;
    bit [7:0]  tag;
    bit [27:0] line;
    bit [2:0]  word;
    bit [53:0] operand;
  } command_t;

  // Line address to bank, set and tag
  function automatic bit [1:0] bank_of(bit [27:0] line);
    bit [1:0] fold;
    fold = line[8:7] ^ line[10:9] ^ line[12:11] ^ line[14:13] ^ line[16:15] ^ line[18:17]
         ^ line[20:19] ^ line[22:21] ^ line[24:23] ^ line[26:25] ^ {1'b0, line[27]};
    return line[1:0] ^ fold;
  endfunction

  function automatic bit [27:0] line_at(bit [1:0] bank, bit [4:0] set, bit [20:0] tag);
    bit [27:0] line;
    line = {tag, set, 2'b00};
    line[1:0] = bank ^ bank_of(line);
    return line;
  endfunction

  function automatic bit is_data_opcode(bit [2:0] opcode);
    return opcode <= OP_WRITE;
  endfunction

  function automatic string opcode_name(bit [2:0] opcode);
    case (opcode)
      OP_READ:     return "read";
      OP_ADD:      return "add";
      OP_BYTE_ADD: return "byte-add";
      OP_METER:    return "meter";
      OP_WRITE:    return "masked-write";
      OP_CONFIG:   return "config";
      default:     return $sformatf("unknown-%0d", opcode);
    endcase
  endfunction

  // Build command words
  function automatic bit [95:0] make_command(bit [2:0] opcode, bit [7:0] tag, bit [27:0] line,
                                             bit [2:0] word, bit [53:0] operand);
    command_t command;
    command.opcode  = opcode;
    command.tag     = tag;
    command.line    = line;
    command.word    = word;
    command.operand = operand;
    return command;
  endfunction

  function automatic bit [53:0] meter_operand(bit [3:0] shift, bit [31:0] burst, bit [15:0] length);
    return {2'b00, shift, burst, length};
  endfunction

  function automatic bit [53:0] write_operand(bit [7:0] mask, bit [31:0] data);
    return {14'd0, mask, data};
  endfunction

  function automatic bit [53:0] config_operand(bit write, bit [7:0] address, bit [31:0] data);
    return {13'd0, write, address, data};
  endfunction

  // Backing memory content before any writeback
  function automatic bit [63:0] initial_word(bit [27:0] line, bit [2:0] word);
    bit [63:0] x;
    x = {33'd0, line, word} + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Carry out of bit 63 of a byte add
  function automatic bit byte_add_carries(bit [63:0] word, bit [53:0] operand);
    bit [64:0] sum;
    sum = {1'b0, word} + {11'd0, operand};
    return sum[64];
  endfunction

  // Status bit 3 of a command applied to a word
  function automatic bit overflows(command_t command, bit [63:0] word);
    return saturating && command.opcode == OP_BYTE_ADD && byte_add_carries(word, command.operand);
  endfunction

  // Word after a data command, and the meter verdict
  function automatic bit [63:0] apply_command(command_t command, bit [63:0] word, bit [31:0] now,
                                              output bit conform);
    bit [63:0] result;
    conform = 1'b0;
    case (command.opcode)
      OP_READ: result = word;
      OP_ADD: result = word + {{10{command.operand[53]}}, command.operand};
      OP_BYTE_ADD: result = overflows(command, word) ? '1 : word + {10'd0, command.operand};
      OP_METER: begin
        bit [31:0] tokens, stamp, burst, elapsed, refill;
        bit [15:0] length;
        bit [3:0]  shift;
        bit [32:0] available, remaining;
        tokens  = word[63:32];
        stamp   = word[31:0];
        length  = command.operand[15:0];
        burst   = command.operand[47:16];
        shift   = command.operand[51:48];
        elapsed = now - stamp;
        refill  = elapsed >> shift;
        available = {1'b0, tokens} + {1'b0, refill};
        if (available > {1'b0, burst}) available = {1'b0, burst};
        conform = available >= {17'd0, length};
        remaining = conform ? available - {17'd0, length} : available;
        result = {remaining[31:0], stamp + (refill << shift)};
      end
      OP_WRITE: begin
        result = word;
        for (int i = 0; i < 8; i++)
          if (command.operand[32 + i]) result[8 * i +: 8] = command.operand[8 * (i % 4) +: 8];
      end
      default: result = word;
    endcase
    return result;
  endfunction

  // Deterministic random source, the same in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'hD134_2543_DE82_EF95 + 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [63:0] next();
      bit [63:0] x;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      x = state;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      return x ^ (x >> 31);
    endfunction

    function int below(int limit);
      bit [63:0] x;
      x = next();
      return int'(x[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // True with the given chance in percent
    function bit chance(int percent);
      return below(10000) < percent * 100;
    endfunction

    // True with the given chance in parts per million
    function bit chance_ppm(int ppm);
      return below(1000000) < ppm;
    endfunction
  endclass

  // Backing memory of the controller, one 512-bit line an entry
  class backing_memory;
    bit [511:0] lines[bit [27:0]];

    function bit [511:0] read_line(bit [27:0] line);
      bit [511:0] data;
      if (lines.exists(line)) return lines[line];
      for (int i = 0; i < 8; i++) data[64 * i +: 64] = initial_word(line, 3'(i));
      return data;
    endfunction

    function bit [63:0] read_word(bit [27:0] line, bit [2:0] word);
      bit [511:0] data;
      data = read_line(line);
      return data[64 * word +: 64];
    endfunction

    function void write_line(bit [27:0] line, bit [511:0] data);
      lines[line] = data;
    endfunction
  endclass

  // Configuration registers and statistics counters
  class config_registers;
    bit [31:0] scratch;
    bit [31:0] control;
    bit [31:0] hits[4];
    bit [31:0] misses[4];
    bit [31:0] fills[4];
    bit [31:0] writebacks[4];
    bit [31:0] errors;

    function new();
      clear();
    endfunction

    function void clear();
      scratch = 0;
      control = 1;
      errors = 0;
      for (int b = 0; b < 4; b++) begin
        hits[b] = 0;
        misses[b] = 0;
        fills[b] = 0;
        writebacks[b] = 0;
      end
    endfunction

    static function bit known(bit [7:0] address);
      return address <= REG_CONTROL || (address >= REG_HITS && address <= REG_ERRORS);
    endfunction

    static function bit is_counter(bit [7:0] address);
      return address >= REG_HITS && address <= REG_ERRORS;
    endfunction

    function bit [31:0] read(bit [7:0] address);
      if (address == REG_ID) return ID_VALUE;
      if (address == REG_SCRATCH) return scratch;
      if (address == REG_CONTROL) return control;
      if (address >= REG_HITS && address < REG_MISSES) return hits[address[1:0]];
      if (address >= REG_MISSES && address < REG_FILLS) return misses[address[1:0]];
      if (address >= REG_FILLS && address < REG_WRITEBACKS) return fills[address[1:0]];
      if (address >= REG_WRITEBACKS && address < REG_ERRORS) return writebacks[address[1:0]];
      if (address == REG_ERRORS) return errors;
      return 0;
    endfunction

    function void write(bit [7:0] address, bit [31:0] value);
      if (address == REG_SCRATCH) scratch = value;
      else if (address == REG_CONTROL) control = {31'd0, value[0]};
      else if (address >= REG_HITS && address < REG_MISSES) hits[address[1:0]] = value;
      else if (address >= REG_MISSES && address < REG_FILLS) misses[address[1:0]] = value;
      else if (address >= REG_FILLS && address < REG_WRITEBACKS) fills[address[1:0]] = value;
      else if (address >= REG_WRITEBACKS && address < REG_ERRORS) writebacks[address[1:0]] = value;
      else if (address == REG_ERRORS) errors = value;
    endfunction

    function bit counting();
      return control[0];
    endfunction
  endclass

  // One command from its offer to its response
  class command_record;
    int        id;
    int        port;
    command_t  command;
    longint    taken;
    int        epoch;
    bit        answered;
    bit        dropped;
    longint    answered_at;
    bit [63:0] data;
    bit [3:0]  status;
    int        expect_hit;
    int        expect_latency;
    int        position;

    function bit is_data();
      return is_data_opcode(command.opcode);
    endfunction

    function bit modifies();
      return is_data() && command.opcode != OP_READ;
    endfunction

    function bit hit();
      return status[STATUS_HIT];
    endfunction

    function bit [31:0] stamp();
      return data[31:0];
    endfunction

    function string describe();
      return $sformatf("port %0d tag %02h %s line %07h word %0d operand %014h (taken at cycle %0d)",
                       port, command.tag, opcode_name(command.opcode), command.line, command.word,
                       command.operand, taken);
    endfunction
  endclass

  // One order of a word's commands that the responses so far allow
  class chain_state;
    bit [63:0] value;
    int        index[4];
    int        path[$];
    bit        metered;
    longint    last_now;

    function chain_state copy();
      chain_state other = new();
      other.value = value;
      other.index = index;
      other.path = path;
      other.metered = metered;
      other.last_now = last_now;
      return other;
    endfunction
  endclass

  // Commands on one 64-bit word within one reset epoch
  class word_chain;
    bit [63:0]  initial_value;
    int         pending[4][$];
    chain_state states[$];
    int         history_ids[$];
    bit [63:0]  history_values[$];
    bit         metered;
    longint     last_now;
    longint     created;

    function new(bit [63:0] value);
      chain_state start = new();
      initial_value = value;
      start.value = value;
      start.index = '{0, 0, 0, 0};
      start.metered = 0;
      states.push_back(start);
      metered = 0;
    endfunction
  endclass

  // Writeback seen on the link, checked once its line's words are resolved
  class writeback_record;
    bit [27:0]  line;
    bit [511:0] data;
    bit [511:0] memory_before;
    longint     first_beat;
  endclass

  // Scoreboard: response data and status, order, residency and statistics
  class scoreboard;
    command_record   commands[$];
    int              by_tag[4][bit [7:0]];
    int              line_order[4][bit [27:0]][$];
    word_chain       chains[bit [30:0]];
    writeback_record writebacks[$];
    backing_memory   memory;
    config_registers registers;
    int              epoch;
    longint          epoch_start;
    longint          epoch_first_command;

    // Residency evidence from the link, per line, in this epoch
    longint fill_requested[bit [27:0]][$];
    longint fill_completed[bit [27:0]][$];
    longint written_back[bit [27:0]][$];

    // Events for the hit latency classification, each list in time order
    int     takes_per_bank[4][longint];
    longint bank_fills[4][$];
    longint bank_requests[4][$];
    longint port_late[4][$];
    int     line_commands[bit [27:0]][$];

    // Windows in which a bank may hold its admission for a victim read or a fill write
    longint held_open[4][$];
    longint held_close[4][$];
    int     fill_window[bit [27:0]];
    longint writeback_before_request[4];
    int     latency_suspects[$];
    longint held_excused_responses;
    longint held_excused_hits;

    // Errors and counts
    int     error_count;
    string  first_error;
    longint outstanding;
    longint outstanding_config;
    longint responses;
    longint data_checks;
    longint meter_checks;
    longint status_checks;
    longint writeback_checks;
    longint writeback_unresolved;
    longint dropped_commands;
    longint config_exact_reads;
    longint config_loose_reads;
    bit     counters_exact[bit [7:0]];
    int     max_states;
    longint last_link_event;
    longint last_counted;
    longint miss_fill_reach;

    function new(backing_memory memory_in);
      memory = memory_in;
      registers = new();
      epoch = 0;
      epoch_start = 0;
      error_count = 0;
      first_error = "";
      outstanding = 0;
      outstanding_config = 0;
      max_states = 1;
      miss_fill_reach = MISS_FILL_REACH;
      held_excused_responses = 0;
      held_excused_hits = 0;
      for (int b = 0; b < 4; b++) writeback_before_request[b] = -1;
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count == 1) first_error = message;
      if (error_count <= 20) $display("ERROR %s", message);
    endfunction

    // Tags that a port may use again
    function bit tag_busy(int port, bit [7:0] tag);
      return by_tag[port].exists(tag);
    endfunction

    // A command taken at a command port
    function int command_taken(int port, bit [95:0] word, longint cycle, int expect_hit, int expect_latency);
      command_record record = new();
      bit [30:0] key;
      int bank;
      record.id = commands.size();
      record.port = port;
      record.command = command_t'(word);
      record.taken = cycle;
      record.epoch = epoch;
      record.answered = 0;
      record.dropped = 0;
      record.expect_hit = expect_hit;
      record.expect_latency = expect_latency;
      record.position = -1;
      commands.push_back(record);
      if (by_tag[port].exists(record.command.tag))
        fail($sformatf("bench: tag %02h reused on port %0d while outstanding", record.command.tag, port));
      by_tag[port][record.command.tag] = record.id;
      outstanding++;
      if (is_register_access(record)) outstanding_config++;
      bank = bank_of(record.command.line);
      if (takes_per_bank[bank].exists(cycle)) takes_per_bank[bank][cycle]++;
      else takes_per_bank[bank][cycle] = 1;
      if (record.is_data()) begin
        line_order[port][record.command.line].push_back(record.id);
        line_commands[record.command.line].push_back(record.id);
        key = {record.command.line, record.command.word};
        if (!chains.exists(key)) begin
          word_chain chain = new(memory.read_word(record.command.line, record.command.word));
          chain.created = cycle;
          chains[key] = chain;
        end
        chains[key].pending[port].push_back(record.id);
      end
      return record.id;
    endfunction

    // A response seen at a response port
    function void response(int port, bit [63:0] data, bit [7:0] tag, bit [3:0] status, longint cycle);
      command_record record;
      int id;
      responses++;
      if (!by_tag[port].exists(tag)) begin
        fail($sformatf("response at cycle %0d on port %0d with tag %02h answers no outstanding command (data %016h status %b)",
                       cycle, port, tag, data, status));
        return;
      end
      id = by_tag[port][tag];
      record = commands[id];
      by_tag[port].delete(tag);
      outstanding--;
      if (is_register_access(record)) outstanding_config--;
      record.answered = 1;
      record.answered_at = cycle;
      record.data = data;
      record.status = status;

      // Latency bounds
      if (cycle - record.taken < HIT_LATENCY)
        fail($sformatf("response at cycle %0d after %0d cycles, earlier than the hit latency: %s",
                       cycle, cycle - record.taken, record.describe()));
      if (record.expect_latency == HIT_LATENCY && cycle - record.taken > HIT_LATENCY)
        late_response(record);
      else if (record.expect_latency >= 0 && cycle - record.taken != record.expect_latency)
        fail($sformatf("response at cycle %0d after %0d cycles, expected %0d: %s",
                       cycle, cycle - record.taken, record.expect_latency, record.describe()));
      if (status[STATUS_OVERFLOW] && !saturating)
        fail($sformatf("status bit 3 set at cycle %0d in the base revision: %s", cycle, record.describe()));
      else if (status[STATUS_OVERFLOW] && record.command.opcode != OP_BYTE_ADD)
        fail($sformatf("status bit 3 set at cycle %0d for a command other than a byte add: %s", cycle, record.describe()));

      if (cycle - record.taken != HIT_LATENCY) port_late[port].push_back(cycle);
      if (latency_suspects.size() > 0) settle_late_responses(0);
      if (record.is_data()) data_response(record);
      else special_response(record);
      if (!is_register_access(record) || !config_registers::known(record.command.operand[39:32])) last_counted = cycle;
    endfunction

    // Configuration commands on port 0, which reach the registers
    function bit is_register_access(command_record record);
      return record.command.opcode == OP_CONFIG && record.port == 0;
    endfunction

    // Configuration and error commands
    function void special_response(command_record record);
      bit refused;
      bit [63:0] expected;
      bit [3:0] expected_status;
      bit [7:0] address;
      address = record.command.operand[39:32];
      refused = !(is_register_access(record) && config_registers::known(address));
      expected = 0;
      if (!refused) begin
        begin
          expected = {32'd0, registers.read(address)};
          if (config_registers::is_counter(address) && !(counters_exact.exists(address) && quiet(record))) begin
            config_loose_reads++;
            expected = record.data;
          end else if (config_registers::is_counter(address)) begin
            config_exact_reads++;
          end
          if (record.command.operand[40]) begin
            registers.write(address, record.command.operand[31:0]);
            if (config_registers::is_counter(address)) begin
              if (quiet(record)) counters_exact[address] = 1;
              else counters_exact.delete(address);
            end
          end
        end
      end
      status_checks++;
      expected_status = 0;
      expected_status[STATUS_ERROR] = refused;
      if (record.data != expected || record.status != expected_status)
        fail($sformatf("response at cycle %0d: expected data %016h status %b, seen data %016h status %b: %s",
                       record.answered_at, expected, expected_status, record.data, record.status,
                       record.describe()));
      if (refused) count_error();
    endfunction

    // True when no other command or link event is in flight near a configuration read
    function bit quiet(command_record record);
      return outstanding == outstanding_config && record.answered_at - last_link_event >= 16
             && record.answered_at - last_counted >= 16;
    endfunction

    function void count_error();
      if (registers.counting()) registers.errors++;
    endfunction

    // Data commands: order, status and the word chain
    function void data_response(command_record record);
      bit [30:0] key;
      int first;
      int bank;
      bank = bank_of(record.command.line);

      // Responses of one line leave in command order
      begin
        int order[$] = line_order[record.port][record.command.line];
        first = order[0];
        if (first != record.id)
          fail($sformatf("response at cycle %0d overtakes %s on its line: %s", record.answered_at,
                         commands[first].describe(), record.describe()));
        void'(remove_from(order, record.id));
        if (order.size() == 0) line_order[record.port].delete(record.command.line);
        else line_order[record.port][record.command.line] = order;
      end

      // Status bits other than the hit
      status_checks++;
      if (record.status[STATUS_ERROR])
        fail($sformatf("error status at cycle %0d for a data command: %s", record.answered_at, record.describe()));
      if (record.command.opcode != OP_METER && record.status[STATUS_CONFORM])
        fail($sformatf("meter verdict set at cycle %0d for a %s: %s", record.answered_at,
                       opcode_name(record.command.opcode), record.describe()));

      // Meter stamp within one token's worth of a tag stage between arrival and answer
      if (record.command.opcode == OP_METER) check_meter_time(record);

      // The first replayed response of a line ends its fill's window
      if (!record.hit() && fill_window.exists(record.command.line)) begin
        int index = fill_window[record.command.line];
        held_close[bank][index] = record.answered_at;
        fill_window.delete(record.command.line);
      end

      // Hit or miss
      check_residency(record);
      if (record.expect_hit >= 0 && record.hit() != record.expect_hit[0])
        fail($sformatf("response at cycle %0d: expected %s, seen %s: %s", record.answered_at,
                       record.expect_hit ? "hit" : "miss", record.hit() ? "hit" : "miss", record.describe()));
      if (registers.counting()) begin
        if (record.hit()) registers.hits[bank]++;
        else registers.misses[bank]++;
      end

      // Word value
      key = {record.command.line, record.command.word};
      resolve(key);
    endfunction

    function bit remove_from(ref int list[$], input int id);
      foreach (list[i])
        if (list[i] == id) begin
          list.delete(i);
          return 1;
        end
      return 0;
    endfunction

    // Block times of the tag stages between a meter's arrival and its answer
    function longint meter_earliest(command_record record);
      return record.taken + TAG_STAGE - epoch_start;
    endfunction

    function longint meter_latest(command_record record);
      return record.answered_at - (HIT_LATENCY - TAG_STAGE) - epoch_start;
    endfunction

    // First block time after a given one that lies within the meter's tag stages and within
    // one token's worth of cycles from its new stamp, or -1. Every such time gives the same
    // word and verdict.
    function longint meter_time(command_record record, longint after);
      longint first, latest, span;
      bit [31:0] offset;
      first = meter_earliest(record);
      latest = meter_latest(record);
      span = longint'(1) << record.command.operand[51:48];
      first = after >= first ? after + 1 : first;
      offset = 32'(first) - record.stamp();
      first = {32'd0, offset} >= span ? first + (longint'(1) << 32) - {32'd0, offset} : first;
      return first <= latest ? first : -1;
    endfunction

    function void check_meter_time(command_record record);
      bit [31:0] last_stamp_time;
      meter_checks++;
      last_stamp_time = record.stamp() + ((32'd1 << record.command.operand[51:48]) - 32'd1);
      if (meter_time(record, -1) < 0)
        fail($sformatf("meter stamp %0d at cycle %0d needs a tag stage at block time %0d to %0d, expected one at %0d to %0d: %s",
                       record.stamp(), record.answered_at, record.stamp(), last_stamp_time,
                       meter_earliest(record), meter_latest(record), record.describe()));
    endfunction

    // A hit needs its line filled and kept, a miss needs a fill of its line near it
    function void check_residency(command_record record);
      bit [27:0] line;
      longint tag_stage, last_fill;
      longint completed[$], requested[$], written[$];
      bit filled;
      // A command reaches its tag stage no earlier than four cycles after it is taken and
      // no later than five cycles before its answer, and may wait anywhere between.
      line = record.command.line;
      tag_stage = record.answered_at - (HIT_LATENCY - TAG_STAGE);
      if (fill_completed.exists(line)) completed = fill_completed[line];
      if (fill_requested.exists(line)) requested = fill_requested[line];
      if (written_back.exists(line)) written = written_back[line];
      if (record.hit()) begin
        filled = 0;
        last_fill = 0;
        foreach (completed[i])
          if (completed[i] < tag_stage) begin
            filled = 1;
            last_fill = completed[i];
          end
        if (!filled)
          fail($sformatf("hit at cycle %0d on a line never filled since reset: %s", record.answered_at, record.describe()));
        if (filled)
          foreach (written[i])
            if (written[i] >= last_fill && written[i] < record.taken)
              fail($sformatf("hit at cycle %0d on a line written back at cycle %0d and not filled again: %s",
                             record.answered_at, written[i], record.describe()));
        foreach (requested[i])
          if (requested[i] < record.taken && !completed_between(completed, requested[i], tag_stage + 1))
            fail($sformatf("hit at cycle %0d while its line's fill requested at cycle %0d was outstanding: %s",
                           record.answered_at, requested[i], record.describe()));
      end else begin
        filled = 0;
        foreach (completed[i])
          if (completed[i] < record.answered_at && completed[i] > record.taken - miss_fill_reach) filled = 1;
        if (!filled)
          fail($sformatf("miss answered at cycle %0d without a fill of its line near it: %s",
                         record.answered_at, record.describe()));
      end
    endfunction

    // True when a fill completed after a request and before a given cycle
    function bit completed_between(ref longint completed[$], input longint requested, input longint limit);
      foreach (completed[i])
        if (completed[i] > requested && completed[i] < limit) return 1;
      return 0;
    endfunction

    // Extend the orders of a word with the responses that fit them
    function bit fits(word_chain chain, chain_state state, int port, output chain_state next);
      command_record record;
      bit [63:0] expected;
      bit conform;
      longint now;
      int id;
      next = null;
      if (state.index[port] >= chain.pending[port].size()) return 0;
      id = chain.pending[port][state.index[port]];
      record = commands[id];
      if (!record.answered) return 0;

      // A command cannot come after one that was answered before it was taken
      for (int other = 0; other < 4; other++) begin
        if (other == port || state.index[other] >= chain.pending[other].size()) continue;
        begin
          command_record head = commands[chain.pending[other][state.index[other]]];
          if (head.answered && head.answered_at < record.taken + HIT_LATENCY) return 0;
        end
      end

      // Tag stages of the meters on a word rise along the order
      now = record.command.opcode == OP_METER ? meter_time(record, state.metered ? state.last_now : -1) : 0;
      if (now < 0) return 0;

      expected = apply_command(record.command, state.value, 32'(now), conform);
      if (expected !== record.data || conform !== record.status[STATUS_CONFORM]
          || overflows(record.command, state.value) !== record.status[STATUS_OVERFLOW])
        return 0;
      next = state.copy();
      next.value = record.data;
      next.index[port]++;
      next.path.push_back(id);
      if (record.command.opcode == OP_METER) begin
        next.metered = 1;
        next.last_now = now;
      end
      return 1;
    endfunction

    function bit waiting(word_chain chain, chain_state state);
      for (int port = 0; port < 4; port++)
        for (int i = state.index[port]; i < chain.pending[port].size(); i++)
          if (!commands[chain.pending[port][i]].answered) return 1;
      return 0;
    endfunction

    // True when an answered command cannot follow this order now, and no unanswered command
    // taken early enough to go ahead of it is left to change the word first
    function bit blocked(word_chain chain, chain_state state);
      for (int port = 0; port < 4; port++) begin
        command_record head;
        chain_state next;
        bit hope;
        if (state.index[port] >= chain.pending[port].size()) continue;
        head = commands[chain.pending[port][state.index[port]]];
        if (!head.answered || fits(chain, state, port, next)) continue;
        hope = 0;
        for (int other = 0; other < 4; other++) begin
          if (other == port) continue;
          for (int i = state.index[other]; i < chain.pending[other].size(); i++) begin
            command_record earlier = commands[chain.pending[other][i]];
            if (!earlier.answered && earlier.taken + HIT_LATENCY < head.answered_at) hope = 1;
          end
        end
        if (!hope) return 1;
      end
      return 0;
    endfunction

    function bit heads_answered(word_chain chain, chain_state state);
      for (int port = 0; port < 4; port++)
        if (state.index[port] < chain.pending[port].size() && !commands[chain.pending[port][state.index[port]]].answered)
          return 0;
      return 1;
    endfunction

    function bit complete(word_chain chain, chain_state state);
      for (int port = 0; port < 4; port++)
        if (state.index[port] != chain.pending[port].size()) return 0;
      return 1;
    endfunction

    function bit same_state(chain_state a, chain_state b);
      return a.value == b.value && a.index == b.index;
    endfunction

    function void resolve(bit [30:0] key);
      word_chain chain;
      chain_state kept[$];
      chain_state stuck;
      int scan;
      chain = chains[key];
      data_checks++;

      // Closure over every order that the answered commands allow
      scan = 0;
      while (scan < chain.states.size()) begin
        for (int port = 0; port < 4; port++) begin
          chain_state next;
          if (fits(chain, chain.states[scan], port, next)) begin
            bit seen = 0;
            foreach (chain.states[i])
              if (same_state(chain.states[i], next)) seen = 1;
            if (!seen) chain.states.push_back(next);
          end
        end
        scan++;
        if (chain.states.size() > 256) begin
          fail($sformatf("word %07h.%0d: more than 256 orders fit the responses", key[30:3], key[2:0]));
          return;
        end
      end

      // Keep orders that wait for answers or that are complete. An order whose next command on
      // every port is answered has all its extensions above, so it is dropped: a long run of
      // commands to one word would otherwise keep one order for every command answered.
      stuck = null;
      foreach (chain.states[i]) begin
        if (complete(chain, chain.states[i]) || (waiting(chain, chain.states[i]) && !blocked(chain, chain.states[i])
                                                 && !heads_answered(chain, chain.states[i])))
          kept.push_back(chain.states[i]);
        else if (stuck == null || chain.states[i].path.size() > stuck.path.size()) stuck = chain.states[i];
      end
      if (kept.size() == 0) begin
        report_stuck(chain, stuck);
        // Continue from the stuck order with its head taken as seen
        chain.states.delete();
        chain.states.push_back(force_order(chain, stuck));
        return;
      end
      chain.states = kept;
      if (kept.size() > max_states) max_states = kept.size();
      compact(chain);
      settle_path(chain);
    endfunction

    // With one order left, the commands it has placed are settled. Move them to the history, so
    // that a long unbroken run of commands on one word does not copy an ever longer path.
    function void settle_path(word_chain chain);
      chain_state state;
      if (chain.states.size() != 1 || chain.states[0].path.size() < 32) return;
      state = chain.states[0];
      foreach (state.path[i]) begin
        chain.history_ids.push_back(state.path[i]);
        chain.history_values.push_back(commands[state.path[i]].data);
        commands[state.path[i]].position = chain.history_ids.size();
      end
      for (int port = 0; port < 4; port++) begin
        repeat (state.index[port]) void'(chain.pending[port].pop_front());
        state.index[port] = 0;
      end
      state.path.delete();
    endfunction

    function void report_stuck(word_chain chain, chain_state stuck);
      for (int port = 0; port < 4; port++) begin
        if (stuck.index[port] < chain.pending[port].size() && commands[chain.pending[port][stuck.index[port]]].answered) begin
          command_record record = commands[chain.pending[port][stuck.index[port]]];
          bit [63:0] expected;
          bit conform;
          longint now, first, after;
          bit meter;
          string timing;

          // Show a meter at the first tag stage that its stamp allows, or else at the first left to it
          meter = record.command.opcode == OP_METER;
          after = stuck.metered ? stuck.last_now : -1;
          first = meter_earliest(record);
          first = after >= first ? after + 1 : first;
          now = meter_time(record, after);
          now = !meter ? 0 : (now < 0 ? first : now);
          timing = !meter ? "" : $sformatf(" at block time %0d (tag stages %0d to %0d, the last meter on the word at %0d)",
                                           now, meter_earliest(record), meter_latest(record), after);
          expected = apply_command(record.command, stuck.value, 32'(now), conform);
          fail($sformatf("response at cycle %0d: expected data %016h conform %b overflow %b%s, seen data %016h status %b: %s (word before it %016h)",
                         record.answered_at, expected, conform, overflows(record.command, stuck.value), timing,
                         record.data, record.status, record.describe(), stuck.value));
          return;
        end
      end
    endfunction

    // After a mismatch, accept the seen responses in take order so that later checks go on
    function chain_state force_order(word_chain chain, chain_state stuck);
      chain_state state = stuck.copy();
      bit moved = 1;
      while (moved) begin
        longint best;
        int best_port;
        moved = 0;
        best = -1;
        best_port = -1;
        for (int port = 0; port < 4; port++)
          if (state.index[port] < chain.pending[port].size()) begin
            command_record record = commands[chain.pending[port][state.index[port]]];
            if (record.answered && (best < 0 || record.taken < best)) begin
              best = record.taken;
              best_port = port;
            end
          end
        if (best_port >= 0) begin
          command_record record = commands[chain.pending[best_port][state.index[best_port]]];
          state.value = record.data;
          state.path.push_back(record.id);
          state.index[best_port]++;
          moved = 1;
        end
      end
      return state;
    endfunction

    // Fold a fully answered word into its history
    function void compact(word_chain chain);
      bit [63:0] value;
      foreach (chain.states[i])
        if (!complete(chain, chain.states[i])) return;
      value = chain.states[0].value;
      foreach (chain.states[i])
        if (chain.states[i].value != value) return;
      foreach (chain.states[0].path[i]) begin
        int id = chain.states[0].path[i];
        chain.history_ids.push_back(id);
        chain.history_values.push_back(commands[id].data);
        commands[id].position = chain.history_ids.size();
      end
      chain.metered = chain.states[0].metered;
      chain.last_now = chain.states[0].last_now;
      for (int port = 0; port < 4; port++) chain.pending[port].delete();
      chain.states.delete();
      begin
        chain_state start = new();
        start.value = value;
        start.index = '{0, 0, 0, 0};
        start.metered = chain.metered;
        start.last_now = chain.last_now;
        chain.states.push_back(start);
      end
    endfunction

    // Link events
    function void fill_request(bit [27:0] line, longint cycle);
      int bank = bank_of(line);
      longint close;
      fill_requested[line].push_back(cycle);
      bank_requests[bank].push_back(cycle);
      last_link_event = cycle;

      // The victim may be read from the evicting miss's arrival to its writeback, or to this
      // request when the victim was clean
      close = writeback_before_request[bank] >= 0 ? writeback_before_request[bank] : cycle;
      writeback_before_request[bank] = -1;
      held_open[bank].push_back(evicting_miss(line, cycle));
      held_close[bank].push_back(close);
    endfunction

    // Arrival of the oldest command of a line still unanswered at its fill request
    function longint evicting_miss(bit [27:0] line, longint cycle);
      if (line_commands.exists(line)) begin
        int ids[$] = line_commands[line];
        foreach (ids[i]) begin
          command_record command = commands[ids[i]];
          if (command.taken <= cycle && (!command.answered || command.answered_at > cycle)) return command.taken;
        end
      end
      return cycle;
    endfunction

    function void fill_done(bit [27:0] line, longint cycle);
      int bank = bank_of(line);
      fill_completed[line].push_back(cycle);
      bank_fills[bank].push_back(cycle);
      fill_window[line] = held_open[bank].size();
      held_open[bank].push_back(cycle);
      held_close[bank].push_back(OPEN_END);
      if (registers.counting()) registers.fills[bank]++;
      last_link_event = cycle;
    endfunction

    function void writeback(bit [27:0] line, bit [511:0] data, bit [511:0] memory_before, longint first_beat, longint cycle);
      writeback_record record = new();
      bit filled, modified;
      int bank = bank_of(line);
      record.line = line;
      record.data = data;
      record.memory_before = memory_before;
      record.first_beat = first_beat;
      writebacks.push_back(record);
      writeback_before_request[bank] = first_beat;
      if (registers.counting()) registers.writebacks[bank]++;
      last_link_event = cycle;

      // Only a line filled in this epoch and changed since its last writeback is written back
      filled = fill_completed.exists(line) && fill_completed[line].size() > 0;
      if (!filled)
        fail($sformatf("writeback at cycle %0d of line %07h that was not filled since reset", first_beat, line));
      modified = 0;
      if (line_commands.exists(line)) begin
        int ids[$] = line_commands[line];
        longint written[$];
        if (written_back.exists(line)) written = written_back[line];
        foreach (ids[i]) begin
          command_record command = commands[ids[i]];
          if (command.modifies() && command.taken < first_beat
              && (!command.answered || written.size() == 0 || command.answered_at > written[written.size() - 1]))
            modified = 1;
        end
      end
      if (!modified)
        fail($sformatf("writeback at cycle %0d of line %07h that no command changed since its last writeback",
                       first_beat, line));
      written_back[line].push_back(first_beat);
    endfunction

    // Writeback data against the word histories
    function void check_writebacks(bit at_reset);
      foreach (writebacks[w]) begin
        writeback_record record = writebacks[w];
        for (int word = 0; word < 8; word++) begin
          bit [30:0] key = {record.line, 3'(word)};
          bit [63:0] written = record.data[64 * word +: 64];
          writeback_checks++;
          if (!chains.exists(key) || chains[key].created >= record.first_beat) begin
            if (written !== record.memory_before[64 * word +: 64])
              fail($sformatf("writeback of line %07h at cycle %0d: word %0d is %016h, expected the untouched %016h",
                             record.line, record.first_beat, word, written, record.memory_before[64 * word +: 64]));
            continue;
          end
          check_written_word(chains[key], record, word, written, at_reset);
        end
      end
      writebacks.delete();
    endfunction

    // The written word must be the word at the eviction in one of the orders left
    function void check_written_word(word_chain chain, writeback_record record, int word, bit [63:0] written, bit at_reset);
      int ids[$];
      bit [63:0] values[$];
      int low, high, last_low, last_high;
      longint refill;
      bit found, dropped_before;

      // Next fill of the line after the writeback
      refill = 64'h7FFF_FFFF_FFFF_FFFF;
      if (fill_completed.exists(record.line)) begin
        longint completed[$] = fill_completed[record.line];
        foreach (completed[i])
          if (completed[i] > record.first_beat && completed[i] < refill) refill = completed[i];
      end

      found = 0;
      for (int s = 0; s < (chain.states.size() > 0 ? chain.states.size() : 1) && !found; s++) begin
        // Resolved history, then this order
        ids = chain.history_ids;
        values = chain.history_values;
        if (chain.states.size() > 0)
          foreach (chain.states[s].path[i]) begin
            ids.push_back(chain.states[s].path[i]);
            values.push_back(commands[chain.states[s].path[i]].data);
          end

        // Positions allowed for the eviction: after every command answered before the writeback
        // and every hit that reached its tag stage before the line was filled again
        low = 0;
        high = ids.size();
        foreach (ids[i]) begin
          command_record command = commands[ids[i]];
          if (command.answered_at < record.first_beat
              || (command.hit() && command.answered_at - (HIT_LATENCY - TAG_STAGE) < refill))
            low = i + 1;
          if (command.taken >= record.first_beat && high == ids.size()) high = i;
        end
        for (int p = low; p <= high; p++)
          if ((p == 0 ? chain.initial_value : values[p - 1]) === written) found = 1;
        last_low = low;
        last_high = high;
      end
      if (found) return;

      // Commands dropped by a reset may have changed the word before it was written back
      dropped_before = 0;
      if (at_reset)
        for (int port = 0; port < 4; port++)
          for (int i = 0; i < chain.pending[port].size(); i++)
            if (!commands[chain.pending[port][i]].answered && commands[chain.pending[port][i]].taken < record.first_beat)
              dropped_before = 1;
      if (dropped_before && last_high == ids.size()) begin
        writeback_unresolved++;
        return;
      end
      fail($sformatf("writeback of line %07h at cycle %0d: word %0d is %016h, expected %016h (after %0d to %0d of its %0d commands)",
                     record.line, record.first_beat, word, written,
                     last_low == 0 ? chain.initial_value : values[last_low - 1], last_low, last_high, ids.size()));
      $display("  word %0d of line %07h starts at %016h, first taken at cycle %0d", word, record.line, chain.initial_value,
               chain.created);
      for (int port = 0; port < 4; port++)
        for (int i = 0; i < chain.pending[port].size(); i++)
          $display("  pending: %s, %s at cycle %0d with %016h", commands[chain.pending[port][i]].describe(),
                   commands[chain.pending[port][i]].answered ? "answered" : "unanswered",
                   commands[chain.pending[port][i]].answered_at, commands[chain.pending[port][i]].data);
      foreach (chain.states[i])
        $display("  order %0d: value %016h, placed %0d %0d %0d %0d", i, chain.states[i].value, chain.states[i].index[0],
                 chain.states[i].index[1], chain.states[i].index[2], chain.states[i].index[3]);
      foreach (ids[i])
        $display("  %0d: %016h %s, answered at cycle %0d, %s", i + 1, values[i], commands[ids[i]].describe(),
                 commands[ids[i]].answered_at, commands[ids[i]].hit() ? "hit" : "miss");
    endfunction

    // Every fill is claimed by a miss of its line answered after it
    function void check_fill_claims();
      foreach (fill_completed[line]) begin
        longint completed[$] = fill_completed[line];
        int ids[$];
        if (line_commands.exists(line)) ids = line_commands[line];
        foreach (completed[i]) begin
          bit last = i + 1 >= completed.size();
          bit claimed = 0;
          foreach (ids[c]) begin
            command_record command = commands[ids[c]];
            if (command.answered && !command.hit() && command.answered_at > completed[i]
                && (last || command.answered_at <= completed[i + 1] + 64))
              claimed = 1;
          end
          if (!claimed)
            fail($sformatf("fill of line %07h completed at cycle %0d answered no miss", line, completed[i]));
        end
      end
    endfunction

    // Checks once every command is answered
    function void drained_checks();
      settle_late_responses(1);
      foreach (chains[key]) begin
        if (!(chains[key].states.size() == 1 && complete(chains[key], chains[key].states[0])))
          fail($sformatf("word %07h.%0d left with unresolved commands", key[30:3], key[2:0]));
      end
      check_writebacks(0);
      check_fill_claims();
    endfunction

    // Reset: drop every command in flight and start a new epoch
    function void reset_logic(longint cycle);
      settle_late_responses(1);
      foreach (fill_window[line]) held_close[bank_of(line)][fill_window[line]] = cycle;
      fill_window.delete();
      for (int b = 0; b < 4; b++) writeback_before_request[b] = -1;
      foreach (commands[i])
        if (commands[i].epoch == epoch && !commands[i].answered && !commands[i].dropped) begin
          commands[i].dropped = 1;
          dropped_commands++;
        end
      check_writebacks(1);
      for (int port = 0; port < 4; port++) begin
        by_tag[port].delete();
        line_order[port].delete();
      end
      chains.delete();
      line_commands.delete();
      fill_requested.delete();
      fill_completed.delete();
      written_back.delete();
      outstanding = 0;
      outstanding_config = 0;
      registers.clear();
      counters_exact.delete();
      for (int a = REG_HITS; a <= REG_ERRORS; a++) counters_exact[8'(a)] = 1;
      epoch++;
    endfunction

    function void reset_released(longint cycle);
      epoch_start = cycle;
      last_link_event = cycle;
      last_counted = cycle;
    endfunction

    // True when a victim read or fill write of the bank may be in progress at the admission of a
    // command taken at the given cycle, which is two cycles later, give or take one
    function bit held_window(int bank, longint taken);
      for (int i = 0; i < held_open[bank].size(); i++)
        if (held_open[bank][i] <= taken + 3 && held_close[bank][i] >= taken + 1) return 1;
      return 0;
    endfunction

    // 1 when a late response is excused by a held cycle, 0 when not, -1 while a command of its
    // bank that arrived before it is unanswered and may still turn out to evict
    function int held_decision(command_record record, bit final_call);
      int bank = bank_of(record.command.line);
      if (held_window(bank, record.taken)) return 1;
      for (int port = 0; port < 4; port++) begin
        int waiting_ids[bit [7:0]] = by_tag[port];
        foreach (waiting_ids[tag]) begin
          command_record other = commands[waiting_ids[tag]];
          if (other.is_data() && bank_of(other.command.line) == bank && other.taken <= record.taken + 3)
            return final_call ? 1 : -1;
        end
      end
      return 0;
    endfunction

    // A command expected at the hit latency and answered later
    function void late_response(command_record record);
      int decision = held_decision(record, 0);
      if (decision == 1) held_excused_responses++;
      else if (decision < 0) latency_suspects.push_back(record.id);
      else fail_late(record);
    endfunction

    function void fail_late(command_record record);
      fail($sformatf("response at cycle %0d after %0d cycles, expected %0d, with no victim read or fill write possible in its bank: %s",
                     record.answered_at, record.answered_at - record.taken, record.expect_latency, record.describe()));
    endfunction

    // Late responses that waited for the outcome of older commands of their bank
    function void settle_late_responses(bit final_call);
      int undecided[$];
      foreach (latency_suspects[i]) begin
        command_record record = commands[latency_suspects[i]];
        int decision = held_decision(record, final_call);
        if (decision == 1) held_excused_responses++;
        else if (decision == 0) fail_late(record);
        else undecided.push_back(latency_suspects[i]);
      end
      latency_suspects = undecided;
    endfunction

    function bit held_between(ref int map[], input longint first, input longint last);
      for (longint c = first; c <= last; c++)
        if (c >= 0 && c < map.size() && map[c] > 0) return 1;
      return 0;
    endfunction

    // Number of entries of a time-ordered list up to a cycle
    function int count_upto(ref longint list[$], input longint cycle);
      int low, high;
      low = 0;
      high = list.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (list[middle] <= cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function bit any_between(ref longint list[$], input longint first, input longint last);
      return count_upto(list, last) > count_upto(list, first - 1);
    endfunction

    // Hits that met no other command, replay or response, with their latencies
    function void hit_latency(longint from_cycle, longint to_cycle, output int count, output int worst,
                              output int late);
      longint busy_until[4];
      longint port_contended[4];
      longint bank_misses[4][$];
      longint port_replays[4][$];
      int held_map[4][];
      longint last_cycle;
      count = 0;
      held_excused_hits = 0;

      // Cycles at which each bank may hold admission for a victim read or fill write
      last_cycle = 0;
      foreach (commands[i])
        if (commands[i].answered && commands[i].answered_at > last_cycle) last_cycle = commands[i].answered_at;
      for (int b = 0; b < 4; b++) begin
        held_map[b] = new[last_cycle + 8];
        for (int i = 0; i < held_open[b].size(); i++) begin
          longint open = held_open[b][i] < 0 ? 0 : held_open[b][i];
          longint close = held_close[b][i] > last_cycle + 6 ? last_cycle + 6 : held_close[b][i];
          if (open > last_cycle + 6) continue;
          held_map[b][open]++;
          held_map[b][close + 1]--;
        end
        for (int c = 1; c < last_cycle + 8; c++) held_map[b][c] += held_map[b][c - 1];
      end

      foreach (commands[i])
        if (commands[i].epoch == epoch && commands[i].answered && commands[i].is_data() && !commands[i].hit()) begin
          bank_misses[bank_of(commands[i].command.line)].push_back(commands[i].taken);
          port_replays[commands[i].port].push_back(commands[i].answered_at);
        end
      for (int p = 0; p < 4; p++) port_replays[p].sort();
      worst = 0;
      late = 0;
      for (int b = 0; b < 4; b++) busy_until[b] = -1;
      for (int p = 0; p < 4; p++) port_contended[p] = -1000;

      // Commands are kept in the order they were taken
      foreach (commands[i]) begin
        command_record record = commands[i];
        int bank = bank_of(record.command.line);
        int port = record.port;
        bit contended = 0;
        int same_cycle;
        longint start;
        if (record.epoch != epoch || !record.answered) continue;

        // Crossbar: one command a cycle for the bank and none queued ahead
        same_cycle = takes_per_bank[bank].exists(record.taken) ? takes_per_bank[bank][record.taken] : 0;
        start = busy_until[bank] >= record.taken ? busy_until[bank] + 1 : record.taken;
        if (same_cycle > 1 || start != record.taken) contended = 1;
        busy_until[bank] = start;
        if (record.taken - port_contended[port] < 16) contended = 1;

        // Misses, fills and replays in its bank
        if (any_between(bank_fills[bank], record.taken - 64, record.answered_at)) contended = 1;
        if (any_between(bank_misses[bank], record.taken - 64, record.answered_at)) contended = 1;
        if (count_upto(bank_requests[bank], record.answered_at) > count_upto(bank_fills[bank], record.taken - 64))
          contended = 1;

        // Responses of its port that left late, and replayed responses
        if (any_between(port_late[port], record.answered_at - 24, record.answered_at - 1)) contended = 1;
        if (any_between(port_replays[port], record.taken - 64, record.answered_at + 64)) contended = 1;

        // Later commands of a port queue behind one that waited
        if (!record.hit() || record.answered_at - record.taken != HIT_LATENCY) port_contended[port] = record.taken;
        if (record.is_data() && record.hit() && !contended && record.taken >= from_cycle && record.taken < to_cycle) begin
          int latency = int'(record.answered_at - record.taken);
          if (latency > HIT_LATENCY && held_between(held_map[bank], record.taken + 1, record.taken + 3)) begin
            held_excused_hits++;
            continue;
          end
          count++;
          if (latency > worst) worst = latency;
          if (latency != HIT_LATENCY) begin
            late++;
            if (late <= 5)
              fail($sformatf("uncontended hit answered after %0d cycles at cycle %0d: %s", latency,
                             record.answered_at, record.describe()));
          end
        end
      end
    endfunction
  endclass

endpackage
