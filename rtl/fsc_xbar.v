// Command crossbar, ports to banks

module fsc_xbar #(
    parameter [2:0] X2_DEPTH = 3'd4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   head_valid,
    input  wire [383:0] head_command,
    input  wire [7:0]   head_bank,
    output wire [3:0]   head_grant,

    output wire [3:0]   x1_valid,
    output wire [383:0] x1_command,
    output wire [7:0]   x1_port,
    input  wire [3:0]   x2_credit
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

    wire [15:0] grant;

    genvar bank;
    genvar port;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] INDEX = bank;

            reg         valid_q;
            reg  [1:0]  first_q;
            reg  [2:0]  credit_q;
            reg  [95:0] command_q;
            reg  [1:0]  port_q;

            wire [3:0]  request;
            wire [3:0]  bank_grant;
            wire        send;
            wire [95:0] command;
            wire [1:0]  grant_port;
            wire        bank_clock;

            // Requests of the ports whose head targets this bank
            for (port = 0; port < 4; port = port + 1) begin : g_request
                assign request[port] = head_valid[port] & (head_bank[2 * port + 1:2 * port] == INDEX) & (credit_q != 3'd0);
            end

            assign bank_grant = round_robin(request, first_q);
            assign send = |bank_grant;
            assign grant[4 * bank + 3:4 * bank] = bank_grant;

            // Select the granted command
            assign command = ({96{bank_grant[0]}} & head_command[95:0]) | ({96{bank_grant[1]}} & head_command[191:96]) | ({96{bank_grant[2]}} & head_command[287:192]) | ({96{bank_grant[3]}} & head_command[383:288]);
            assign grant_port = {bank_grant[3] | bank_grant[2], bank_grant[3] | bank_grant[1]};

            // Count the free entries of the bank's X2 buffer
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    first_q <= 2'd0;
                    credit_q <= X2_DEPTH;
                end else begin
                    valid_q <= send;
                    if (send) begin
                        first_q <= grant_port + 2'd1;
                    end
                    credit_q <= credit_q - {2'b00, send} + {2'b00, x2_credit[bank]};
                end
            end

            // X1 command register
            fsc_clock_gate u_command_gate (
                .clk         (clk),
                .enable      (send | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (bank_clock)
            );

            always @(posedge bank_clock) begin
                command_q <= command;
                port_q <= grant_port;
            end

            assign x1_valid[bank] = valid_q;
            assign x1_command[96 * bank + 95:96 * bank] = command_q;
            assign x1_port[2 * bank + 1:2 * bank] = port_q;
        end
    endgenerate

    // Pop the granted heads
    assign head_grant = grant[3:0] | grant[7:4] | grant[11:8] | grant[15:12];

endmodule
