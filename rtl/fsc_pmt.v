// Pending-miss table, memory requests and replay order

module fsc_pmt #(
    parameter [1:0] BANK = 2'd0,
    parameter UQ_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [25:0] arrival_line,
    input  wire [39:0] queue_count,
    output wire        arrival_ok,

    input  wire        lookup_new,
    input  wire        lookup_replay,
    input  wire [25:0] lookup_line,
    output wire        match_any,
    output wire [1:0]  held,

    input  wire        allocate,
    input  wire        allocate_has_way,
    input  wire        allocate_way,
    input  wire        allocate_dirty,
    input  wire [20:0] allocate_victim_tag,
    input  wire        enqueue,
    output wire [7:0]  enqueue_select,

    input  wire        replay_staged,
    input  wire        replay_issue,
    output wire        dequeue_valid,
    output wire [2:0]  dequeue_entry,
    output wire [4:0]  replay_set,
    output wire        replay_way,

    output wire        handover,
    output wire [4:0]  handover_set,
    output wire        handover_way,
    input  wire        handover_dirty,

    input  wire [2:0]  fill_entry,
    input  wire        fill_complete,
    output wire [4:0]  fill_entry_set,
    output wire        fill_entry_way,
    output wire [20:0] fill_tag,

    output reg         bank_req_valid,
    output reg         bank_req_write,
    output reg         bank_req_last,
    output wire [4:0]  bank_req_id,
    output reg  [27:0] bank_req_addr,
    input  wire        bank_req_ready,

    output wire        victim_read,
    output wire [4:0]  victim_set,
    output wire        victim_way,
    input  wire        victim_done,
    output wire        writeback_next,
    output reg         stat_writeback
);

    localparam [2:0] REQUEST_IDLE = 3'd0;
    localparam [2:0] REQUEST_START = 3'd1;
    localparam [2:0] REQUEST_READ = 3'd2;
    localparam [2:0] REQUEST_BEAT0 = 3'd3;
    localparam [2:0] REQUEST_BEAT1 = 3'd4;
    localparam [2:0] REQUEST_FILL = 3'd5;
    localparam [3:0] REPLAY_TURN = 4'd8;

    // Index of the lowest set bit
    function [2:0] first_index;
        input [7:0] vector;
        integer bit_index;
        begin
            first_index = 3'd0;
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                if (vector[bit_index]) begin
                    first_index = bit_index[2:0];
                end
            end
        end
    endfunction

    // Index of the next set bit after a given one, wrapping round
    function [2:0] next_index;
        input [7:0] vector;
        input [2:0] after;
        integer step;
        reg [2:0] candidate;
        reg       found;
        begin
            next_index = after;
            found = 1'b0;
            for (step = 1; step <= 8; step = step + 1) begin
                candidate = after + step[2:0];
                if (!found && vector[candidate]) begin
                    next_index = candidate;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Low two line address bits of a tag in this bank
    function [1:0] bank_bits;
        input [20:0] tag;
        integer pair;
        begin
            bank_bits = BANK ^ {1'b0, tag[20]};
            for (pair = 0; pair < 10; pair = pair + 1) begin
                bank_bits = bank_bits ^ tag[2*pair +: 2];
            end
        end
    endfunction

    reg  [7:0]   entry_valid_q;
    reg  [7:0]   entry_filled_q;
    reg  [207:0] entry_line_q;
    reg  [7:0]   entry_has_way_q;
    reg  [7:0]   entry_way_q;
    reg  [7:0]   entry_writeback_q;
    reg  [167:0] entry_victim_q;

    reg         replay_active_q;
    reg  [2:0]  replay_entry_q;
    reg  [3:0]  replay_turn_q;

    reg  [2:0]  request_queue_q [0:7];
    reg  [2:0]  request_head_q;
    reg  [2:0]  request_tail_q;
    reg  [3:0]  request_count_q;
    reg  [2:0]  request_state_q;
    reg  [2:0]  request_entry_q;

    wire [7:0]  arrival_match;
    reg  [4:0]  arrival_count;
    wire        arrival_same;
    wire        queue_room;
    wire [7:0]  entry_free;
    wire        free_one;
    wire        free_two;
    wire [7:0]  match;
    wire [7:0]  holding;
    wire [7:0]  held_way0;
    wire [7:0]  held_way1;
    wire [7:0]  free_first;
    wire [2:0]  free_entry;
    wire [25:0] replay_line;
    wire [4:0]  replay_count;
    wire        others_filled;
    wire        turn_over;
    wire        pass_turn;
    wire        retire;
    wire [4:0]  retire_set;
    wire [7:0]  waiting;
    wire [7:0]  waiting_first;
    wire [2:0]  waiting_entry;
    wire [7:0]  allocate_here;
    wire [7:0]  handover_here;
    wire        push_allocate;
    wire        push_handover;
    wire [2:0]  request_head_entry;
    wire        request_accept;
    wire [25:0] request_line;
    wire [20:0] request_victim;
    wire [27:0] fill_address;
    wire [27:0] writeback_address;

    integer index;
    integer field_index;
    integer count_index;

    genvar entry;

    // Compare the lines of the X2 head and of the tag stage with every entry.
    // A way freed in this cycle with no entry waiting for it is free to a miss
    // in the tag stage, so that a miss that would wait for it takes it now.
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_lookup
            assign arrival_match[entry] = entry_valid_q[entry] & (entry_line_q[26*entry +: 26] == arrival_line);
            assign match[entry] = entry_valid_q[entry] & (entry_line_q[26*entry +: 26] == lookup_line);
            assign holding[entry] = entry_valid_q[entry] & entry_has_way_q[entry] & ~(retire & ~(|waiting) & (replay_entry_q == entry));
            assign held_way0[entry] = holding[entry] & ~entry_way_q[entry] & (entry_line_q[26*entry +: 5] == lookup_line[4:0]);
            assign held_way1[entry] = holding[entry] & entry_way_q[entry] & (entry_line_q[26*entry +: 5] == lookup_line[4:0]);
            assign waiting[entry] = entry_valid_q[entry] & ~entry_has_way_q[entry] & (entry_line_q[26*entry +: 5] == retire_set);
        end
    endgenerate

    // Queue room and a free entry for the X2 head, counting the command in the
    // tag stage; a line not pending counts as an empty queue
    always @(*) begin
        arrival_count = 5'd0;
        for (count_index = 0; count_index < 8; count_index = count_index + 1) begin
            arrival_count = arrival_count | ({5{arrival_match[count_index]}} & queue_count[5*count_index +: 5]);
        end
    end

    assign arrival_same = lookup_new & (lookup_line == arrival_line);
    assign queue_room = ({1'b0, arrival_count} + {5'd0, arrival_same}) < UQ_DEPTH;
    assign entry_free = ~entry_valid_q;
    assign free_one = |entry_free;
    assign free_two = |(entry_free & (entry_free - 8'd1));
    assign arrival_ok = queue_room & (lookup_new ? free_two : free_one);

    // Match and allocate in the tag stage; at most one entry matches
    assign match_any = |match;
    assign held = {|held_way1, |held_way0};
    assign free_first = entry_free & ~(entry_free - 8'd1);
    assign free_entry = first_index(entry_free);
    assign enqueue_select = {8{enqueue}} & (allocate ? free_first : match);

    // Replay one entry at a time and free it once its last replay has passed the tag stage
    assign replay_count = queue_count[5*replay_entry_q +: 5];
    assign dequeue_valid = replay_active_q & (replay_count != 5'd0) & ~turn_over & (~replay_staged | replay_issue);
    assign dequeue_entry = replay_entry_q;
    assign replay_line = entry_line_q[26*replay_entry_q +: 26];
    assign replay_set = replay_line[4:0];
    assign replay_way = entry_way_q[replay_entry_q];
    assign retire = replay_active_q & (replay_count == 5'd0) & ~replay_staged & ~lookup_replay & ~(lookup_new & match[replay_entry_q]);

    // End a turn after eight replays while another filled entry waits, so that
    // a line whose queue keeps taking commands cannot hold back the others.
    // The entry keeps its line, way and queue, and replays again at its next turn.
    assign others_filled = |(entry_filled_q & ~(8'd1 << replay_entry_q));
    assign turn_over = replay_active_q & (replay_turn_q == REPLAY_TURN) & others_filled;
    assign pass_turn = turn_over & (replay_count != 5'd0) & ~replay_staged & ~lookup_replay;

    // Hand the freed way to an entry waiting in the same set
    assign retire_set = replay_line[4:0];
    assign waiting_first = waiting & ~(waiting - 8'd1);
    assign waiting_entry = first_index(waiting);
    assign handover = retire & (|waiting);
    assign handover_set = retire_set;
    assign handover_way = replay_way;

    assign allocate_here = {8{allocate}} & free_first;
    assign handover_here = {8{handover}} & waiting_first;

    // Allocate and free entries
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid_q <= 8'd0;
            entry_filled_q <= 8'd0;
        end else begin
            for (index = 0; index < 8; index = index + 1) begin
                if (allocate_here[index]) begin
                    entry_valid_q[index] <= 1'b1;
                end else if (retire && (replay_entry_q == index[2:0])) begin
                    entry_valid_q[index] <= 1'b0;
                end
                if (fill_complete && (fill_entry == index[2:0])) begin
                    entry_filled_q[index] <= 1'b1;
                end else if (retire && (replay_entry_q == index[2:0])) begin
                    entry_filled_q[index] <= 1'b0;
                end
            end
        end
    end

    // Record line, way and victim
    always @(posedge clk) begin
        for (field_index = 0; field_index < 8; field_index = field_index + 1) begin
            if (allocate_here[field_index]) begin
                entry_line_q[26*field_index +: 26] <= lookup_line;
                entry_has_way_q[field_index] <= allocate_has_way;
                entry_way_q[field_index] <= allocate_way;
                entry_writeback_q[field_index] <= allocate_dirty;
                entry_victim_q[21*field_index +: 21] <= allocate_victim_tag;
            end else if (handover_here[field_index]) begin
                entry_has_way_q[field_index] <= 1'b1;
                entry_way_q[field_index] <= handover_way;
                entry_writeback_q[field_index] <= handover_dirty;
                entry_victim_q[21*field_index +: 21] <= replay_line[25:5];
            end
        end
    end

    // Give the replay turn to filled entries round-robin, starting after the
    // entry that replayed last
    always @(posedge clk) begin
        if (!rst_n) begin
            replay_active_q <= 1'b0;
            replay_entry_q <= 3'd0;
            replay_turn_q <= 4'd0;
        end else begin
            if (retire) begin
                replay_active_q <= 1'b0;
            end else if (pass_turn) begin
                replay_entry_q <= next_index(entry_filled_q, replay_entry_q);
                replay_turn_q <= 4'd0;
            end else if (!replay_active_q && (|entry_filled_q)) begin
                replay_active_q <= 1'b1;
                replay_entry_q <= next_index(entry_filled_q, replay_entry_q);
                replay_turn_q <= 4'd0;
            end else if (dequeue_valid && (replay_turn_q != REPLAY_TURN)) begin
                replay_turn_q <= replay_turn_q + 4'd1;
            end
        end
    end

    // Look up the target of the buffered fill
    assign fill_entry_set = entry_line_q[26*fill_entry +: 5];
    assign fill_entry_way = entry_way_q[fill_entry];
    assign fill_tag = entry_line_q[26*fill_entry+5 +: 21];

    // Queue requests in the order they were made
    assign push_allocate = allocate & allocate_has_way;
    assign push_handover = handover;

    always @(posedge clk) begin
        if (push_allocate) begin
            request_queue_q[request_tail_q] <= free_entry;
        end
        if (push_handover) begin
            request_queue_q[request_tail_q + {2'b00, push_allocate}] <= waiting_entry;
        end
    end

    assign request_head_entry = request_queue_q[request_head_q];
    assign request_accept = bank_req_valid & bank_req_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_head_q <= 3'd0;
            request_tail_q <= 3'd0;
            request_count_q <= 4'd0;
        end else begin
            request_tail_q <= request_tail_q + {2'b00, push_allocate} + {2'b00, push_handover};
            if (request_accept && (request_state_q == REQUEST_FILL)) begin
                request_head_q <= request_head_q + 3'd1;
                request_count_q <= request_count_q + {3'd0, push_allocate} + {3'd0, push_handover} - 4'd1;
            end else begin
                request_count_q <= request_count_q + {3'd0, push_allocate} + {3'd0, push_handover};
            end
        end
    end

    // Writeback, then fill request, for one entry at a time
    assign request_line = entry_line_q[26*request_entry_q +: 26];
    assign request_victim = entry_victim_q[21*request_entry_q +: 21];
    assign fill_address = {request_line, bank_bits(request_line[25:5])};
    assign writeback_address = {request_victim, request_line[4:0], bank_bits(request_victim)};

    assign victim_read = (request_state_q == REQUEST_READ);
    assign victim_set = request_line[4:0];
    assign victim_way = entry_way_q[request_entry_q];
    assign writeback_next = (request_state_q == REQUEST_BEAT0) & bank_req_ready;
    assign bank_req_id = {BANK, request_entry_q};

    // The first victim read is sampled three edges after the valid bit was
    // cleared. The last write of a command that saw the line valid lands one
    // edge after the clear, so the read sees it.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_state_q <= REQUEST_IDLE;
            request_entry_q <= 3'd0;
            bank_req_valid <= 1'b0;
            bank_req_write <= 1'b0;
            bank_req_last <= 1'b0;
            stat_writeback <= 1'b0;
        end else begin
            stat_writeback <= 1'b0;
            case (request_state_q)
                REQUEST_IDLE: begin
                    if (request_count_q != 4'd0) begin
                        request_state_q <= REQUEST_START;
                        request_entry_q <= request_head_entry;
                    end
                end
                REQUEST_START: begin
                    if (entry_writeback_q[request_entry_q]) begin
                        request_state_q <= REQUEST_READ;
                    end else begin
                        request_state_q <= REQUEST_FILL;
                        bank_req_valid <= 1'b1;
                        bank_req_write <= 1'b0;
                        bank_req_last <= 1'b1;
                    end
                end
                REQUEST_READ: begin
                    if (victim_done) begin
                        request_state_q <= REQUEST_BEAT0;
                        bank_req_valid <= 1'b1;
                        bank_req_write <= 1'b1;
                        bank_req_last <= 1'b0;
                    end
                end
                REQUEST_BEAT0: begin
                    if (bank_req_ready) begin
                        request_state_q <= REQUEST_BEAT1;
                        bank_req_last <= 1'b1;
                    end
                end
                REQUEST_BEAT1: begin
                    if (bank_req_ready) begin
                        request_state_q <= REQUEST_FILL;
                        bank_req_write <= 1'b0;
                        stat_writeback <= 1'b1;
                    end
                end
                default: begin
                    if (bank_req_ready) begin
                        request_state_q <= REQUEST_IDLE;
                        bank_req_valid <= 1'b0;
                        bank_req_last <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Request address, the victim's line for a writeback
    always @(posedge clk) begin
        if ((request_state_q == REQUEST_READ) && victim_done) begin
            bank_req_addr <= writeback_address;
        end else if ((request_state_q == REQUEST_START) || ((request_state_q == REQUEST_BEAT1) && bank_req_ready)) begin
            bank_req_addr <= fill_address;
        end
    end

endmodule
