// Remap lookup of the lane, stages R0 and R1, and the R2 register. R0 sends
// the set to the remap macro and works out from flops all that R1 needs
// beside the macro word: the valid and older-way bits of the set, and which
// of the two writes still in flight hit the same set and tag. R1 then only
// compares the macro tags, picks the newest copy of each way and decides hit,
// allocation and close. The valid and older-way flops change as a corner
// leaves R1, so the corner right behind already sees them.
module vtc_lane_remap (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [31:0] in_index,
    input  wire [1:0]  in_corner,
    input  wire        in_last,
    input  wire        tri64_close,

    output wire        map_rd_en,
    output wire [5:0]  map_rd_addr,
    input  wire [63:0] map_rd_data,

    output reg         r0_valid,
    output wire        r0_third,
    output reg         r0_last,
    output reg         r1_valid,
    output wire        r1_third,
    output reg         r1_last,
    output wire        r1_close,
    output reg  [6:0]  used,
    output reg  [6:0]  tris,

    output reg         r2_valid,
    output reg         r2_write,
    output reg         r2_way,
    output reg  [5:0]  r2_slot,
    output reg  [5:0]  r2_set,
    output reg  [25:0] r2_tag,
    output reg  [1:0]  r2_corner,
    output reg         r2_close,
    output reg         r2_first,
    output reg  [6:0]  r2_triangle,
    output reg  [6:0]  r2_vcount
);

    reg [5:0]  r0_set;
    reg [25:0] r0_tag;
    reg [1:0]  r0_corner;

    reg [5:0]  r1_set;
    reg [25:0] r1_tag;
    reg [1:0]  r1_corner;

    reg [63:0] valid_way0;
    reg [63:0] valid_way1;
    reg [63:0] older;

    // bypass and set state for R1, computed in R0
    reg        near_set;
    reg        near_tag;
    reg [1:0]  far_way;
    reg        far_tag;
    reg [5:0]  far_slot;
    reg [1:0]  set_valid;
    reg        set_older;

    assign r0_third = (r0_corner == 2'd2);
    assign r1_third = (r1_corner == 2'd2);

    // set from the index
    wire [5:0] in_set = in_index[5:0] ^ in_index[11:6] ^ in_index[17:12] ^ in_index[23:18] ^ in_index[29:24] ^ {4'b0000, in_index[31:30]};

    // R0
    always @(posedge clk) begin
        if (rst) begin
            r0_valid <= 1'b0;
        end else begin
            r0_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        r0_set <= in_set;
        r0_tag <= in_index[31:6];
        r0_corner <= in_corner;
        r0_last <= in_last;
    end

    assign map_rd_en = r0_valid;
    assign map_rd_addr = r0_set;

    // Close decision of the corner in R1. It needs only flops, so R0 can use
    // it to drop bypass copies and valid bits of a block that is closing.
    wire limit64 = tri64_close & (tris >= 7'd63);

    assign r1_close = r1_valid & r1_third & ((used > 7'd60) | (tris == 7'd127) | r1_last | limit64);

    wire far_live = r2_valid & r2_write & !r2_close & !r1_close & (r2_set == r0_set);

    always @(posedge clk) begin
        near_set <= r1_valid & !r1_close & (r1_set == r0_set);
        near_tag <= (r1_tag == r0_tag);
        far_way[0] <= far_live & !r2_way;
        far_way[1] <= far_live & r2_way;
        far_tag <= (r2_tag == r0_tag);
        far_slot <= r2_slot;
        set_valid[0] <= valid_way0[r0_set] & !r1_close;
        set_valid[1] <= valid_way1[r0_set] & !r1_close;
        set_older <= older[r0_set];
    end

    // R1
    always @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= r0_valid;
        end
    end

    always @(posedge clk) begin
        r1_set <= r0_set;
        r1_tag <= r0_tag;
        r1_corner <= r0_corner;
        r1_last <= r0_last;
    end

    // newest copy of each way: the write in R2, the write before it, or the macro
    wire near_write = near_set & r2_write;
    wire [1:0] near_way;
    assign near_way[0] = near_write & !r2_way;
    assign near_way[1] = near_write & r2_way;

    wire [25:0] macro_tag0 = map_rd_data[25:0];
    wire [5:0]  macro_slot0 = map_rd_data[31:26];
    wire [25:0] macro_tag1 = map_rd_data[57:32];
    wire [5:0]  macro_slot1 = map_rd_data[63:58];

    wire tag_match0 = near_way[0] ? near_tag : (far_way[0] ? far_tag : (macro_tag0 == r1_tag));
    wire tag_match1 = near_way[1] ? near_tag : (far_way[1] ? far_tag : (macro_tag1 == r1_tag));
    wire [5:0] way_slot0 = near_way[0] ? r2_slot : (far_way[0] ? far_slot : macro_slot0);
    wire [5:0] way_slot1 = near_way[1] ? r2_slot : (far_way[1] ? far_slot : macro_slot1);

    wire valid0 = set_valid[0] | near_way[0];
    wire valid1 = set_valid[1] | near_way[1];
    wire older_way = near_write ? !r2_way : set_older;

    // hit, allocate or replace
    wire hit0 = valid0 & tag_match0;
    wire hit1 = valid1 & tag_match1;
    wire miss = !hit0 & !hit1;
    wire alloc_way = valid0 & (!valid1 | older_way);
    wire [5:0] slot = hit0 ? way_slot0 : (hit1 ? way_slot1 : used[5:0]);
    wire allocate = r1_valid & miss;

    wire [6:0] used_after = allocate ? (used + 7'd1) : used;

    // valid and older-way flops; a close clears the table in one cycle
    always @(posedge clk) begin
        if (rst) begin
            valid_way0 <= 64'd0;
            valid_way1 <= 64'd0;
        end else if (r1_close) begin
            valid_way0 <= 64'd0;
            valid_way1 <= 64'd0;
        end else if (allocate) begin
            if (alloc_way) begin
                valid_way1[r1_set] <= 1'b1;
            end else begin
                valid_way0[r1_set] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            older <= 64'd0;
        end else if (allocate) begin
            older[r1_set] <= !alloc_way;
        end
    end

    // block counts
    always @(posedge clk) begin
        if (rst) begin
            used <= 7'd0;
            tris <= 7'd0;
        end else if (r1_close) begin
            used <= 7'd0;
            tris <= 7'd0;
        end else begin
            used <= used_after;
            if (r1_valid & r1_third) begin
                tris <= tris + 7'd1;
            end
        end
    end

    // R2 register
    always @(posedge clk) begin
        if (rst) begin
            r2_valid <= 1'b0;
            r2_write <= 1'b0;
            r2_close <= 1'b0;
        end else begin
            r2_valid <= r1_valid;
            r2_write <= allocate;
            r2_close <= r1_close;
        end
    end

    always @(posedge clk) begin
        r2_way <= alloc_way;
        r2_slot <= slot;
        r2_set <= r1_set;
        r2_tag <= r1_tag;
        r2_corner <= r1_corner;
        r2_first <= (used == 7'd0);
        r2_triangle <= tris;
        r2_vcount <= used_after;
    end

endmodule
