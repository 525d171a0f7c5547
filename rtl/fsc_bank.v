// Bank pipeline

module fsc_bank #(
    parameter BANK = 0,
    parameter UQ_DEPTH = 8,
    parameter RSP_CREDITS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         x1_valid,
    input  wire [95:0]  x1_command,
    input  wire [1:0]   x1_port,
    output reg          x2_credit,

    output reg          bank_rsp_valid,
    output reg  [1:0]   bank_rsp_port,
    output reg  [63:0]  bank_rsp_data,
    output reg  [7:0]   bank_rsp_tag,
    output reg  [3:0]   bank_rsp_status,
    output reg          bank_rsp_config,
    input  wire [3:0]   rsp_credit,

    output wire         bank_req_valid,
    output wire         bank_req_write,
    output wire         bank_req_last,
    output wire [4:0]   bank_req_id,
    output wire [27:0]  bank_req_addr,
    output wire [255:0] bank_req_data,
    input  wire         bank_req_ready,

    input  wire         fill_valid,
    input  wire [4:0]   fill_id,
    input  wire         fill_last,
    input  wire [255:0] fill_data,
    output wire         bank_fill_ready,

    output reg          stat_hit,
    output reg          stat_miss,
    output reg          stat_fill,
    output wire         stat_writeback
);

    localparam [1:0] BANK_INDEX = BANK;
    localparam CREDIT_WIDTH = (RSP_CREDITS > 7) ? 4 : 3;
    localparam [CREDIT_WIDTH-1:0] CREDIT_START = RSP_CREDITS;
    localparam [CREDIT_WIDTH-1:0] CREDIT_ONE = 1;
    localparam [2:0] OPCODE_READ = 3'd0;
    localparam [2:0] OPCODE_CONFIG = 3'd5;

    // Time count
    reg  [31:0]  time_q;

    // X2 buffer
    reg  [1:0]   x2_head_q;
    reg  [1:0]   x2_tail_q;
    reg  [2:0]   x2_count_q;

    // Response credits of each port
    reg  [4*CREDIT_WIDTH-1:0] credit_q;

    // Replay staged one cycle ahead of the A register
    reg          replay_valid_q;
    reg  [69:0]  replay_command_q;
    reg  [4:0]   replay_set_q;
    reg          replay_way_q;

    // A register
    reg          a_valid_q;
    reg          a_replay_q;
    reg          a_noop_q;
    reg          a_config_q;
    reg  [2:0]   a_opcode_q;
    reg  [7:0]   a_tag_q;
    reg  [25:0]  a_line_q;
    reg  [2:0]   a_word_q;
    reg  [53:0]  a_operand_q;
    reg  [1:0]   a_port_q;
    reg          a_way_q;

    // T register
    reg          t_valid_q;
    reg          t_exec_q;
    reg          t_write_q;
    reg          t_hit_q;
    reg          t_config_q;
    reg          t_error_q;
    reg  [1:0]   t_port_q;
    reg  [7:0]   t_tag_q;
    reg  [4:0]   t_set_q;
    reg  [2:0]   t_word_q;
    reg          t_way_q;

    // E register, beside fwd_word_q in the ALU
    reg          e_valid_q;
    reg          e_exec_q;
    reg          e_write_q;
    reg          e_hit_q;
    reg          e_config_q;
    reg          e_error_q;
    reg  [1:0]   e_port_q;
    reg  [7:0]   e_tag_q;
    reg  [4:0]   e_set_q;
    reg  [2:0]   e_word_q;
    reg          e_way_q;

    // W register, beside the response
    reg          w_exec_q;
    reg  [4:0]   w_set_q;
    reg  [2:0]   w_word_q;
    reg          w_way_q;

    wire [383:0] x2_slots;
    wire [95:0]  x2_head;
    wire [7:0]   x2_tag;
    wire [25:0]  x2_line;
    wire [2:0]   x2_word;
    wire [53:0]  x2_operand;
    wire         x2_valid;
    wire [2:0]   x2_opcode;
    wire [1:0]   x2_port;
    wire         x2_noop;
    wire         x2_config;
    wire [3:0]   credit_ok;
    wire [3:0]   credit_take;
    wire [3:0]   credit_return;
    wire [1:0]   replay_port;
    wire         replay_issue;
    wire         x2_issue;
    wire         issue;
    wire         arrival_ok;
    wire [4:0]   issue_set;
    wire [2:0]   issue_word;
    wire         a_clock;
    wire         replay_clock;

    wire [1:0]   hit;
    wire         victim_way;
    wire         victim_free;
    wire         victim_dirty;
    wire [20:0]  victim_tag;
    wire         match_any;
    wire [1:0]   held;
    wire [7:0]   enqueue_select;
    wire [39:0]  queue_count;
    wire         a_new;
    wire         t_join;
    wire         t_hit;
    wire         t_alloc;
    wire         t_exec;
    wire         t_respond;
    wire         t_way;
    wire         t_write;
    wire         lru_write;
    wire         lru_used_way;
    wire         forward_near;
    wire         execute_near;
    wire         response_near;
    wire         t_clock;
    wire         e_clock;
    wire         w_clock;

    wire         dequeue_valid;
    wire [2:0]   dequeue_entry;
    wire [69:0]  dequeue_command;
    wire [4:0]   replay_set;
    wire         replay_way;
    wire         handover;
    wire [4:0]   handover_set;
    wire         handover_way;
    wire         handover_dirty;
    wire [2:0]   fill_entry;
    wire         fill_complete;
    wire [4:0]   fill_entry_set;
    wire         fill_entry_way;
    wire [4:0]   fill_set;
    wire         fill_way;
    wire [20:0]  fill_tag;
    wire         victim_read;
    wire [4:0]   victim_set;
    wire         victim_read_way;
    wire         victim_done;
    wire         writeback_next;
    wire         admission_hold;
    wire [63:0]  way0_word;
    wire [63:0]  way1_word;
    wire [63:0]  fwd_word;
    wire         result_conform;
    wire         result_overflow;

    integer port_index;

    genvar slot;
    genvar port;

    // Start the time count at 2. The block's reset is retimed by two registers,
    // and a response sampled at edge k must carry k - 5 - k0 as its time, with
    // k0 the first edge at which the reset pin is sampled high.
    always @(posedge clk) begin
        if (!rst_n) begin
            time_q <= 32'd2;
        end else begin
            time_q <= time_q + 32'd1;
        end
    end

    // Buffer the crossbar's commands in X2
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_x2_slot
            reg  [95:0] entry_q;
            wire        slot_clock;

            fsc_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      ((x1_valid & (x2_tail_q == slot)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                entry_q <= {x1_port, x1_command[95:59], x1_command[56:0]};
            end

            assign x2_slots[96*slot +: 96] = entry_q;
        end
    endgenerate

    // Slots hold the command without the line's low bits, which the bank implies
    assign x2_head = x2_slots[96*x2_head_q +: 96];
    assign x2_valid = (x2_count_q != 3'd0);
    assign x2_port = x2_head[95:94];
    assign x2_opcode = x2_head[93:91];
    assign x2_tag = x2_head[90:83];
    assign x2_line = x2_head[82:57];
    assign x2_word = x2_head[56:54];
    assign x2_operand = x2_head[53:0];
    assign x2_config = (x2_opcode == OPCODE_CONFIG) & (x2_port == 2'd0);
    assign x2_noop = x2_opcode[2] & (x2_opcode[1] | x2_opcode[0]);

    always @(posedge clk) begin
        if (!rst_n) begin
            x2_head_q <= 2'd0;
            x2_tail_q <= 2'd0;
            x2_count_q <= 3'd0;
            x2_credit <= 1'b0;
        end else begin
            if (x1_valid) begin
                x2_tail_q <= x2_tail_q + 2'd1;
            end
            if (x2_issue) begin
                x2_head_q <= x2_head_q + 2'd1;
            end
            x2_count_q <= x2_count_q + {2'd0, x1_valid} - {2'd0, x2_issue};
            x2_credit <= x2_issue;
        end
    end

    // Response credits, taken on entry to A and by replays, returned by misses in T
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_credit
            assign credit_ok[port] = (credit_q[CREDIT_WIDTH*port +: CREDIT_WIDTH] != {CREDIT_WIDTH{1'b0}});
            assign credit_take[port] = (replay_issue & (replay_port == port)) | (x2_issue & (x2_port == port));
            assign credit_return[port] = (t_join | t_alloc) & (a_port_q == port);
        end
    endgenerate

    always @(posedge clk) begin
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
            if (!rst_n) begin
                credit_q[CREDIT_WIDTH*port_index +: CREDIT_WIDTH] <= CREDIT_START;
            end else begin
                credit_q[CREDIT_WIDTH*port_index +: CREDIT_WIDTH] <= credit_q[CREDIT_WIDTH*port_index +: CREDIT_WIDTH] + (rsp_credit[port_index] ? CREDIT_ONE : {CREDIT_WIDTH{1'b0}}) + (credit_return[port_index] ? CREDIT_ONE : {CREDIT_WIDTH{1'b0}}) - (credit_take[port_index] ? CREDIT_ONE : {CREDIT_WIDTH{1'b0}});
            end
        end
    end

    // Admit a replay ahead of the crossbar, else the X2 head if nothing it may
    // need is short. A held cycle admits nothing, to free the SRAM ports.
    assign replay_port = replay_command_q[1:0];
    assign replay_issue = replay_valid_q & credit_ok[replay_port] & ~admission_hold;
    assign x2_issue = x2_valid & ~replay_valid_q & credit_ok[x2_port] & (x2_noop | arrival_ok) & ~admission_hold;
    assign issue = replay_issue | x2_issue;

    // Stage the next replay
    fsc_clock_gate u_replay_gate (
        .clk         (clk),
        .enable      (dequeue_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (replay_clock)
    );

    always @(posedge replay_clock) begin
        replay_command_q <= dequeue_command;
        replay_set_q <= replay_set;
        replay_way_q <= replay_way;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_valid_q <= 1'b0;
        end else if (dequeue_valid) begin
            replay_valid_q <= 1'b1;
        end else if (replay_issue) begin
            replay_valid_q <= 1'b0;
        end
    end

    // Load the A register as the SRAMs sample
    assign issue_set = replay_valid_q ? replay_set_q : x2_line[4:0];
    assign issue_word = replay_valid_q ? replay_command_q[58:56] : x2_word;

    fsc_clock_gate u_a_gate (
        .clk         (clk),
        .enable      (issue | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (a_clock)
    );

    always @(posedge a_clock) begin
        if (replay_valid_q) begin
            a_noop_q <= 1'b0;
            a_config_q <= 1'b0;
            a_opcode_q <= replay_command_q[69:67];
            a_tag_q <= replay_command_q[66:59];
            a_operand_q <= replay_command_q[55:2];
            a_port_q <= replay_port;
        end else begin
            a_noop_q <= x2_noop;
            a_config_q <= x2_config;
            a_opcode_q <= x2_opcode;
            a_tag_q <= x2_tag;
            a_operand_q <= x2_operand;
            a_port_q <= x2_port;
        end
        a_line_q <= {x2_line[25:5], issue_set};
        a_word_q <= issue_word;
        a_way_q <= replay_way_q;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid_q <= 1'b0;
            a_replay_q <= 1'b0;
        end else begin
            a_valid_q <= issue;
            a_replay_q <= replay_issue;
        end
    end

    // Tag lookup, pending-miss match and allocate; a match takes priority over a hit
    assign a_new = a_valid_q & ~a_replay_q & ~a_noop_q;
    assign t_join = a_new & match_any;
    assign t_hit = a_new & ~match_any & (|hit);
    assign t_alloc = a_new & ~match_any & ~(|hit);
    assign t_exec = t_hit | (a_valid_q & a_replay_q);
    assign t_respond = t_exec | (a_valid_q & a_noop_q);
    assign t_way = a_replay_q ? a_way_q : hit[1];
    assign t_write = (a_opcode_q != OPCODE_READ);

    // Make the used way the most recent one
    assign lru_write = t_exec | (t_alloc & victim_free);
    assign lru_used_way = t_alloc ? victim_way : t_way;

    fsc_tag u_tag (
        .clk            (clk),
        .rst_n          (rst_n),
        .read_enable    (x2_issue & ~x2_noop),
        .read_set       (x2_line[4:0]),
        .lookup_set     (a_line_q[4:0]),
        .lookup_tag     (a_line_q[25:5]),
        .held           (held),
        .hit            (hit),
        .victim_way     (victim_way),
        .victim_free    (victim_free),
        .victim_dirty   (victim_dirty),
        .victim_tag     (victim_tag),
        .lru_write      (lru_write),
        .lru_used_way   (lru_used_way),
        .dirty_write    (t_exec & t_write),
        .dirty_way      (t_way),
        .invalidate     (t_alloc & victim_free),
        .invalidate_way (victim_way),
        .handover       (handover),
        .handover_set   (handover_set),
        .handover_way   (handover_way),
        .handover_dirty (handover_dirty),
        .fill_complete  (fill_complete),
        .fill_set       (fill_set),
        .fill_way       (fill_way),
        .fill_tag       (fill_tag)
    );

    fsc_pmt #(
        .BANK     (BANK_INDEX),
        .UQ_DEPTH (UQ_DEPTH)
    ) u_pmt (
        .clk                 (clk),
        .rst_n               (rst_n),
        .arrival_line        (x2_line),
        .queue_count         (queue_count),
        .arrival_ok          (arrival_ok),
        .lookup_new          (a_new),
        .lookup_replay       (a_valid_q & a_replay_q),
        .lookup_line         (a_line_q),
        .match_any           (match_any),
        .held                (held),
        .allocate            (t_alloc),
        .allocate_has_way    (victim_free),
        .allocate_way        (victim_way),
        .allocate_dirty      (victim_dirty),
        .allocate_victim_tag (victim_tag),
        .enqueue             (t_join | t_alloc),
        .enqueue_select      (enqueue_select),
        .replay_staged       (replay_valid_q),
        .replay_issue        (replay_issue),
        .dequeue_valid       (dequeue_valid),
        .dequeue_entry       (dequeue_entry),
        .replay_set          (replay_set),
        .replay_way          (replay_way),
        .handover            (handover),
        .handover_set        (handover_set),
        .handover_way        (handover_way),
        .handover_dirty      (handover_dirty),
        .fill_entry          (fill_entry),
        .fill_complete       (fill_complete),
        .fill_entry_set      (fill_entry_set),
        .fill_entry_way      (fill_entry_way),
        .fill_tag            (fill_tag),
        .bank_req_valid      (bank_req_valid),
        .bank_req_write      (bank_req_write),
        .bank_req_last       (bank_req_last),
        .bank_req_id         (bank_req_id),
        .bank_req_addr       (bank_req_addr),
        .bank_req_ready      (bank_req_ready),
        .victim_read         (victim_read),
        .victim_set          (victim_set),
        .victim_way          (victim_read_way),
        .victim_done         (victim_done),
        .writeback_next      (writeback_next),
        .stat_writeback      (stat_writeback)
    );

    fsc_update_queue #(
        .UQ_DEPTH (UQ_DEPTH)
    ) u_update_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .enqueue_select  (enqueue_select),
        .enqueue_command ({a_opcode_q, a_tag_q, a_word_q, a_operand_q, a_port_q}),
        .dequeue_valid   (dequeue_valid),
        .dequeue_entry   (dequeue_entry),
        .dequeue_command (dequeue_command),
        .queue_count     (queue_count)
    );

    // Compare set and word with the commands one, two and three ahead, and
    // leave the way compare to the ALU. A set and way hold one line over these
    // cycles, so a match is the same word of the same line.
    assign forward_near = t_exec_q & (t_set_q == a_line_q[4:0]) & (t_word_q == a_word_q);
    assign execute_near = e_exec_q & (e_set_q == a_line_q[4:0]) & (e_word_q == a_word_q);
    assign response_near = w_exec_q & (w_set_q == a_line_q[4:0]) & (w_word_q == a_word_q);

    // Register the tag stage
    fsc_clock_gate u_t_gate (
        .clk         (clk),
        .enable      (t_respond | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (t_clock)
    );

    always @(posedge t_clock) begin
        t_write_q <= t_write;
        t_hit_q <= t_hit;
        t_config_q <= a_config_q;
        t_error_q <= a_noop_q & ~a_config_q;
        t_port_q <= a_port_q;
        t_tag_q <= a_tag_q;
        t_set_q <= a_line_q[4:0];
        t_word_q <= a_word_q;
        t_way_q <= t_way;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            t_valid_q <= 1'b0;
            t_exec_q <= 1'b0;
            stat_miss <= 1'b0;
        end else begin
            t_valid_q <= t_respond;
            t_exec_q <= t_exec;
            stat_miss <= t_join | t_alloc;
        end
    end

    fsc_alu u_alu (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .lookup_load       (t_respond),
        .lookup_opcode     (a_opcode_q),
        .lookup_operand    (a_operand_q),
        .lookup_config     (a_config_q),
        .lookup_way        (t_way),
        .way0_word         (way0_word),
        .way1_word         (way1_word),
        .forward_near      (forward_near),
        .forward_way       (t_way_q),
        .execute_near      (execute_near),
        .execute_way       (e_way_q),
        .response_near     (response_near),
        .response_way      (w_way_q),
        .response_word     (bank_rsp_data),
        .now               (time_q),
        .execute_load      (t_valid_q),
        .fwd_word_q        (fwd_word),
        .result_conform_q  (result_conform),
        .result_overflow_q (result_overflow)
    );

    // Register the execute stage
    fsc_clock_gate u_e_gate (
        .clk         (clk),
        .enable      (t_valid_q | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (e_clock)
    );

    always @(posedge e_clock) begin
        e_write_q <= t_write_q;
        e_hit_q <= t_hit_q;
        e_config_q <= t_config_q;
        e_error_q <= t_error_q;
        e_port_q <= t_port_q;
        e_tag_q <= t_tag_q;
        e_set_q <= t_set_q;
        e_word_q <= t_word_q;
        e_way_q <= t_way_q;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            e_valid_q <= 1'b0;
            e_exec_q <= 1'b0;
        end else begin
            e_valid_q <= t_valid_q;
            e_exec_q <= t_exec_q;
        end
    end

    // Read the data SRAMs in A and write the result in W
    fsc_data #(
        .BANK (BANK_INDEX)
    ) u_data (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .read_enable     (issue & (replay_valid_q | ~x2_noop)),
        .read_parity     (issue_word[0]),
        .read_address    ({issue_set, issue_word[2:1]}),
        .lookup_parity   (a_word_q[0]),
        .way0_word       (way0_word),
        .way1_word       (way1_word),
        .write_enable    (e_exec_q & e_write_q),
        .write_way       (e_way_q),
        .write_parity    (e_word_q[0]),
        .write_address   ({e_set_q, e_word_q[2:1]}),
        .write_data      (fwd_word),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .bank_fill_ready (bank_fill_ready),
        .fill_entry      (fill_entry),
        .fill_entry_set  (fill_entry_set),
        .fill_entry_way  (fill_entry_way),
        .fill_set        (fill_set),
        .fill_way        (fill_way),
        .fill_complete   (fill_complete),
        .victim_read     (victim_read),
        .victim_set      (victim_set),
        .victim_way      (victim_read_way),
        .victim_done     (victim_done),
        .writeback_next  (writeback_next),
        .bank_req_data   (bank_req_data),
        .admission_hold  (admission_hold)
    );

    // Register the response in W
    fsc_clock_gate u_w_gate (
        .clk         (clk),
        .enable      (e_valid_q | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (w_clock)
    );

    always @(posedge w_clock) begin
        bank_rsp_port <= e_port_q;
        bank_rsp_data <= fwd_word;
        bank_rsp_tag <= e_tag_q;
        bank_rsp_status <= {result_overflow, e_error_q, result_conform, e_hit_q};
        w_set_q <= e_set_q;
        w_word_q <= e_word_q;
        w_way_q <= e_way_q;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_rsp_valid <= 1'b0;
            bank_rsp_config <= 1'b0;
            w_exec_q <= 1'b0;
            stat_hit <= 1'b0;
            stat_fill <= 1'b0;
        end else begin
            bank_rsp_valid <= e_valid_q;
            bank_rsp_config <= e_valid_q & e_config_q;
            w_exec_q <= e_exec_q;
            stat_hit <= e_valid_q & e_hit_q;
            stat_fill <= fill_complete;
        end
    end

endmodule
