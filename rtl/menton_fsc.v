// Menton-FSC flow-state cache

module menton_fsc #(
    parameter UQ_DEPTH = 4
) (
    input  wire         cmd0_valid,
    input  wire [95:0]  cmd0_data,
    output wire         cmd0_ready,
    input  wire         cmd1_valid,
    input  wire [95:0]  cmd1_data,
    output wire         cmd1_ready,
    input  wire         cmd2_valid,
    input  wire [95:0]  cmd2_data,
    output wire         cmd2_ready,
    input  wire         cmd3_valid,
    input  wire [95:0]  cmd3_data,
    output wire         cmd3_ready,

    output wire         rsp0_valid,
    output wire [63:0]  rsp0_data,
    output wire [7:0]   rsp0_tag,
    output wire [3:0]   rsp0_status,
    output wire         rsp1_valid,
    output wire [63:0]  rsp1_data,
    output wire [7:0]   rsp1_tag,
    output wire [3:0]   rsp1_status,
    output wire         rsp2_valid,
    output wire [63:0]  rsp2_data,
    output wire [7:0]   rsp2_tag,
    output wire [3:0]   rsp2_status,
    output wire         rsp3_valid,
    output wire [63:0]  rsp3_data,
    output wire [7:0]   rsp3_tag,
    output wire [3:0]   rsp3_status,

    output wire         mem_req_valid,
    output wire         mem_req_write,
    output wire         mem_req_last,
    output wire [4:0]   mem_req_id,
    output wire [27:0]  mem_req_addr,
    output wire [255:0] mem_req_data,
    input  wire         mem_req_ready,

    input  wire         mem_fill_valid,
    input  wire [4:0]   mem_fill_id,
    input  wire         mem_fill_last,
    input  wire [255:0] mem_fill_data,
    output wire         mem_fill_ready,

    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Reset retiming. The ready and request valid registers at the ports
    // also sample rst_n, so that they fall with the first retiming register
    // and need no gate after it on their way to the north and west pins.
    reg  [1:0]    reset_sync_q;

    wire          rst_n_early;
    wire          rst_n_core;

    always @(posedge clk) begin
        reset_sync_q <= {reset_sync_q[0], rst_n};
    end

    assign rst_n_early = reset_sync_q[0];
    assign rst_n_core = reset_sync_q[1];

    // Scan chains are stitched in layout
    assign scan_out = 16'd0;

    // Command ports
    wire [3:0]    head_valid;
    wire [383:0]  head_command;
    wire [7:0]    head_bank;
    wire [3:0]    head_grant;

    fsc_cmd_port u_cmd_port_0 (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .rst_n_pin    (rst_n),
        .scan_en      (scan_en),
        .cmd_valid    (cmd0_valid),
        .cmd_data     (cmd0_data),
        .cmd_ready    (cmd0_ready),
        .head_valid   (head_valid[0]),
        .head_command (head_command[95:0]),
        .head_bank    (head_bank[1:0]),
        .head_grant   (head_grant[0])
    );

    fsc_cmd_port u_cmd_port_1 (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .rst_n_pin    (rst_n),
        .scan_en      (scan_en),
        .cmd_valid    (cmd1_valid),
        .cmd_data     (cmd1_data),
        .cmd_ready    (cmd1_ready),
        .head_valid   (head_valid[1]),
        .head_command (head_command[191:96]),
        .head_bank    (head_bank[3:2]),
        .head_grant   (head_grant[1])
    );

    fsc_cmd_port u_cmd_port_2 (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .rst_n_pin    (rst_n),
        .scan_en      (scan_en),
        .cmd_valid    (cmd2_valid),
        .cmd_data     (cmd2_data),
        .cmd_ready    (cmd2_ready),
        .head_valid   (head_valid[2]),
        .head_command (head_command[287:192]),
        .head_bank    (head_bank[5:4]),
        .head_grant   (head_grant[2])
    );

    fsc_cmd_port u_cmd_port_3 (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .rst_n_pin    (rst_n),
        .scan_en      (scan_en),
        .cmd_valid    (cmd3_valid),
        .cmd_data     (cmd3_data),
        .cmd_ready    (cmd3_ready),
        .head_valid   (head_valid[3]),
        .head_command (head_command[383:288]),
        .head_bank    (head_bank[7:6]),
        .head_grant   (head_grant[3])
    );

    // Crossbar
    wire [3:0]    x1_valid;
    wire [383:0]  x1_command;
    wire [7:0]    x1_port;
    wire [3:0]    x2_credit;

    fsc_xbar u_xbar (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .scan_en      (scan_en),
        .head_valid   (head_valid),
        .head_command (head_command),
        .head_bank    (head_bank),
        .head_grant   (head_grant),
        .x1_valid     (x1_valid),
        .x1_command   (x1_command),
        .x1_port      (x1_port),
        .x2_credit    (x2_credit)
    );

    // Banks. Each takes a response credit of its port as a command enters A
    // and sees it back seven cycles later, so seven credits a port let one
    // port stream into one bank at a command a cycle. The response buffers
    // are as deep.
    localparam RSP_CREDITS = 7;

    wire [3:0]    bank_rsp_valid;
    wire [7:0]    bank_rsp_port;
    wire [255:0]  bank_rsp_data;
    wire [31:0]   bank_rsp_tag;
    wire [15:0]   bank_rsp_status;
    wire [3:0]    bank_rsp_config;
    wire [15:0]   rsp_credit;
    wire [3:0]    bank_req_valid;
    wire [3:0]    bank_req_write;
    wire [3:0]    bank_req_last;
    wire [19:0]   bank_req_id;
    wire [111:0]  bank_req_addr;
    wire [1023:0] bank_req_data;
    wire [3:0]    bank_req_ready;
    wire          fill_valid;
    wire [4:0]    fill_id;
    wire          fill_last;
    wire [255:0]  fill_data;
    wire [3:0]    bank_fill_ready;
    wire [3:0]    stat_hit;
    wire [3:0]    stat_miss;
    wire [3:0]    stat_fill;
    wire [3:0]    stat_writeback;

    fsc_bank #(
        .BANK        (0),
        .UQ_DEPTH    (UQ_DEPTH),
        .RSP_CREDITS (RSP_CREDITS)
    ) u_bank_0 (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .scan_en         (scan_en),
        .x1_valid        (x1_valid[0]),
        .x1_command      (x1_command[95:0]),
        .x1_port         (x1_port[1:0]),
        .x2_credit       (x2_credit[0]),
        .bank_rsp_valid  (bank_rsp_valid[0]),
        .bank_rsp_port   (bank_rsp_port[1:0]),
        .bank_rsp_data   (bank_rsp_data[63:0]),
        .bank_rsp_tag    (bank_rsp_tag[7:0]),
        .bank_rsp_status (bank_rsp_status[3:0]),
        .bank_rsp_config (bank_rsp_config[0]),
        .rsp_credit      (rsp_credit[3:0]),
        .bank_req_valid  (bank_req_valid[0]),
        .bank_req_write  (bank_req_write[0]),
        .bank_req_last   (bank_req_last[0]),
        .bank_req_id     (bank_req_id[4:0]),
        .bank_req_addr   (bank_req_addr[27:0]),
        .bank_req_data   (bank_req_data[255:0]),
        .bank_req_ready  (bank_req_ready[0]),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .bank_fill_ready (bank_fill_ready[0]),
        .stat_hit        (stat_hit[0]),
        .stat_miss       (stat_miss[0]),
        .stat_fill       (stat_fill[0]),
        .stat_writeback  (stat_writeback[0])
    );

    fsc_bank #(
        .BANK        (1),
        .UQ_DEPTH    (UQ_DEPTH),
        .RSP_CREDITS (RSP_CREDITS)
    ) u_bank_1 (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .scan_en         (scan_en),
        .x1_valid        (x1_valid[1]),
        .x1_command      (x1_command[191:96]),
        .x1_port         (x1_port[3:2]),
        .x2_credit       (x2_credit[1]),
        .bank_rsp_valid  (bank_rsp_valid[1]),
        .bank_rsp_port   (bank_rsp_port[3:2]),
        .bank_rsp_data   (bank_rsp_data[127:64]),
        .bank_rsp_tag    (bank_rsp_tag[15:8]),
        .bank_rsp_status (bank_rsp_status[7:4]),
        .bank_rsp_config (bank_rsp_config[1]),
        .rsp_credit      (rsp_credit[7:4]),
        .bank_req_valid  (bank_req_valid[1]),
        .bank_req_write  (bank_req_write[1]),
        .bank_req_last   (bank_req_last[1]),
        .bank_req_id     (bank_req_id[9:5]),
        .bank_req_addr   (bank_req_addr[55:28]),
        .bank_req_data   (bank_req_data[511:256]),
        .bank_req_ready  (bank_req_ready[1]),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .bank_fill_ready (bank_fill_ready[1]),
        .stat_hit        (stat_hit[1]),
        .stat_miss       (stat_miss[1]),
        .stat_fill       (stat_fill[1]),
        .stat_writeback  (stat_writeback[1])
    );

    fsc_bank #(
        .BANK        (2),
        .UQ_DEPTH    (UQ_DEPTH),
        .RSP_CREDITS (RSP_CREDITS)
    ) u_bank_2 (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .scan_en         (scan_en),
        .x1_valid        (x1_valid[2]),
        .x1_command      (x1_command[287:192]),
        .x1_port         (x1_port[5:4]),
        .x2_credit       (x2_credit[2]),
        .bank_rsp_valid  (bank_rsp_valid[2]),
        .bank_rsp_port   (bank_rsp_port[5:4]),
        .bank_rsp_data   (bank_rsp_data[191:128]),
        .bank_rsp_tag    (bank_rsp_tag[23:16]),
        .bank_rsp_status (bank_rsp_status[11:8]),
        .bank_rsp_config (bank_rsp_config[2]),
        .rsp_credit      (rsp_credit[11:8]),
        .bank_req_valid  (bank_req_valid[2]),
        .bank_req_write  (bank_req_write[2]),
        .bank_req_last   (bank_req_last[2]),
        .bank_req_id     (bank_req_id[14:10]),
        .bank_req_addr   (bank_req_addr[83:56]),
        .bank_req_data   (bank_req_data[767:512]),
        .bank_req_ready  (bank_req_ready[2]),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .bank_fill_ready (bank_fill_ready[2]),
        .stat_hit        (stat_hit[2]),
        .stat_miss       (stat_miss[2]),
        .stat_fill       (stat_fill[2]),
        .stat_writeback  (stat_writeback[2])
    );

    fsc_bank #(
        .BANK        (3),
        .UQ_DEPTH    (UQ_DEPTH),
        .RSP_CREDITS (RSP_CREDITS)
    ) u_bank_3 (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .scan_en         (scan_en),
        .x1_valid        (x1_valid[3]),
        .x1_command      (x1_command[383:288]),
        .x1_port         (x1_port[7:6]),
        .x2_credit       (x2_credit[3]),
        .bank_rsp_valid  (bank_rsp_valid[3]),
        .bank_rsp_port   (bank_rsp_port[7:6]),
        .bank_rsp_data   (bank_rsp_data[255:192]),
        .bank_rsp_tag    (bank_rsp_tag[31:24]),
        .bank_rsp_status (bank_rsp_status[15:12]),
        .bank_rsp_config (bank_rsp_config[3]),
        .rsp_credit      (rsp_credit[15:12]),
        .bank_req_valid  (bank_req_valid[3]),
        .bank_req_write  (bank_req_write[3]),
        .bank_req_last   (bank_req_last[3]),
        .bank_req_id     (bank_req_id[19:15]),
        .bank_req_addr   (bank_req_addr[111:84]),
        .bank_req_data   (bank_req_data[1023:768]),
        .bank_req_ready  (bank_req_ready[3]),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .bank_fill_ready (bank_fill_ready[3]),
        .stat_hit        (stat_hit[3]),
        .stat_miss       (stat_miss[3]),
        .stat_fill       (stat_fill[3]),
        .stat_writeback  (stat_writeback[3])
    );

    // Responses
    wire [3:0]    rsp_valid;
    wire [255:0]  rsp_data;
    wire [31:0]   rsp_tag;
    wire [15:0]   rsp_status;
    wire          config_access;
    wire          config_write;
    wire [7:0]    config_address;
    wire [31:0]   config_write_data;
    wire [31:0]   config_read_data;
    wire          config_known;
    wire [3:0]    stat_error;

    fsc_rsp #(
        .RSP_CREDITS (RSP_CREDITS)
    ) u_rsp (
        .clk               (clk),
        .rst_n             (rst_n_core),
        .rst_n_early       (rst_n_early),
        .scan_en           (scan_en),
        .bank_rsp_valid    (bank_rsp_valid),
        .bank_rsp_port     (bank_rsp_port),
        .bank_rsp_data     (bank_rsp_data),
        .bank_rsp_tag      (bank_rsp_tag),
        .bank_rsp_status   (bank_rsp_status),
        .bank_rsp_config   (bank_rsp_config),
        .rsp_credit        (rsp_credit),
        .rsp_valid         (rsp_valid),
        .rsp_data          (rsp_data),
        .rsp_tag           (rsp_tag),
        .rsp_status        (rsp_status),
        .config_access     (config_access),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (config_read_data),
        .config_known      (config_known),
        .stat_error        (stat_error)
    );

    assign rsp0_valid = rsp_valid[0];
    assign rsp0_data = rsp_data[63:0];
    assign rsp0_tag = rsp_tag[7:0];
    assign rsp0_status = rsp_status[3:0];
    assign rsp1_valid = rsp_valid[1];
    assign rsp1_data = rsp_data[127:64];
    assign rsp1_tag = rsp_tag[15:8];
    assign rsp1_status = rsp_status[7:4];
    assign rsp2_valid = rsp_valid[2];
    assign rsp2_data = rsp_data[191:128];
    assign rsp2_tag = rsp_tag[23:16];
    assign rsp2_status = rsp_status[11:8];
    assign rsp3_valid = rsp_valid[3];
    assign rsp3_data = rsp_data[255:192];
    assign rsp3_tag = rsp_tag[31:24];
    assign rsp3_status = rsp_status[15:12];

    // Configuration and statistics
    fsc_config u_config (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .access         (config_access),
        .write          (config_write),
        .address        (config_address),
        .write_data     (config_write_data),
        .read_data      (config_read_data),
        .known          (config_known),
        .stat_hit       (stat_hit),
        .stat_miss      (stat_miss),
        .stat_fill      (stat_fill),
        .stat_writeback (stat_writeback),
        .stat_error     (stat_error)
    );

    // Memory link
    fsc_mem_link u_mem_link (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .rst_n_pin       (rst_n),
        .scan_en         (scan_en),
        .bank_req_valid  (bank_req_valid),
        .bank_req_write  (bank_req_write),
        .bank_req_last   (bank_req_last),
        .bank_req_id     (bank_req_id),
        .bank_req_addr   (bank_req_addr),
        .bank_req_data   (bank_req_data),
        .bank_req_ready  (bank_req_ready),
        .mem_req_valid   (mem_req_valid),
        .mem_req_write   (mem_req_write),
        .mem_req_last    (mem_req_last),
        .mem_req_id      (mem_req_id),
        .mem_req_addr    (mem_req_addr),
        .mem_req_data    (mem_req_data),
        .mem_req_ready   (mem_req_ready),
        .mem_fill_valid  (mem_fill_valid),
        .mem_fill_id     (mem_fill_id),
        .mem_fill_last   (mem_fill_last),
        .mem_fill_data   (mem_fill_data),
        .mem_fill_ready  (mem_fill_ready),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_last       (fill_last),
        .fill_data       (fill_data),
        .bank_fill_ready (bank_fill_ready)
    );

endmodule
