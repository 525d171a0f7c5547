// Configuration registers and statistics

module fsc_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        access,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data,
    output reg         known,

    input  wire [3:0]  stat_hit,
    input  wire [3:0]  stat_miss,
    input  wire [3:0]  stat_fill,
    input  wire [3:0]  stat_writeback,
    input  wire [3:0]  stat_error
);

    localparam [31:0] BLOCK_ID = 32'h4D46_0001;

    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_SCRATCH = 8'h01;
    localparam [7:0] ADDRESS_CONTROL = 8'h02;
    localparam [7:0] ADDRESS_ERRORS = 8'h20;

    reg         count_enable_q;
    reg  [31:0] scratch_q;
    reg  [31:0] errors_q;
    reg         store_q;
    reg  [7:0]  store_address_q;
    reg  [31:0] store_value_q;

    reg  [31:0]  register_value;
    reg  [31:0]  store_value;

    wire         store_scratch;
    wire         store_control;
    wire         store_errors;
    wire [15:0]  bank_event;
    wire [511:0] bank_count;
    wire [2:0]   error_events;
    wire         count_errors;
    wire         forward;
    wire         scratch_clock;
    wire         errors_clock;

    // Apply a write one cycle after its access, off the path through the
    // response merge. The value that the register will read back is kept
    // meanwhile and forwarded to a read of the same address in that cycle.
    always @(*) begin
        if (address == ADDRESS_ID) begin
            store_value = BLOCK_ID;
        end else if (address == ADDRESS_CONTROL) begin
            store_value = {31'd0, write_data[0]};
        end else if (known) begin
            store_value = write_data;
        end else begin
            store_value = 32'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            store_q <= 1'b0;
        end else begin
            store_q <= access & write;
        end
    end

    always @(posedge clk) begin
        store_address_q <= address;
        store_value_q <= store_value;
    end

    assign store_scratch = store_q & (store_address_q == ADDRESS_SCRATCH);
    assign store_control = store_q & (store_address_q == ADDRESS_CONTROL);
    assign store_errors = store_q & (store_address_q == ADDRESS_ERRORS);

    // Control
    always @(posedge clk) begin
        if (!rst_n) begin
            count_enable_q <= 1'b1;
        end else if (store_control) begin
            count_enable_q <= store_value_q[0];
        end
    end

    // Scratch
    fsc_clock_gate u_scratch_gate (
        .clk         (clk),
        .enable      (store_scratch | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (scratch_clock)
    );

    always @(posedge scratch_clock) begin
        if (!rst_n) begin
            scratch_q <= 32'd0;
        end else begin
            scratch_q <= store_value_q;
        end
    end

    // Bank counters, in register address order
    assign bank_event = {stat_writeback, stat_fill, stat_miss, stat_hit};

    genvar counter;

    generate
        for (counter = 0; counter < 16; counter = counter + 1) begin : g_counter
            localparam [7:0] COUNTER_ADDRESS = 8'h10 + counter;

            reg  [31:0] count_q;
            wire        store_count;
            wire        count;
            wire        count_clock;

            assign store_count = store_q & (store_address_q == COUNTER_ADDRESS);
            assign count = bank_event[counter] & count_enable_q;

            fsc_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (store_count | count | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (count_clock)
            );

            always @(posedge count_clock) begin
                if (!rst_n) begin
                    count_q <= 32'd0;
                end else if (store_count) begin
                    count_q <= store_value_q;
                end else begin
                    count_q <= count_q + 32'd1;
                end
            end

            assign bank_count[32 * counter + 31:32 * counter] = count_q;
        end
    endgenerate

    // Error counter, up to one error a port each cycle
    assign error_events = {2'b00, stat_error[0]} + {2'b00, stat_error[1]} + {2'b00, stat_error[2]} + {2'b00, stat_error[3]};
    assign count_errors = (|stat_error) & count_enable_q;

    fsc_clock_gate u_errors_gate (
        .clk         (clk),
        .enable      (store_errors | count_errors | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (errors_clock)
    );

    always @(posedge errors_clock) begin
        if (!rst_n) begin
            errors_q <= 32'd0;
        end else if (store_errors) begin
            errors_q <= store_value_q;
        end else begin
            errors_q <= errors_q + {29'd0, error_events};
        end
    end

    // Read the value before the write
    always @(*) begin
        register_value = 32'd0;
        known = 1'b1;
        if (address == ADDRESS_ID) begin
            register_value = BLOCK_ID;
        end else if (address == ADDRESS_SCRATCH) begin
            register_value = scratch_q;
        end else if (address == ADDRESS_CONTROL) begin
            register_value = {31'd0, count_enable_q};
        end else if (address[7:4] == 4'h1) begin
            register_value = bank_count[32 * address[3:0] +: 32];
        end else if (address == ADDRESS_ERRORS) begin
            register_value = errors_q;
        end else begin
            known = 1'b0;
        end
    end

    assign forward = store_q & (store_address_q == address);

    always @(*) begin
        if (forward) begin
            read_data = store_value_q;
        end else begin
            read_data = register_value;
        end
    end

endmodule
