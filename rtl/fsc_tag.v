// Tags, valid, dirty and LRU bits of one bank

module fsc_tag (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        read_enable,
    input  wire [4:0]  read_set,

    input  wire [4:0]  lookup_set,
    input  wire [20:0] lookup_tag,
    input  wire [1:0]  held,
    output wire [1:0]  hit,
    output wire        victim_way,
    output wire        victim_free,
    output wire        victim_dirty,
    output wire [20:0] victim_tag,

    input  wire        lru_write,
    input  wire        lru_used_way,
    input  wire        dirty_write,
    input  wire        dirty_way,
    input  wire        invalidate,
    input  wire        invalidate_way,

    input  wire        handover,
    input  wire [4:0]  handover_set,
    input  wire        handover_way,
    output wire        handover_dirty,

    input  wire        fill_complete,
    input  wire [4:0]  fill_set,
    input  wire        fill_way,
    input  wire [20:0] fill_tag
);

    reg  [63:0] valid_q;
    reg  [63:0] dirty_q;
    reg  [31:0] lru_q;
    reg         newer_valid_q;
    reg  [4:0]  newer_set_q;
    reg         newer_way_q;
    reg  [20:0] newer_tag_q;
    reg         older_valid_q;
    reg  [4:0]  older_set_q;
    reg         older_way_q;
    reg  [20:0] older_tag_q;

    wire [45:0] read_data;
    wire [45:0] write_data;
    wire [45:0] write_mask;
    wire [20:0] stored_tag [0:1];
    wire [20:0] current_tag [0:1];
    wire [1:0]  line_valid;
    wire [1:0]  line_dirty;
    wire [1:0]  newer;
    wire [1:0]  older;

    genvar way;

    // Write both ways of a set in one entry, spare bits as zero
    assign write_data = {2'b00, fill_tag, 2'b00, fill_tag};
    assign write_mask = fill_way ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};

    fsc_sram_32x46 u_sram_tag (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_set),
        .read_data     (read_data),
        .write_enable  (fill_complete),
        .write_address (fill_set),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    // Compare both ways, taking tags written in the last two cycles
    generate
        for (way = 0; way < 2; way = way + 1) begin : g_way
            assign stored_tag[way] = read_data[23*way +: 21];
            assign newer[way] = newer_valid_q & (newer_set_q == lookup_set) & (newer_way_q == way);
            assign older[way] = older_valid_q & (older_set_q == lookup_set) & (older_way_q == way);
            assign current_tag[way] = newer[way] ? newer_tag_q : (older[way] ? older_tag_q : stored_tag[way]);
            assign line_valid[way] = valid_q[32 * way + lookup_set];
            assign line_dirty[way] = dirty_q[32 * way + lookup_set];
            assign hit[way] = line_valid[way] & (current_tag[way] == lookup_tag);
        end
    endgenerate

    // Pick the LRU way that no pending entry holds
    assign victim_free = ~(held[0] & held[1]);
    assign victim_way = held[0] | (~held[1] & lru_q[lookup_set]);
    assign victim_dirty = victim_way ? (line_valid[1] & line_dirty[1]) : (line_valid[0] & line_dirty[0]);
    assign victim_tag = victim_way ? current_tag[1] : current_tag[0];

    // A way handed to a waiting entry holds a valid line
    assign handover_dirty = dirty_q[{handover_way, handover_set}];

    // Update the state bits at the end of the tag stage
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 64'd0;
            dirty_q <= 64'd0;
            lru_q <= 32'd0;
        end else begin
            if (invalidate) begin
                valid_q[{invalidate_way, lookup_set}] <= 1'b0;
            end
            if (handover) begin
                valid_q[{handover_way, handover_set}] <= 1'b0;
            end
            if (fill_complete) begin
                valid_q[{fill_way, fill_set}] <= 1'b1;
                dirty_q[{fill_way, fill_set}] <= 1'b0;
            end
            if (dirty_write) begin
                dirty_q[{dirty_way, lookup_set}] <= 1'b1;
            end
            if (lru_write) begin
                lru_q[lookup_set] <= ~lru_used_way;
            end
        end
    end

    // Remember the last two tag writes
    always @(posedge clk) begin
        if (!rst_n) begin
            newer_valid_q <= 1'b0;
            older_valid_q <= 1'b0;
        end else begin
            newer_valid_q <= fill_complete;
            older_valid_q <= newer_valid_q;
        end
    end

    always @(posedge clk) begin
        if (fill_complete) begin
            newer_set_q <= fill_set;
            newer_way_q <= fill_way;
            newer_tag_q <= fill_tag;
        end
        if (newer_valid_q) begin
            older_set_q <= newer_set_q;
            older_way_q <= newer_way_q;
            older_tag_q <= newer_tag_q;
        end
    end

endmodule
