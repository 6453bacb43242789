// What the lane and the writer guarantee at the packer's ports

// Input and remap stages of the lane, which drive the staging logic's R2
// inputs. The corners at the port, the configuration, the slot credits and
// the remap macro's read data are free, and so is the vertex data into R2.
(* anyseq *) reg        corner_valid;
(* anyseq *) reg [31:0] corner_index;
(* anyseq *) reg [23:0] corner_x;
(* anyseq *) reg [23:0] corner_y;
(* anyseq *) reg [31:0] corner_z;
(* anyseq *) reg [31:0] corner_w;
(* anyseq *) reg        corner_last;
(* anyseq *) reg        lane_enable;
(* anyseq *) reg        lane_tri64;
(* anyseq *) reg        lane_tri64_close;
(* anyseq *) reg        slot_credit;
(* anyseq *) reg [63:0] map_read_data;

wire        in_valid;
wire [31:0] in_index;
wire [1:0]  in_corner;
wire        in_last;
wire        r0_valid;
wire        r0_third;
wire        r0_last;
wire        r1_valid;
wire        r1_third;
wire        r1_last;
wire        r1_close;
wire [6:0]  used;
wire [6:0]  tris;
wire        remap_r2_valid;
wire        remap_r2_write;
wire        remap_r2_way;
wire [5:0]  remap_r2_slot;
wire [5:0]  remap_r2_set;
wire [25:0] remap_r2_tag;
wire [1:0]  remap_r2_corner;
wire        remap_r2_close;
wire        remap_r2_first;
wire [6:0]  remap_r2_triangle;
wire [6:0]  remap_r2_vcount;

vtc_lane_input u_input (
    .clk           (clk),
    .rst           (rst),
    .vtx_valid     (corner_valid),
    .vtx_ready     (),
    .vtx_index     (corner_index),
    .vtx_x         (corner_x),
    .vtx_y         (corner_y),
    .vtx_z         (corner_z),
    .vtx_w         (corner_w),
    .vtx_last      (corner_last),
    .enable        (lane_enable),
    .tri64         (lane_tri64),
    .slot_credit   (slot_credit),
    .r0_valid      (r0_valid),
    .r0_third      (r0_third),
    .r0_last       (r0_last),
    .r1_valid      (r1_valid),
    .r1_third      (r1_third),
    .r1_last       (r1_last),
    .r1_close      (r1_close),
    .r2_valid      (remap_r2_valid),
    .r2_close      (remap_r2_close),
    .used          (used),
    .tris          (tris),
    .current_free  (u_stage.current_free),
    .other_free    (u_stage.other_free),
    .in_valid      (in_valid),
    .in_index      (in_index),
    .in_x          (),
    .in_y          (),
    .in_z          (),
    .in_w          (),
    .in_corner     (in_corner),
    .in_last       (in_last),
    .open_triangle ()
);

vtc_lane_remap u_remap (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_index    (in_index),
    .in_corner   (in_corner),
    .in_last     (in_last),
    .tri64_close (lane_tri64_close),
    .map_rd_en   (),
    .map_rd_addr (),
    .map_rd_data (map_read_data),
    .r0_valid    (r0_valid),
    .r0_third    (r0_third),
    .r0_last     (r0_last),
    .r1_valid    (r1_valid),
    .r1_third    (r1_third),
    .r1_last     (r1_last),
    .r1_close    (r1_close),
    .used        (used),
    .tris        (tris),
    .r2_valid    (remap_r2_valid),
    .r2_write    (remap_r2_write),
    .r2_way      (remap_r2_way),
    .r2_slot     (remap_r2_slot),
    .r2_set      (remap_r2_set),
    .r2_tag      (remap_r2_tag),
    .r2_corner   (remap_r2_corner),
    .r2_close    (remap_r2_close),
    .r2_first    (remap_r2_first),
    .r2_triangle (remap_r2_triangle),
    .r2_vcount   (remap_r2_vcount)
);

always @(*) begin
    assume (r2_valid == remap_r2_valid);
    assume (r2_write == remap_r2_write);
    assume (r2_way == remap_r2_way);
    assume (r2_slot == remap_r2_slot);
    assume (r2_set == remap_r2_set);
    assume (r2_tag == remap_r2_tag);
    assume (r2_corner == remap_r2_corner);
    assume (r2_close == remap_r2_close);
    assume (r2_first == remap_r2_first);
    assume (r2_triangle == remap_r2_triangle);
    assume (r2_vcount == remap_r2_vcount);
end

// Grants. The writer's arbiter, reset with the lane, drives the grant and the
// base. The other lanes' requests, the configuration and the state of the
// FIFO and the block queue are free.
(* anyseq *) reg [3:0]  other_requests;
(* anyseq *) reg [27:0] other_words;
(* anyseq *) reg        writer_enable;
(* anyseq *) reg [39:0] writer_base;
(* anyseq *) reg [31:0] writer_size;
(* anyseq *) reg        queue_room;
(* anyseq *) reg        beat_done;

wire [3:0]  lane_request = 4'd1 << LANE;
wire [27:0] lane_words = 28'h7f << (7 * LANE);
wire [3:0]  arbiter_grant;
wire [6:0]  arbiter_base;

vtc_writer_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .res_valid   ((other_requests & ~lane_request) | (design_res_valid ? lane_request : 4'd0)),
    .res_words   ((other_words & ~lane_words) | ({21'd0, design_res_words} << (7 * LANE))),
    .cfg_enable  (writer_enable),
    .cfg_base    (writer_base),
    .cfg_size    (writer_size),
    .queue_room  (queue_room),
    .beat_done   (beat_done),
    .res_grant   (arbiter_grant),
    .res_base    (arbiter_base),
    .push        (),
    .push_lane   (),
    .push_words  (),
    .pointer     (),
    .region_full (),
    .busy        ()
);

always @(*) begin
    assume (res_grant == arbiter_grant[LANE]);
    assume (res_base == arbiter_base);
end

// Vertex reads. A staging macro holds its read word until the next read.
// While the packer works on a block, a word read at one of the block's slots
// is a vertex of that block, and so lies within the block's bounds. The lane
// writes no bank that the packer reads.
reg xy_read_in_block = 1'b0;
reg zw_read_in_block = 1'b0;

always @(posedge clk) begin
    if (design_xy_rd_en) begin
        xy_read_in_block <= (start | design_busy) && (design_xy_rd_addr[6] == start_bank)
            && ({1'b0, design_xy_rd_addr[5:0]} < start_vcount);
    end else if (start) begin
        xy_read_in_block <= 1'b0;
    end
    if (design_zw_rd_en) begin
        zw_read_in_block <= (start | design_busy) && (design_zw_rd_addr[6] == start_bank)
            && ({1'b0, design_zw_rd_addr[5:0]} < start_vcount);
    end else if (start) begin
        zw_read_in_block <= 1'b0;
    end
end

always @(*) begin
    if (design_busy && xy_read_in_block) begin
        assume ($signed(xy_rd_data[23:0]) >= $signed(start_xmin));
        assume ($signed(xy_rd_data[23:0]) <= $signed(start_xmax));
        assume ($signed(xy_rd_data[47:24]) >= $signed(start_ymin));
        assume ($signed(xy_rd_data[47:24]) <= $signed(start_ymax));
    end
    if (design_busy && zw_read_in_block) begin
        assume (zw_rd_data[31:0] >= start_zmin);
        assume (zw_rd_data[31:0] <= start_zmax);
        assume (zw_rd_data[63:32] >= start_wmin);
        assume (zw_rd_data[63:32] <= start_wmax);
    end
end
