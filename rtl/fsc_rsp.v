// Response buffers and port merge

module fsc_rsp #(
    parameter RSP_CREDITS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_n_early,
    input  wire         scan_en,

    input  wire [3:0]   bank_rsp_valid,
    input  wire [7:0]   bank_rsp_port,
    input  wire [255:0] bank_rsp_data,
    input  wire [31:0]  bank_rsp_tag,
    input  wire [15:0]  bank_rsp_status,
    input  wire [3:0]   bank_rsp_config,
    output wire [15:0]  rsp_credit,

    output wire [3:0]   rsp_valid,
    output wire [255:0] rsp_data,
    output wire [31:0]  rsp_tag,
    output wire [15:0]  rsp_status,

    output wire         config_access,
    output wire         config_write,
    output wire [7:0]   config_address,
    output wire [31:0]  config_write_data,
    input  wire [31:0]  config_read_data,
    input  wire         config_known,

    output wire [3:0]   stat_error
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

    // Bits to hold a count up to the value
    function integer width_of;
        input integer value;
        integer step;
        begin
            width_of = 1;
            for (step = 2; step <= value; step = step * 2) begin
                width_of = width_of + 1;
            end
        end
    endfunction

    localparam POINTER_WIDTH = width_of(RSP_CREDITS - 1);
    localparam ENTRY_SLOTS = 1 << POINTER_WIDTH;
    localparam COUNT_WIDTH = width_of(RSP_CREDITS);
    localparam integer LAST_INDEX = RSP_CREDITS - 1;
    localparam [POINTER_WIDTH-1:0] LAST_ENTRY = LAST_INDEX[POINTER_WIDTH-1:0];
    localparam [POINTER_WIDTH-1:0] POINTER_ONE = 1;
    localparam [COUNT_WIDTH-1:0] COUNT_ZERO = 0;

    // Landing registers, one word of {status, tag, data} per bank
    wire [3:0]   land_valid;
    wire [7:0]   land_port;
    wire [303:0] land_word;
    wire [3:0]   land_config;

    // Port merge results
    wire [3:0]   merged_config;
    wire [40:0]  config_operand;

    genvar port;
    genvar bank;
    genvar entry;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_land
            reg        valid_q;
            reg [1:0]  port_q;
            reg [75:0] word_q;
            reg        config_q;

            wire       land_clock;

            always @(posedge clk) begin
                valid_q <= bank_rsp_valid[bank] & rst_n;
            end

            fsc_clock_gate u_land_gate (
                .clk         (clk),
                .enable      (bank_rsp_valid[bank] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (land_clock)
            );

            always @(posedge land_clock) begin
                port_q <= bank_rsp_port[2 * bank + 1:2 * bank];
                word_q <= {bank_rsp_status[4 * bank + 3:4 * bank], bank_rsp_tag[8 * bank + 7:8 * bank], bank_rsp_data[64 * bank + 63:64 * bank]};
                config_q <= bank_rsp_config[bank];
            end

            assign land_valid[bank] = valid_q;
            assign land_port[2 * bank + 1:2 * bank] = port_q;
            assign land_word[76 * bank + 75:76 * bank] = word_q;
            assign land_config[bank] = config_q;
        end

        for (port = 0; port < 4; port = port + 1) begin : g_port
            localparam [1:0] PORT_INDEX = port;

            reg         valid_q;
            reg  [75:0] output_q;
            reg  [3:0]  from_bank_q;
            reg  [1:0]  first_q;

            wire [3:0]   candidate_valid;
            wire [303:0] candidate_word;
            wire [3:0]   candidate_config;
            wire [3:0]   select;
            wire [75:0]  merged;
            wire [63:0]  data_next;
            wire [3:0]   status_next;
            wire [1:0]   select_bank;
            wire         output_clock;

            // Buffer of each bank for this port, as deep as the bank's credits
            for (bank = 0; bank < 4; bank = bank + 1) begin : g_buffer
                reg  [POINTER_WIDTH-1:0]    write_q;
                reg  [POINTER_WIDTH-1:0]    read_q;
                reg  [COUNT_WIDTH-1:0]      count_q;

                wire [76*ENTRY_SLOTS-1:0]   entry_word;
                wire [ENTRY_SLOTS-1:0]      entry_config;
                wire                        occupied;
                wire                        arriving;
                wire                        push;
                wire                        pop;

                assign occupied = count_q != COUNT_ZERO;
                assign arriving = land_valid[bank] & (land_port[2 * bank + 1:2 * bank] == PORT_INDEX);

                // Land in the buffer unless the word goes straight out
                assign push = arriving & ~(select[bank] & ~occupied);
                assign pop = select[bank] & occupied;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        write_q <= {POINTER_WIDTH{1'b0}};
                        read_q <= {POINTER_WIDTH{1'b0}};
                        count_q <= COUNT_ZERO;
                    end else begin
                        if (push) begin
                            write_q <= (write_q == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_q + POINTER_ONE;
                        end
                        if (pop) begin
                            read_q <= (read_q == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_q + POINTER_ONE;
                        end
                        if (push && !pop) begin
                            count_q <= count_q + 1'b1;
                        end else if (pop && !push) begin
                            count_q <= count_q - 1'b1;
                        end
                    end
                end

                for (entry = 0; entry < RSP_CREDITS; entry = entry + 1) begin : g_entry
                    localparam [POINTER_WIDTH-1:0] ENTRY_INDEX = entry;

                    reg  [75:0] word_q;
                    wire        entry_clock;

                    fsc_clock_gate u_entry_gate (
                        .clk         (clk),
                        .enable      ((push & (write_q == ENTRY_INDEX)) | ~rst_n),
                        .test_enable (scan_en),
                        .gated_clk   (entry_clock)
                    );

                    always @(posedge entry_clock) begin
                        word_q <= land_word[76 * bank + 75:76 * bank];
                    end

                    assign entry_word[76 * entry + 75:76 * entry] = word_q;

                    // Only port 0 carries configuration
                    if (port == 0) begin : g_config
                        reg config_q;

                        always @(posedge entry_clock) begin
                            config_q <= land_config[bank];
                        end

                        assign entry_config[entry] = config_q;
                    end else begin : g_no_config
                        assign entry_config[entry] = 1'b0;
                    end
                end

                // Read pointer values past the last entry give zero
                for (entry = RSP_CREDITS; entry < ENTRY_SLOTS; entry = entry + 1) begin : g_unused
                    assign entry_word[76 * entry + 75:76 * entry] = 76'd0;
                    assign entry_config[entry] = 1'b0;
                end

                // Offer the oldest buffered word, else the landing word
                assign candidate_valid[bank] = occupied | arriving;
                assign candidate_word[76 * bank + 75:76 * bank] = occupied ? entry_word[76 * read_q +: 76] : land_word[76 * bank + 75:76 * bank];
                assign candidate_config[bank] = occupied ? entry_config[read_q] : land_config[bank] & (port == 0);
            end

            // Merge the banks round-robin, and stop from the first reset
            // register on
            assign select = round_robin(candidate_valid, first_q) & {4{rst_n_early}};
            assign merged = ({76{select[0]}} & candidate_word[75:0]) | ({76{select[1]}} & candidate_word[151:76]) | ({76{select[2]}} & candidate_word[227:152]) | ({76{select[3]}} & candidate_word[303:228]);
            assign merged_config[port] = |(select & candidate_config);
            assign select_bank = {select[3] | select[2], select[3] | select[1]};

            // Configuration reads replace the data word
            assign data_next = merged_config[port] ? {32'd0, config_read_data} : merged[63:0];
            assign status_next = {merged[75], merged[74] | (merged_config[port] & ~config_known), merged[73:72]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    from_bank_q <= 4'd0;
                    first_q <= 2'd0;
                end else begin
                    valid_q <= |select;
                    from_bank_q <= select;
                    if (|select) begin
                        first_q <= select_bank + 2'd1;
                    end
                end
            end

            // Output register, cleared once its response has left
            fsc_clock_gate u_output_gate (
                .clk         (clk),
                .enable      ((|select) | valid_q | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (output_clock)
            );

            always @(posedge output_clock) begin
                output_q <= {status_next, merged[71:64], data_next};
            end

            assign rsp_valid[port] = valid_q;
            assign rsp_data[64 * port + 63:64 * port] = output_q[63:0];
            assign rsp_tag[8 * port + 7:8 * port] = output_q[71:64];
            assign rsp_status[4 * port + 3:4 * port] = output_q[75:72];
            assign stat_error[port] = output_q[74];

            if (port == 0) begin : g_config_access
                assign config_operand = merged[40:0];
            end

            // Return the credit to the bank that sent the response
            for (bank = 0; bank < 4; bank = bank + 1) begin : g_credit
                assign rsp_credit[4 * bank + port] = from_bank_q[bank];
            end
        end
    endgenerate

    // Configuration access from port 0
    assign config_access = merged_config[0];
    assign config_write = config_operand[40];
    assign config_address = config_operand[39:32];
    assign config_write_data = config_operand[31:0];

endmodule
