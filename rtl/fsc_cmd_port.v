// Command port skid buffer

module fsc_cmd_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_pin,
    input  wire        scan_en,

    input  wire        cmd_valid,
    input  wire [95:0] cmd_data,
    output wire        cmd_ready,

    output wire        head_valid,
    output wire [95:0] head_command,
    output wire [1:0]  head_bank,
    input  wire        head_grant
);

    reg        ready_q;
    reg        head_valid_q;
    reg        spare_valid_q;
    reg [95:0] head_command_q;
    reg [1:0]  head_bank_q;
    reg [95:0] spare_command_q;
    reg [1:0]  spare_bank_q;

    wire [20:0] tag;
    wire [1:0]  fold;
    wire [1:0]  bank;
    wire        accept;
    wire        head_free;
    wire        head_load;
    wire        spare_load;
    wire        head_valid_next;
    wire        spare_valid_next;
    wire [95:0] head_command_next;
    wire [1:0]  head_bank_next;
    wire        head_clock;
    wire        spare_clock;

    // Hash the line address to its bank
    assign tag = cmd_data[84:64];
    assign fold = tag[1:0] ^ tag[3:2] ^ tag[5:4] ^ tag[7:6] ^ tag[9:8] ^ tag[11:10] ^ tag[13:12] ^ tag[15:14] ^ tag[17:16] ^ tag[19:18] ^ {1'b0, tag[20]};
    assign bank = cmd_data[58:57] ^ fold;

    assign cmd_ready = ready_q;
    assign accept = cmd_valid & ready_q;

    // Advance the two entries
    assign head_free = ~head_valid_q | head_grant;
    assign head_load = head_free & (spare_valid_q | accept);
    assign spare_load = accept & ~head_free;
    assign head_valid_next = spare_valid_q | accept | ~head_free;
    assign spare_valid_next = (spare_valid_q & ~head_grant) | spare_load;
    assign head_command_next = spare_valid_q ? spare_command_q : cmd_data;
    assign head_bank_next = spare_valid_q ? spare_bank_q : bank;

    // Keep ready low while both entries may be full. The ready register
    // samples the reset pin itself, so that it falls together with the first
    // reset register and two cycles ahead of the core reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_next;
            spare_valid_q <= spare_valid_next;
            ready_q <= ~spare_valid_next & rst_n_pin;
        end
    end

    // Head entry
    fsc_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        head_command_q <= head_command_next;
        head_bank_q <= head_bank_next;
    end

    // Spare entry
    fsc_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clock)
    );

    always @(posedge spare_clock) begin
        spare_command_q <= cmd_data;
        spare_bank_q <= bank;
    end

    assign head_valid = head_valid_q;
    assign head_command = head_command_q;
    assign head_bank = head_bank_q;

endmodule
