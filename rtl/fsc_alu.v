// Update ALU with the forwarding path

module fsc_alu (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        lookup_load,
    input  wire [2:0]  lookup_opcode,
    input  wire [53:0] lookup_operand,
    input  wire        lookup_config,
    input  wire        lookup_way,
    input  wire [63:0] way0_word,
    input  wire [63:0] way1_word,
    input  wire        forward_near,
    input  wire        forward_way,
    input  wire        execute_near,
    input  wire        execute_way,
    input  wire        response_near,
    input  wire        response_way,
    input  wire [63:0] response_word,
    input  wire [31:0] now,

    input  wire        execute_load,
    output reg  [63:0] fwd_word_q,
    output reg         result_conform_q,
    output reg         result_overflow_q
);

    // Tag stage registers
    reg  [63:0] t_word_q;
    reg  [53:0] t_operand_q;
    reg  [31:0] t_refill_q;
    reg         t_forward_q;
    reg         t_pass_q;
    reg         t_add_q;
    reg         t_byte_q;
    reg         t_meter_q;
    reg         t_mask_write_q;
    reg         t_burst_covers_q;
    reg  [31:0] t_burst_left_q;

    wire [63:0] stored_word [0:1];
    wire [63:0] way_word [0:1];
    wire [1:0]  way_forward;
    wire [31:0] way_elapsed [0:1];
    wire [63:0] lookup_word;
    wire        forward_match;
    (* keep *) wire forward_hit;
    wire [31:0] credit;
    wire [31:0] stamp_addend;
    wire [31:0] stamp_sum;
    wire [31:0] forward_stamp;
    wire [31:0] elapsed_forward;
    wire [31:0] elapsed;
    wire [31:0] refill;
    (* keep *) wire [31:0] refill_after_saturation;
    wire [32:0] burst_left;
    wire [63:0] old_word;
    wire [63:0] addend;
    (* keep *) wire add_carry;
    wire [63:0] sum;
    wire [63:0] merged;
    wire [31:0] tokens;
    wire [31:0] burst;
    wire [15:0] length;
    wire [31:0] level;
    wire [33:0] above_burst;
    wire [33:0] after_length;
    wire        over;
    wire        fits;
    wire        conform;
    wire [31:0] tokens_next;
    wire [63:0] result;
    wire        lookup_clock;
    wire        execute_clock;

    genvar way;
    genvar byte_index;

    // Stamp that the command now in the execute stage will leave. A meter
    // advances its stamp by the whole tokens' worth of cycles that it refilled,
    // so the remainder counts towards the next meter. It is taken from
    // t_refill_q, which the saturating revision corrects for a saturated
    // word. An add carries into the stamp field. Both sums come from one
    // adder here, beside the 64-bit sum. The saturating revision leaves this
    // stamp as it is: a saturated word's stamp is all ones, and its refill is
    // chosen after the shift below.
    assign credit = t_refill_q << t_operand_q[51:48];
    assign stamp_addend = t_meter_q ? credit : t_operand_q[31:0];
    assign stamp_sum = old_word[31:0] + stamp_addend;
    assign forward_stamp = (t_meter_q | t_add_q) ? stamp_sum : (t_mask_write_q ? merged[31:0] : old_word[31:0]);
    assign elapsed_forward = now - forward_stamp;

    // Old word and elapsed time for either way, so that the tag compare only picks one at the end
    assign stored_word[0] = way0_word;
    assign stored_word[1] = way1_word;

    generate
        for (way = 0; way < 2; way = way + 1) begin : g_way
            assign way_word[way] = (execute_near & (execute_way == way)) ? fwd_word_q : ((response_near & (response_way == way)) ? response_word : stored_word[way]);
            assign way_forward[way] = forward_near & (forward_way == way);
            assign way_elapsed[way] = way_forward[way] ? elapsed_forward : (now - way_word[way][31:0]);
        end
    endgenerate

    assign lookup_word = lookup_config ? {23'd0, lookup_operand[40:0]} : (lookup_way ? way_word[1] : way_word[0]);
    assign forward_match = lookup_way ? way_forward[1] : way_forward[0];
    assign forward_hit = forward_match & ~lookup_config;
    assign elapsed = lookup_way ? way_elapsed[1] : way_elapsed[0];

    // Meter refill and burst margin, ahead of the loop
    assign refill = elapsed >> lookup_operand[51:48];

    // Refill from a stamp of all ones, whose elapsed time is now + 1. This
    // revision reads it nowhere; it is kept as a net for the saturating
    // revision, which chooses it for a lookup that takes a saturated word
    // from the execute stage, so that the choice comes after the shift.
    assign refill_after_saturation = (now + 32'd1) >> lookup_operand[51:48];
    assign burst_left = {1'b0, lookup_operand[47:16]} - {17'd0, lookup_operand[15:0]};

    fsc_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lookup_clock)
    );

    always @(posedge lookup_clock) begin
        t_word_q <= lookup_word;
        t_operand_q <= lookup_operand;
        t_refill_q <= refill;
        t_forward_q <= forward_hit;
        t_pass_q <= (lookup_opcode == 3'd0) | lookup_config;
        t_add_q <= (lookup_opcode == 3'd1) | (lookup_opcode == 3'd2);
        t_byte_q <= (lookup_opcode == 3'd2);
        t_meter_q <= (lookup_opcode == 3'd3);
        t_mask_write_q <= (lookup_opcode == 3'd4);
        t_burst_covers_q <= ~burst_left[32];
        t_burst_left_q <= burst_left[31:0];
    end

    // Forward the result of the command one ahead
    assign old_word = t_forward_q ? fwd_word_q : t_word_q;

    // Add and byte add
    assign addend = t_byte_q ? {10'd0, t_operand_q} : {{10{t_operand_q[53]}}, t_operand_q};
    // The carry out of bit 63 is kept as a net for the saturating revision,
    // built beside the sum; this revision reads it nowhere.
    assign {add_carry, sum} = {1'b0, old_word} + {1'b0, addend};

    // Masked write
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
            assign merged[8*byte_index +: 8] = t_operand_q[32+byte_index] ? t_operand_q[8*(byte_index%4) +: 8] : old_word[8*byte_index +: 8];
        end
    endgenerate

    // Meter, with the burst limit and the packet length tested in parallel
    assign tokens = old_word[63:32];
    assign burst = t_operand_q[47:16];
    assign length = t_operand_q[15:0];
    assign level = tokens + t_refill_q;
    assign above_burst = {2'b00, tokens} + {2'b00, t_refill_q} + {2'b11, ~burst};
    assign after_length = {2'b00, tokens} + {2'b00, t_refill_q} - {18'd0, length};
    assign over = ~above_burst[33];
    assign fits = ~after_length[33];
    assign conform = over ? t_burst_covers_q : fits;
    assign tokens_next = over ? (t_burst_covers_q ? t_burst_left_q : burst) : (fits ? after_length[31:0] : level);

    // Result select
    assign result = ({64{t_pass_q}} & old_word) | ({64{t_add_q}} & sum) | ({64{t_meter_q}} & {tokens_next, stamp_sum}) | ({64{t_mask_write_q}} & merged);

    fsc_clock_gate u_execute_gate (
        .clk         (clk),
        .enable      (execute_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (execute_clock)
    );

    // Overflow stays low in this revision but is carried as a real register
    always @(posedge execute_clock) begin
        fwd_word_q <= result;
        result_conform_q <= t_meter_q & conform;
        result_overflow_q <= 1'b0;
    end

endmodule
