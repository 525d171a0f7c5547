// Update queues of the pending-miss entries

module fsc_update_queue #(
    parameter UQ_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [7:0]  enqueue_select,
    input  wire [69:0] enqueue_command,

    input  wire        dequeue_valid,
    input  wire [2:0]  dequeue_entry,
    output wire [69:0] dequeue_command,

    output wire [39:0] queue_count
);

    localparam POINTER_WIDTH = (UQ_DEPTH > 8) ? 4 : ((UQ_DEPTH > 4) ? 3 : 2);
    localparam [POINTER_WIDTH:0] SLOT_COUNT = UQ_DEPTH;
    localparam [POINTER_WIDTH-1:0] LAST_SLOT = SLOT_COUNT[POINTER_WIDTH-1:0] - 1'b1;

    wire [559:0] head_bus;

    genvar entry;
    genvar slot;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            reg  [POINTER_WIDTH-1:0] head_q;
            reg  [POINTER_WIDTH-1:0] tail_q;
            reg  [4:0]               count_q;

            wire [70*UQ_DEPTH-1:0]   slot_bus;
            wire                     push;
            wire                     pop;

            assign push = enqueue_select[entry];
            assign pop = dequeue_valid & (dequeue_entry == entry);

            // Advance the ring pointers
            always @(posedge clk) begin
                if (!rst_n) begin
                    head_q <= {POINTER_WIDTH{1'b0}};
                    tail_q <= {POINTER_WIDTH{1'b0}};
                    count_q <= 5'd0;
                end else begin
                    if (push) begin
                        tail_q <= (tail_q == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : tail_q + 1'b1;
                    end
                    if (pop) begin
                        head_q <= (head_q == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : head_q + 1'b1;
                    end
                    count_q <= count_q + {4'd0, push} - {4'd0, pop};
                end
            end

            assign queue_count[5*entry +: 5] = count_q;

            // Command slots, each on its own gated clock
            for (slot = 0; slot < UQ_DEPTH; slot = slot + 1) begin : g_slot
                reg  [69:0] command_q;
                wire        slot_clock;

                fsc_clock_gate u_slot_gate (
                    .clk         (clk),
                    .enable      ((push & (tail_q == slot)) | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clock)
                );

                always @(posedge slot_clock) begin
                    command_q <= enqueue_command;
                end

                assign slot_bus[70*slot +: 70] = command_q;
            end

            // Head of each queue
            assign head_bus[70*entry +: 70] = slot_bus[70*head_q +: 70];
        end
    endgenerate

    // Read the head of the entry being replayed
    assign dequeue_command = head_bus[70*dequeue_entry +: 70];

endmodule
