// One lane of the compactor. Corners pass the input register, R0 and R1 of
// the remap lookup, and R2, where new vertices are staged, triangles stored
// and slot assignments queued for the slot port. A closed bank goes to the
// packer, whose words join the output chain in this lane's slice.
module vtc_lane #(
    parameter LANE = 0,
    parameter PACK_WIDTH = 128
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         vtx_valid,
    output wire         vtx_ready,
    input  wire [31:0]  vtx_index,
    input  wire [23:0]  vtx_x,
    input  wire [23:0]  vtx_y,
    input  wire [31:0]  vtx_z,
    input  wire [31:0]  vtx_w,
    input  wire         vtx_last,

    input  wire         enable,
    input  wire         tri64,
    input  wire         tri64_close,
    // The writer's region stall reaches admission through the busy packer.
    // verilator lint_off UNUSEDSIGNAL
    input  wire         region_full,
    // verilator lint_on UNUSEDSIGNAL

    output wire         slot_valid,
    output wire [7:0]   slot_data,
    input  wire         slot_credit,

    output wire         res_valid,
    output wire [6:0]   res_words,
    output wire [6:0]   res_vcount,
    output wire [7:0]   res_tcount,
    output wire [23:0]  res_xmin,
    output wire [23:0]  res_xmax,
    output wire [23:0]  res_ymin,
    output wire [23:0]  res_ymax,
    input  wire         res_grant,
    input  wire [6:0]   res_base,

    input  wire         chain_hold,
    input  wire         chain_in_valid,
    input  wire [6:0]   chain_in_entry,
    input  wire [127:0] chain_in_data,
    output reg          chain_out_valid,
    output reg  [6:0]   chain_out_entry,
    output reg  [127:0] chain_out_data,

    output wire         idle,
    output wire         count_corner,
    output wire         count_vertex
);

    // Triangle limit from the register file
    // Both bits are registered here, one cycle after the core's copies, because
    // the wires from the register file are long. The delay is the same for
    // both, so the close window still covers every admission that it needs.
    reg tri64_lane;
    reg tri64_close_lane;

    always @(posedge clk) begin
        tri64_lane <= tri64;
        tri64_close_lane <= tri64_close;
    end

    // input stage
    wire        in_valid;
    wire [31:0] in_index;
    wire [23:0] in_x;
    wire [23:0] in_y;
    wire [31:0] in_z;
    wire [31:0] in_w;
    wire [1:0]  in_corner;
    wire        in_last;
    wire        open_triangle;

    // remap stages
    wire        r0_valid;
    wire        r0_third;
    wire        r0_last;
    wire        r1_valid;
    wire        r1_third;
    wire        r1_last;
    wire        r1_close;
    wire [6:0]  used;
    wire [6:0]  tris;
    wire        r2_valid;
    wire        r2_write;
    wire        r2_way;
    wire [5:0]  r2_slot;
    wire [5:0]  r2_set;
    wire [25:0] r2_tag;
    wire [1:0]  r2_corner;
    wire        r2_close;
    wire        r2_first;
    wire [6:0]  r2_triangle;
    wire [6:0]  r2_vcount;

    // banks and packer
    wire        current_free;
    wire        other_free;
    wire        start_waiting;
    wire        start;
    wire        start_bank;
    wire [6:0]  start_vcount;
    wire [7:0]  start_tcount;
    wire [23:0] start_xmin;
    wire [23:0] start_xmax;
    wire [23:0] start_ymin;
    wire [23:0] start_ymax;
    wire [31:0] start_zmin;
    wire [31:0] start_zmax;
    wire [31:0] start_wmin;
    wire [31:0] start_wmax;
    wire        packer_busy;

    // macro ports
    wire        map_rd_en;
    wire [5:0]  map_rd_addr;
    wire [63:0] map_rd_data;
    wire        map_wr_en;
    wire [5:0]  map_wr_addr;
    wire [63:0] map_wr_data;
    wire [63:0] map_wr_mask;
    wire        xy_rd_en;
    wire [6:0]  xy_rd_addr;
    wire [63:0] xy_rd_data;
    wire        xy_wr_en;
    wire [6:0]  xy_wr_addr;
    wire [63:0] xy_wr_data;
    wire        zw_rd_en;
    wire [6:0]  zw_rd_addr;
    wire [63:0] zw_rd_data;
    wire        zw_wr_en;
    wire [6:0]  zw_wr_addr;
    wire [63:0] zw_wr_data;
    wire        tri_rd_en;
    wire [6:0]  tri_rd_addr;
    wire [63:0] tri_rd_data;
    wire        tri_wr_en;
    wire [6:0]  tri_wr_addr;
    wire [63:0] tri_wr_data;
    wire [63:0] tri_wr_mask;

    wire        slot_empty;

    vtc_lane_input u_input (
        .clk           (clk),
        .rst           (rst),
        .vtx_valid     (vtx_valid),
        .vtx_ready     (vtx_ready),
        .vtx_index     (vtx_index),
        .vtx_x         (vtx_x),
        .vtx_y         (vtx_y),
        .vtx_z         (vtx_z),
        .vtx_w         (vtx_w),
        .vtx_last      (vtx_last),
        .enable        (enable),
        .tri64         (tri64_lane),
        .slot_credit   (slot_credit),
        .r0_valid      (r0_valid),
        .r0_third      (r0_third),
        .r0_last       (r0_last),
        .r1_valid      (r1_valid),
        .r1_third      (r1_third),
        .r1_last       (r1_last),
        .r1_close      (r1_close),
        .r2_valid      (r2_valid),
        .r2_close      (r2_close),
        .used          (used),
        .tris          (tris),
        .current_free  (current_free),
        .other_free    (other_free),
        .in_valid      (in_valid),
        .in_index      (in_index),
        .in_x          (in_x),
        .in_y          (in_y),
        .in_z          (in_z),
        .in_w          (in_w),
        .in_corner     (in_corner),
        .in_last       (in_last),
        .open_triangle (open_triangle)
    );

    vtc_lane_remap u_lookup (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_index    (in_index),
        .in_corner   (in_corner),
        .in_last     (in_last),
        .tri64_close (tri64_close_lane),
        .map_rd_en   (map_rd_en),
        .map_rd_addr (map_rd_addr),
        .map_rd_data (map_rd_data),
        .r0_valid    (r0_valid),
        .r0_third    (r0_third),
        .r0_last     (r0_last),
        .r1_valid    (r1_valid),
        .r1_third    (r1_third),
        .r1_last     (r1_last),
        .r1_close    (r1_close),
        .used        (used),
        .tris        (tris),
        .r2_valid    (r2_valid),
        .r2_write    (r2_write),
        .r2_way      (r2_way),
        .r2_slot     (r2_slot),
        .r2_set      (r2_set),
        .r2_tag      (r2_tag),
        .r2_corner   (r2_corner),
        .r2_close    (r2_close),
        .r2_first    (r2_first),
        .r2_triangle (r2_triangle),
        .r2_vcount   (r2_vcount)
    );

    // vertex data, carried to R2
    reg [111:0] r0_vertex;
    reg [111:0] r1_vertex;
    reg [111:0] r2_vertex;

    always @(posedge clk) begin
        r0_vertex <= {in_w, in_z, in_y, in_x};
        r1_vertex <= r0_vertex;
        r2_vertex <= r1_vertex;
    end

    vtc_lane_stage u_stage (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .r2_valid     (r2_valid),
        .r2_write     (r2_write),
        .r2_way       (r2_way),
        .r2_slot      (r2_slot),
        .r2_set       (r2_set),
        .r2_tag       (r2_tag),
        .r2_corner    (r2_corner),
        .r2_close     (r2_close),
        .r2_first     (r2_first),
        .r2_triangle  (r2_triangle),
        .r2_vcount    (r2_vcount),
        .r2_x         (r2_vertex[23:0]),
        .r2_y         (r2_vertex[47:24]),
        .r2_z         (r2_vertex[79:48]),
        .r2_w         (r2_vertex[111:80]),
        .map_wr_en    (map_wr_en),
        .map_wr_addr  (map_wr_addr),
        .map_wr_data  (map_wr_data),
        .map_wr_mask  (map_wr_mask),
        .xy_wr_en     (xy_wr_en),
        .xy_wr_addr   (xy_wr_addr),
        .xy_wr_data   (xy_wr_data),
        .zw_wr_en     (zw_wr_en),
        .zw_wr_addr   (zw_wr_addr),
        .zw_wr_data   (zw_wr_data),
        .tri_wr_en    (tri_wr_en),
        .tri_wr_addr  (tri_wr_addr),
        .tri_wr_data  (tri_wr_data),
        .tri_wr_mask  (tri_wr_mask),
        .packer_busy  (packer_busy),
        .start        (start),
        .start_bank   (start_bank),
        .start_vcount (start_vcount),
        .start_tcount (start_tcount),
        .start_xmin   (start_xmin),
        .start_xmax   (start_xmax),
        .start_ymin   (start_ymin),
        .start_ymax   (start_ymax),
        .start_zmin   (start_zmin),
        .start_zmax   (start_zmax),
        .start_wmin   (start_wmin),
        .start_wmax   (start_wmax),
        .current_free (current_free),
        .other_free   (other_free),
        .waiting      (start_waiting)
    );

    // memories
    vtc_sram_64x64 u_remap (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (map_rd_en),
        .rd_addr (map_rd_addr),
        .rd_data (map_rd_data),
        .wr_en   (map_wr_en),
        .wr_addr (map_wr_addr),
        .wr_data (map_wr_data),
        .wr_mask (map_wr_mask)
    );

    vtc_sram_128x64 u_stage_xy (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (xy_rd_en),
        .rd_addr (xy_rd_addr),
        .rd_data (xy_rd_data),
        .wr_en   (xy_wr_en),
        .wr_addr (xy_wr_addr),
        .wr_data (xy_wr_data),
        .wr_mask ({64{1'b1}})
    );

    vtc_sram_128x64 u_stage_zw (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (zw_rd_en),
        .rd_addr (zw_rd_addr),
        .rd_data (zw_rd_data),
        .wr_en   (zw_wr_en),
        .wr_addr (zw_wr_addr),
        .wr_data (zw_wr_data),
        .wr_mask ({64{1'b1}})
    );

    vtc_sram_128x64 u_tri (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (tri_rd_en),
        .rd_addr (tri_rd_addr),
        .rd_data (tri_rd_data),
        .wr_en   (tri_wr_en),
        .wr_addr (tri_wr_addr),
        .wr_data (tri_wr_data),
        .wr_mask (tri_wr_mask)
    );

    // packer
    wire         pack_ready = !chain_in_valid & !chain_hold;
    wire         pack_valid;
    wire [6:0]   pack_entry;
    wire [127:0] pack_data;

    vtc_packer #(
        .LANE       (LANE),
        .PACK_WIDTH (PACK_WIDTH)
    ) u_packer (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .start        (start),
        .start_bank   (start_bank),
        .start_vcount (start_vcount),
        .start_tcount (start_tcount),
        .start_xmin   (start_xmin),
        .start_xmax   (start_xmax),
        .start_ymin   (start_ymin),
        .start_ymax   (start_ymax),
        .start_zmin   (start_zmin),
        .start_zmax   (start_zmax),
        .start_wmin   (start_wmin),
        .start_wmax   (start_wmax),
        .busy         (packer_busy),
        .xy_rd_en     (xy_rd_en),
        .xy_rd_addr   (xy_rd_addr),
        .xy_rd_data   (xy_rd_data),
        .zw_rd_en     (zw_rd_en),
        .zw_rd_addr   (zw_rd_addr),
        .zw_rd_data   (zw_rd_data),
        .tri_rd_en    (tri_rd_en),
        .tri_rd_addr  (tri_rd_addr),
        .tri_rd_data  (tri_rd_data),
        .res_valid    (res_valid),
        .res_words    (res_words),
        .res_vcount   (res_vcount),
        .res_tcount   (res_tcount),
        .res_xmin     (res_xmin),
        .res_xmax     (res_xmax),
        .res_ymin     (res_ymin),
        .res_ymax     (res_ymax),
        .res_grant    (res_grant),
        .res_base     (res_base),
        .out_valid    (pack_valid),
        .out_entry    (pack_entry),
        .out_data     (pack_data),
        .out_ready    (pack_ready)
    );

    // Output chain register. A word from the east always moves on, and the
    // writer can hold our own words back while an older block is starved.
    always @(posedge clk) begin
        if (rst) begin
            chain_out_valid <= 1'b0;
        end else begin
            chain_out_valid <= chain_in_valid | (pack_valid & !chain_hold);
        end
    end

    always @(posedge clk) begin
        if (chain_in_valid) begin
            chain_out_entry <= chain_in_entry;
            chain_out_data <= chain_in_data;
        end else begin
            chain_out_entry <= pack_entry;
            chain_out_data <= pack_data;
        end
    end

    // slot queue
    vtc_lane_slotq u_slot_queue (
        .clk         (clk),
        .rst         (rst),
        .push_valid  (r2_valid),
        .push_data   ({r2_first, r2_write, r2_slot}),
        .slot_valid  (slot_valid),
        .slot_data   (slot_data),
        .slot_credit (slot_credit),
        .empty       (slot_empty)
    );

    // status
    wire pipeline_empty = !in_valid & !r0_valid & !r1_valid & !r2_valid;
    wire block_empty = !open_triangle & (tris == 7'd0);

    assign idle = pipeline_empty & block_empty & slot_empty & !start & !start_waiting & !packer_busy & !chain_out_valid;
    assign count_corner = in_valid;
    assign count_vertex = r2_write;

endmodule
