// Lane stage R2 and the two staging banks. A new vertex goes into the
// staging macros and the block bounds, the third corner writes its
// triangle, and the remap write-back leaves here. When the closing corner
// leaves R2 we switch banks, and the closed bank goes to the packer in the
// next cycle, or as soon as the packer has finished the other bank.
module vtc_lane_stage (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         r2_valid,
    input  wire         r2_write,
    input  wire         r2_way,
    input  wire [5:0]   r2_slot,
    input  wire [5:0]   r2_set,
    input  wire [25:0]  r2_tag,
    input  wire [1:0]   r2_corner,
    input  wire         r2_close,
    input  wire         r2_first,
    input  wire [6:0]   r2_triangle,
    input  wire [6:0]   r2_vcount,
    input  wire [23:0]  r2_x,
    input  wire [23:0]  r2_y,
    input  wire [31:0]  r2_z,
    input  wire [31:0]  r2_w,

    output wire         map_wr_en,
    output wire [5:0]   map_wr_addr,
    output wire [63:0]  map_wr_data,
    output wire [63:0]  map_wr_mask,
    output wire         xy_wr_en,
    output wire [6:0]   xy_wr_addr,
    output wire [63:0]  xy_wr_data,
    output wire         zw_wr_en,
    output wire [6:0]   zw_wr_addr,
    output wire [63:0]  zw_wr_data,
    output wire         tri_wr_en,
    output wire [6:0]   tri_wr_addr,
    output wire [63:0]  tri_wr_data,
    output wire [63:0]  tri_wr_mask,

    input  wire         packer_busy,
    output reg          start,
    output reg          start_bank,
    output wire [6:0]   start_vcount,
    output wire [7:0]   start_tcount,
    output wire [23:0]  start_xmin,
    output wire [23:0]  start_xmax,
    output wire [23:0]  start_ymin,
    output wire [23:0]  start_ymax,
    output wire [31:0]  start_zmin,
    output wire [31:0]  start_zmax,
    output wire [31:0]  start_wmin,
    output wire [31:0]  start_wmax,

    output wire         current_free,
    output wire         other_free,
    output wire         waiting
);

    reg bank;
    reg start_wait;

    reg [5:0] tri_slot0;
    reg [5:0] tri_slot1;

    wire close_now = r2_valid & r2_close;

    // remap write-back, one way through the mask
    assign map_wr_en = r2_write;
    assign map_wr_addr = r2_set;
    assign map_wr_data = {r2_slot, r2_tag, r2_slot, r2_tag};
    assign map_wr_mask = r2_way ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // staging write of a new vertex
    assign xy_wr_en = r2_write;
    assign xy_wr_addr = {bank, r2_slot};
    assign xy_wr_data = {16'd0, r2_y, r2_x};
    assign zw_wr_en = r2_write;
    assign zw_wr_addr = {bank, r2_slot};
    assign zw_wr_data = {r2_w, r2_z};

    // triangle assembly
    always @(posedge clk) begin
        if (r2_valid & (r2_corner == 2'd0)) begin
            tri_slot0 <= r2_slot;
        end
        if (r2_valid & (r2_corner == 2'd1)) begin
            tri_slot1 <= r2_slot;
        end
    end

    wire [17:0] triangle = {r2_slot, tri_slot1, tri_slot0};

    assign tri_wr_en = r2_valid & (r2_corner == 2'd2);
    assign tri_wr_addr = {bank, r2_triangle[6:1]};
    assign tri_wr_data = {14'd0, triangle, 14'd0, triangle};
    assign tri_wr_mask = r2_triangle[0] ? {14'd0, {18{1'b1}}, 32'd0} : {46'd0, {18{1'b1}}};

    // bank switch and packer hand-over
    wire packer_idle = !start & !packer_busy;
    wire start_next = packer_idle & start_wait;

    always @(posedge clk) begin
        if (rst) begin
            bank <= 1'b0;
        end else if (close_now) begin
            bank <= !bank;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            start <= 1'b0;
            start_wait <= 1'b0;
            start_bank <= 1'b0;
        end else begin
            start <= start_next;
            if (start_next) begin
                start_bank <= !bank;
            end
            if (close_now) begin
                start_wait <= 1'b1;
            end else if (start_next) begin
                start_wait <= 1'b0;
            end
        end
    end

    // A bank is free when it is neither being packed nor waiting for the packer
    wire packing = start | packer_busy;
    wire bank0_free = !(packing & !start_bank) & !(start_wait & bank);
    wire bank1_free = !(packing & start_bank) & !(start_wait & !bank);

    assign current_free = bank ? bank1_free : bank0_free;
    assign other_free = bank ? bank0_free : bank1_free;
    assign waiting = start_wait;

    // Every gate also opens during reset, so gated flops see clock edges then
    wire bounds_enable = r2_write | rst;
    wire counts_enable = close_now | rst;
    wire packed_enable = start_next | rst;
    wire bounds_clk;
    wire counts_clk;
    wire packed_clk;

    vtc_clock_gate u_bounds_gate (
        .clk     (clk),
        .enable  (bounds_enable),
        .scan_en (scan_en),
        .gclk    (bounds_clk)
    );

    // Bounds of the open block, clocked by a new vertex. The first vertex of
    // a block loads them, so they need no reset.
    reg [23:0] xmin;
    reg [23:0] xmax;
    reg [23:0] ymin;
    reg [23:0] ymax;
    reg [31:0] zmin;
    reg [31:0] zmax;
    reg [31:0] wmin;
    reg [31:0] wmax;

    // X and Y compare as signed values: flip the sign bits and compare unsigned
    wire [23:0] x_key = {!r2_x[23], r2_x[22:0]};
    wire [23:0] y_key = {!r2_y[23], r2_y[22:0]};
    wire x_below = x_key < {!xmin[23], xmin[22:0]};
    wire x_above = x_key > {!xmax[23], xmax[22:0]};
    wire y_below = y_key < {!ymin[23], ymin[22:0]};
    wire y_above = y_key > {!ymax[23], ymax[22:0]};
    wire z_below = r2_z < zmin;
    wire z_above = r2_z > zmax;
    wire w_below = r2_w < wmin;
    wire w_above = r2_w > wmax;

    wire [23:0] xmin_next = (r2_first | x_below) ? r2_x : xmin;
    wire [23:0] xmax_next = (r2_first | x_above) ? r2_x : xmax;
    wire [23:0] ymin_next = (r2_first | y_below) ? r2_y : ymin;
    wire [23:0] ymax_next = (r2_first | y_above) ? r2_y : ymax;
    wire [31:0] zmin_next = (r2_first | z_below) ? r2_z : zmin;
    wire [31:0] zmax_next = (r2_first | z_above) ? r2_z : zmax;
    wire [31:0] wmin_next = (r2_first | w_below) ? r2_w : wmin;
    wire [31:0] wmax_next = (r2_first | w_above) ? r2_w : wmax;

    always @(posedge bounds_clk) begin
        xmin <= xmin_next;
        xmax <= xmax_next;
        ymin <= ymin_next;
        ymax <= ymax_next;
        zmin <= zmin_next;
        zmax <= zmax_next;
        wmin <= wmin_next;
        wmax <= wmax_next;
    end

    // counts of the closed block
    wire [7:0] tcount_close = {1'b0, r2_triangle} + 8'd1;
    reg  [6:0] vcount_closed;
    reg  [7:0] tcount_closed;

    vtc_clock_gate u_counts_gate (
        .clk     (clk),
        .enable  (counts_enable),
        .scan_en (scan_en),
        .gclk    (counts_clk)
    );

    always @(posedge counts_clk) begin
        vcount_closed <= r2_vcount;
        tcount_closed <= tcount_close;
    end

    // Copy of the packed block, held from start until the packer is done. It
    // is taken as start rises. The first vertex of the next block can load
    // the bounds at that same edge at the earliest, so the copy still sees
    // the closed block's values.
    vtc_clock_gate u_packed_gate (
        .clk     (clk),
        .enable  (packed_enable),
        .scan_en (scan_en),
        .gclk    (packed_clk)
    );

    reg [6:0]  packed_vcount;
    reg [7:0]  packed_tcount;
    reg [23:0] packed_xmin;
    reg [23:0] packed_xmax;
    reg [23:0] packed_ymin;
    reg [23:0] packed_ymax;
    reg [31:0] packed_zmin;
    reg [31:0] packed_zmax;
    reg [31:0] packed_wmin;
    reg [31:0] packed_wmax;

    always @(posedge packed_clk) begin
        packed_vcount <= vcount_closed;
        packed_tcount <= tcount_closed;
        packed_xmin <= xmin;
        packed_xmax <= xmax;
        packed_ymin <= ymin;
        packed_ymax <= ymax;
        packed_zmin <= zmin;
        packed_zmax <= zmax;
        packed_wmin <= wmin;
        packed_wmax <= wmax;
    end

    assign start_vcount = packed_vcount;
    assign start_tcount = packed_tcount;
    assign start_xmin = packed_xmin;
    assign start_xmax = packed_xmax;
    assign start_ymin = packed_ymin;
    assign start_ymax = packed_ymax;
    assign start_zmin = packed_zmin;
    assign start_zmax = packed_zmax;
    assign start_wmin = packed_wmin;
    assign start_wmax = packed_wmax;

endmodule
