// Memory link, request arbiter and fill broadcast

module fsc_mem_link (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          rst_n_pin,
    input  wire          scan_en,

    input  wire [3:0]    bank_req_valid,
    input  wire [3:0]    bank_req_write,
    input  wire [3:0]    bank_req_last,
    input  wire [19:0]   bank_req_id,
    input  wire [111:0]  bank_req_addr,
    input  wire [1023:0] bank_req_data,
    output wire [3:0]    bank_req_ready,

    output wire          mem_req_valid,
    output wire          mem_req_write,
    output wire          mem_req_last,
    output wire [4:0]    mem_req_id,
    output wire [27:0]   mem_req_addr,
    output wire [255:0]  mem_req_data,
    input  wire          mem_req_ready,

    input  wire          mem_fill_valid,
    input  wire [4:0]    mem_fill_id,
    input  wire          mem_fill_last,
    input  wire [255:0]  mem_fill_data,
    output wire          mem_fill_ready,

    output wire          fill_valid,
    output wire [4:0]    fill_id,
    output wire          fill_last,
    output wire [255:0]  fill_data,
    input  wire [3:0]    bank_fill_ready
);

    // Pick the first requester at or after the priority pointer
    function [3:0] round_robin;
        input [3:0] request;
        input [1:0] first;
        integer step;
        reg [1:0] index;
        reg found;
        begin
            round_robin = 4'b0000;
            found = 1'b0;
            for (step = 0; step < 4; step = step + 1) begin
                index = first + step[1:0];
                if (request[index] && !found) begin
                    round_robin[index] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Request beat: {write, last, id, addr, data}
    localparam WIDTH = 291;

    reg  [3:0]       grant_q;
    reg              locked_q;
    reg  [3:0]       lock_bank_q;
    reg  [1:0]       first_q;
    reg              head_valid_q;
    reg              spare_valid_q;
    reg  [WIDTH-1:0] head_q;
    reg  [WIDTH-1:0] spare_q;

    wire [WIDTH-1:0] beat [0:3];
    wire [WIDTH-1:0] incoming;
    wire             accept;
    wire             pop;
    wire             head_free;
    wire             head_load;
    wire             spare_load;
    wire             head_valid_next;
    wire             spare_valid_next;
    wire             incoming_write;
    wire             incoming_last;
    wire             locked_next;
    wire [3:0]       lock_bank_next;
    wire [3:0]       choice;
    wire [3:0]       grant_next;
    wire [1:0]       choice_bank;
    wire             head_clock;
    wire             spare_clock;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_beat
            assign beat[bank] = {bank_req_write[bank], bank_req_last[bank], bank_req_id[5 * bank + 4:5 * bank], bank_req_addr[28 * bank + 27:28 * bank], bank_req_data[256 * bank + 255:256 * bank]};
        end
    endgenerate

    // Take the beat of the bank granted in the previous cycle
    assign accept = |(bank_req_valid & grant_q);
    assign incoming = ({WIDTH{grant_q[0]}} & beat[0]) | ({WIDTH{grant_q[1]}} & beat[1]) | ({WIDTH{grant_q[2]}} & beat[2]) | ({WIDTH{grant_q[3]}} & beat[3]);
    assign incoming_write = incoming[WIDTH - 1];
    assign incoming_last = incoming[WIDTH - 2];

    // Two-entry buffer whose head drives the pins
    assign mem_req_valid = head_valid_q;
    assign pop = head_valid_q & mem_req_ready;
    assign head_free = ~head_valid_q | pop;
    assign head_load = head_free & (spare_valid_q | accept);
    assign spare_load = accept & ~head_free;
    assign head_valid_next = spare_valid_q | accept | ~head_free;
    assign spare_valid_next = (spare_valid_q & pop) ? 1'b0 : (spare_valid_q | spare_load);

    // Stay on a bank from the first beat of a writeback to its last
    assign locked_next = locked_q ? ~(accept & incoming_last) : (accept & incoming_write & ~incoming_last);
    assign lock_bank_next = locked_q ? lock_bank_q : grant_q;

    // A bank granted again shows its next request by then, or nothing
    assign choice = round_robin(bank_req_valid, first_q);
    assign choice_bank = {choice[3] | choice[2], choice[3] | choice[1]};

    // Grant only when the buffer keeps a free entry for the next cycle
    assign grant_next = spare_valid_next ? 4'd0 : (locked_next ? lock_bank_next : choice);

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 4'd0;
            locked_q <= 1'b0;
            lock_bank_q <= 4'd0;
            first_q <= 2'd0;
            head_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            grant_q <= grant_next;
            locked_q <= locked_next;
            lock_bank_q <= lock_bank_next;
            if (!spare_valid_next && !locked_next && (|choice)) begin
                first_q <= choice_bank + 2'd1;
            end
            head_valid_q <= head_valid_next & rst_n_pin;
            spare_valid_q <= spare_valid_next;
        end
    end

    // Request registers
    fsc_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        head_q <= spare_valid_q ? spare_q : incoming;
    end

    fsc_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clock)
    );

    always @(posedge spare_clock) begin
        spare_q <= incoming;
    end

    assign mem_req_write = head_q[290];
    assign mem_req_last = head_q[289];
    assign mem_req_id = head_q[288:284];
    assign mem_req_addr = head_q[283:256];
    assign mem_req_data = head_q[255:0];
    assign bank_req_ready = grant_q;

    // Fill side
    reg          fill_ready_q;
    reg          fill_open_q;
    reg  [1:0]   fill_settle_q;
    reg          fill_valid_q;
    reg  [261:0] fill_q;

    wire         fill_take;
    wire         fill_end;
    wire         fill_open_next;
    wire         fill_clock;

    assign mem_fill_ready = fill_ready_q;
    assign fill_take = mem_fill_valid & fill_ready_q;

    // Hold ready from the first beat of a fill to its last
    assign fill_end = fill_take & mem_fill_last;
    assign fill_open_next = fill_open_q ? ~fill_end : (fill_take & ~mem_fill_last);

    // Ignore the banks' ready for three cycles after a last beat. The bank
    // takes the beat one cycle later and may drop its registered ready one
    // cycle after that, so an earlier sample can be stale.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_ready_q <= 1'b0;
            fill_open_q <= 1'b0;
            fill_settle_q <= 2'd0;
            fill_valid_q <= 1'b0;
        end else begin
            fill_open_q <= fill_open_next;
            fill_settle_q <= {fill_settle_q[0], fill_end};
            fill_ready_q <= (fill_open_next | (~fill_end & ~(|fill_settle_q) & (&bank_fill_ready))) & rst_n_pin;
            fill_valid_q <= fill_take;
        end
    end

    fsc_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_clock)
    );

    always @(posedge fill_clock) begin
        fill_q <= {mem_fill_id, mem_fill_last, mem_fill_data};
    end

    assign fill_valid = fill_valid_q;
    assign fill_id = fill_q[261:257];
    assign fill_last = fill_q[256];
    assign fill_data = fill_q[255:0];

endmodule
