// Data SRAMs, fill buffer and victim reads of one bank

module fsc_data #(
    parameter [1:0] BANK = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         read_enable,
    input  wire         read_parity,
    input  wire [6:0]   read_address,
    input  wire         lookup_parity,
    output wire [63:0]  way0_word,
    output wire [63:0]  way1_word,

    input  wire         write_enable,
    input  wire         write_way,
    input  wire         write_parity,
    input  wire [6:0]   write_address,
    input  wire [63:0]  write_data,

    input  wire         fill_valid,
    input  wire [4:0]   fill_id,
    input  wire         fill_last,
    input  wire [255:0] fill_data,
    output reg          bank_fill_ready,
    output wire [2:0]   fill_entry,
    input  wire [4:0]   fill_entry_set,
    input  wire         fill_entry_way,
    output reg  [4:0]   fill_set,
    output reg          fill_way,
    output wire         fill_complete,

    input  wire         victim_read,
    input  wire [4:0]   victim_set,
    input  wire         victim_way,
    output wire         victim_done,
    input  wire         writeback_next,
    output wire [255:0] bank_req_data,
    output reg          admission_hold
);

    localparam [1:0] FILL_EMPTY = 2'd0;
    localparam [1:0] FILL_HALF = 2'd1;
    localparam [1:0] FILL_WRITE = 2'd2;
    localparam [3:0] WAIT_LIMIT = 4'd15;

    reg  [1:0]   fill_state_q;
    reg  [2:0]   fill_entry_q;
    reg  [255:0] fill_low_q;
    reg  [255:0] fill_high_q;
    reg  [3:0]   service_wait_q;

    reg  [1:0]   fill_state_next;

    wire [63:0]  read_data [0:3];
    wire [3:0]   sram_read;
    wire [6:0]   sram_read_address [0:3];
    wire [3:0]   sram_write;
    wire [6:0]   sram_write_address [0:3];
    wire [63:0]  sram_write_data [0:3];
    wire [511:0] fill_line;
    wire         fill_take;
    wire [1:0]   fill_port_free;
    wire [1:0]   fill_write;
    wire [63:0]  fill_word [0:1];
    wire [2:0]   fill_count [0:1];
    wire         fill_written;
    wire [1:0]   victim_port_free;
    wire [1:0]   victim_issue;
    wire [2:0]   victim_count [0:1];
    wire [1:0]   victim_capture;
    wire [1:0]   victim_index [0:1];
    wire [63:0]  victim_word [0:1];
    wire         fill_low_clock;
    wire         fill_high_clock;
    wire [63:0]  writeback_word [0:7];
    wire         service_pending;
    wire         service_progress;

    genvar sram;
    genvar parity;
    genvar word;

    // Fill beats addressed to this bank
    assign fill_take = fill_valid & (fill_id[4:3] == BANK);

    always @(*) begin
        fill_state_next = fill_state_q;
        case (fill_state_q)
            FILL_EMPTY: begin
                if (fill_take) begin
                    fill_state_next = FILL_HALF;
                end
            end
            FILL_HALF: begin
                if (fill_take) begin
                    fill_state_next = FILL_WRITE;
                end
            end
            default: begin
                if (fill_written) begin
                    fill_state_next = FILL_EMPTY;
                end
            end
        endcase
    end

    // Drop ready on the first beat, so the link sees it before the last
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_state_q <= FILL_EMPTY;
            bank_fill_ready <= 1'b0;
        end else begin
            fill_state_q <= fill_state_next;
            bank_fill_ready <= (fill_state_next == FILL_EMPTY);
        end
    end

    // Entry of the fill, then its set and way held in registers for the writes
    always @(posedge clk) begin
        if (fill_take) begin
            fill_entry_q <= fill_id[2:0];
        end
        if (fill_take && (fill_state_q == FILL_HALF)) begin
            fill_set <= fill_entry_set;
            fill_way <= fill_entry_way;
        end
    end

    assign fill_entry = fill_entry_q;
    assign fill_complete = (fill_state_q == FILL_WRITE) & fill_written;

    // Capture the fill beats
    fsc_clock_gate u_fill_low_gate (
        .clk         (clk),
        .enable      ((fill_take & ~fill_last) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_low_clock)
    );

    always @(posedge fill_low_clock) begin
        fill_low_q <= fill_data;
    end

    fsc_clock_gate u_fill_high_gate (
        .clk         (clk),
        .enable      ((fill_take & fill_last) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_high_clock)
    );

    always @(posedge fill_high_clock) begin
        fill_high_q <= fill_data;
    end

    assign fill_line = {fill_high_q, fill_low_q};

    // Write the filled line on write ports that the pipeline leaves free
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : g_fill
            reg  [2:0] count_q;

            assign fill_port_free[parity] = ~(write_enable & (write_way == fill_way) & (write_parity == parity));
            assign fill_write[parity] = (fill_state_q == FILL_WRITE) & ~count_q[2] & fill_port_free[parity];
            assign fill_word[parity] = fill_line[128*count_q[1:0] + 64*parity +: 64];
            assign fill_count[parity] = count_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count_q <= 3'd0;
                end else if (fill_state_q != FILL_WRITE) begin
                    count_q <= 3'd0;
                end else if (fill_write[parity]) begin
                    count_q <= count_q + 3'd1;
                end
            end
        end
    endgenerate

    // Complete the fill one edge after the last data write, so reads after the valid bit see the line
    assign fill_written = fill_count[0][2] & fill_count[1][2];

    // Read the victim on read ports that the pipeline leaves free
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : g_victim
            reg  [2:0] count_q;
            reg        capture_q;
            reg  [1:0] index_q;

            assign victim_port_free[parity] = ~(read_enable & (read_parity == parity));
            assign victim_issue[parity] = victim_read & ~count_q[2] & victim_port_free[parity];
            assign victim_word[parity] = victim_way ? read_data[2+parity] : read_data[parity];
            assign victim_count[parity] = count_q;
            assign victim_capture[parity] = capture_q;
            assign victim_index[parity] = index_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count_q <= 3'd0;
                    capture_q <= 1'b0;
                end else begin
                    if (!victim_read) begin
                        count_q <= 3'd0;
                    end else if (victim_issue[parity]) begin
                        count_q <= count_q + 3'd1;
                    end
                    capture_q <= victim_issue[parity];
                end
            end

            always @(posedge clk) begin
                if (victim_issue[parity]) begin
                    index_q <= count_q[1:0];
                end
            end
        end
    endgenerate

    assign victim_done = victim_count[0][2] & victim_count[1][2] & ~(|victim_capture);

    // Writeback words, 0 to 3 in the request register and 4 to 7 behind them
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_writeback
            localparam [2:0] WORD_INDEX = word;
            localparam       WORD_PARITY = WORD_INDEX[0];

            reg  [63:0] word_q;
            wire        capture;
            wire        word_clock;

            assign capture = victim_capture[WORD_PARITY] & (victim_index[WORD_PARITY] == WORD_INDEX[2:1]);

            if (word < 4) begin : g_low
                fsc_clock_gate u_word_gate (
                    .clk         (clk),
                    .enable      (capture | writeback_next | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (word_clock)
                );

                always @(posedge word_clock) begin
                    word_q <= writeback_next ? writeback_word[word+4] : victim_word[WORD_PARITY];
                end
            end else begin : g_high
                fsc_clock_gate u_word_gate (
                    .clk         (clk),
                    .enable      (capture | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (word_clock)
                );

                always @(posedge word_clock) begin
                    word_q <= victim_word[WORD_PARITY];
                end
            end

            assign writeback_word[word] = word_q;
        end
    endgenerate

    assign bank_req_data = {writeback_word[3], writeback_word[2], writeback_word[1], writeback_word[0]};

    // Hold admission for one cycle when a fill write or victim read has found
    // no free port for 16 cycles, so that a stream of hits cannot starve it.
    // The cycle frees the read ports at once and the write ports three edges later.
    assign service_pending = (victim_read & ~(victim_count[0][2] & victim_count[1][2])) | ((fill_state_q == FILL_WRITE) & ~fill_written);
    assign service_progress = (|victim_issue) | (|fill_write);

    always @(posedge clk) begin
        if (!rst_n) begin
            service_wait_q <= 4'd0;
            admission_hold <= 1'b0;
        end else begin
            admission_hold <= 1'b0;
            if (!service_pending || service_progress) begin
                service_wait_q <= 4'd0;
            end else if (service_wait_q == WAIT_LIMIT) begin
                service_wait_q <= 4'd0;
                admission_hold <= 1'b1;
            end else begin
                service_wait_q <= service_wait_q + 4'd1;
            end
        end
    end

    // Select the ports of each SRAM
    generate
        for (sram = 0; sram < 4; sram = sram + 1) begin : g_sram
            localparam [1:0] SRAM_INDEX = sram;
            localparam SRAM_WAY = SRAM_INDEX[1];
            localparam SRAM_PARITY = SRAM_INDEX[0];

            wire pipeline_read;
            wire pipeline_write;

            assign pipeline_read = read_enable & (read_parity == SRAM_PARITY);
            assign pipeline_write = write_enable & (write_way == SRAM_WAY) & (write_parity == SRAM_PARITY);
            assign sram_read[sram] = pipeline_read | (victim_issue[SRAM_PARITY] & (victim_way == SRAM_WAY));
            assign sram_read_address[sram] = pipeline_read ? read_address : {victim_set, victim_count[SRAM_PARITY][1:0]};
            assign sram_write[sram] = pipeline_write | (fill_write[SRAM_PARITY] & (fill_way == SRAM_WAY));
            assign sram_write_address[sram] = pipeline_write ? write_address : {fill_set, fill_count[SRAM_PARITY][1:0]};
            assign sram_write_data[sram] = pipeline_write ? write_data : fill_word[SRAM_PARITY];
        end
    endgenerate

    fsc_sram_128x64 u_sram_0 (
        .clk           (clk),
        .read_enable   (sram_read[0]),
        .read_address  (sram_read_address[0]),
        .read_data     (read_data[0]),
        .write_enable  (sram_write[0]),
        .write_address (sram_write_address[0]),
        .write_data    (sram_write_data[0]),
        .write_mask    ({64{1'b1}})
    );

    fsc_sram_128x64 u_sram_1 (
        .clk           (clk),
        .read_enable   (sram_read[1]),
        .read_address  (sram_read_address[1]),
        .read_data     (read_data[1]),
        .write_enable  (sram_write[1]),
        .write_address (sram_write_address[1]),
        .write_data    (sram_write_data[1]),
        .write_mask    ({64{1'b1}})
    );

    fsc_sram_128x64 u_sram_2 (
        .clk           (clk),
        .read_enable   (sram_read[2]),
        .read_address  (sram_read_address[2]),
        .read_data     (read_data[2]),
        .write_enable  (sram_write[2]),
        .write_address (sram_write_address[2]),
        .write_data    (sram_write_data[2]),
        .write_mask    ({64{1'b1}})
    );

    fsc_sram_128x64 u_sram_3 (
        .clk           (clk),
        .read_enable   (sram_read[3]),
        .read_address  (sram_read_address[3]),
        .read_data     (read_data[3]),
        .write_enable  (sram_write[3]),
        .write_address (sram_write_address[3]),
        .write_data    (sram_write_data[3]),
        .write_mask    ({64{1'b1}})
    );

    // Pick the word of each way for the tag stage
    assign way0_word = lookup_parity ? read_data[1] : read_data[0];
    assign way1_word = lookup_parity ? read_data[3] : read_data[2];

endmodule
