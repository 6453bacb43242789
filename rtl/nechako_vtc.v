// Nechako-VTC: parameter-buffer vertex compactor, four lanes and the shared
// writer, register file and slot outputs
module nechako_vtc #(
    parameter PACK_WIDTH = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    // vertex stream 0
    input  wire         vtx0_valid,
    output wire         vtx0_ready,
    input  wire [31:0]  vtx0_index,
    input  wire [23:0]  vtx0_x,
    input  wire [23:0]  vtx0_y,
    input  wire [31:0]  vtx0_z,
    input  wire [31:0]  vtx0_w,
    input  wire         vtx0_last,
    // vertex stream 1
    input  wire         vtx1_valid,
    output wire         vtx1_ready,
    input  wire [31:0]  vtx1_index,
    input  wire [23:0]  vtx1_x,
    input  wire [23:0]  vtx1_y,
    input  wire [31:0]  vtx1_z,
    input  wire [31:0]  vtx1_w,
    input  wire         vtx1_last,
    // vertex stream 2
    input  wire         vtx2_valid,
    output wire         vtx2_ready,
    input  wire [31:0]  vtx2_index,
    input  wire [23:0]  vtx2_x,
    input  wire [23:0]  vtx2_y,
    input  wire [31:0]  vtx2_z,
    input  wire [31:0]  vtx2_w,
    input  wire         vtx2_last,
    // vertex stream 3
    input  wire         vtx3_valid,
    output wire         vtx3_ready,
    input  wire [31:0]  vtx3_index,
    input  wire [23:0]  vtx3_x,
    input  wire [23:0]  vtx3_y,
    input  wire [31:0]  vtx3_z,
    input  wire [31:0]  vtx3_w,
    input  wire         vtx3_last,
    // slot stream 0
    output wire         slot0_valid,
    input  wire         slot0_ready,
    output wire [5:0]   slot0_id,
    output wire         slot0_new,
    output wire         slot0_first,
    // slot stream 1
    output wire         slot1_valid,
    input  wire         slot1_ready,
    output wire [5:0]   slot1_id,
    output wire         slot1_new,
    output wire         slot1_first,
    // slot stream 2
    output wire         slot2_valid,
    input  wire         slot2_ready,
    output wire [5:0]   slot2_id,
    output wire         slot2_new,
    output wire         slot2_first,
    // slot stream 3
    output wire         slot3_valid,
    input  wire         slot3_ready,
    output wire [5:0]   slot3_id,
    output wire         slot3_new,
    output wire         slot3_first,
    // descriptor stream
    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [39:0]  desc_addr,
    output wire [23:0]  desc_xmin,
    output wire [23:0]  desc_xmax,
    output wire [23:0]  desc_ymin,
    output wire [23:0]  desc_ymax,
    output wire [6:0]   desc_vcount,
    output wire [7:0]   desc_tcount,
    output wire [1:0]   desc_lane,
    output wire         desc_error,

    // AXI4 write
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [39:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [127:0] axi_wdata,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [1:0]   axi_bresp,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [7:0]   apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_irq,

    // scan
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // resets
    wire core_rst;
    wire apb_rst;

    vtc_reset_sync u_core_reset_sync (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst      (core_rst)
    );

    vtc_reset_sync u_apb_reset_sync (
        .clk      (pclk),
        .rst_n_in (presetn),
        .rst      (apb_rst)
    );

    // configuration and status in the core domain
    wire        cfg_enable;
    wire [39:0] cfg_base;
    wire [31:0] cfg_size;
    wire        cfg_clear_error;
    wire        cfg_tri64;
    wire        cfg_tri64_close;
    wire        region_full;
    wire        axi_error;
    wire        writer_idle;
    wire [39:0] pointer;
    wire        count_block;

    // lane to writer
    wire [3:0]   res_valid;
    wire [27:0]  res_words;
    wire [27:0]  res_vcount;
    wire [31:0]  res_tcount;
    wire [95:0]  res_xmin;
    wire [95:0]  res_xmax;
    wire [95:0]  res_ymin;
    wire [95:0]  res_ymax;
    wire [3:0]   res_grant;
    wire [6:0]   res_base;

    // output chain, lane 3 in the east to lane 0 in the west
    wire [4:0]   chain_valid;
    wire [34:0]  chain_entry;
    wire [639:0] chain_data;
    wire [3:0]   chain_hold;

    assign chain_valid[4] = 1'b0;
    assign chain_entry[34:28] = 7'd0;
    assign chain_data[639:512] = 128'd0;

    // lane to slot outputs and counters
    wire [3:0]  lane_slot_valid;
    wire [31:0] lane_slot_data;
    wire [3:0]  lane_slot_credit;
    wire [3:0]  lane_idle;
    wire [3:0]  count_corner;
    wire [3:0]  count_vertex;

    wire [3:0]   vtx_valid = {vtx3_valid, vtx2_valid, vtx1_valid, vtx0_valid};
    wire [3:0]   vtx_ready;
    wire [127:0] vtx_index = {vtx3_index, vtx2_index, vtx1_index, vtx0_index};
    wire [95:0]  vtx_x = {vtx3_x, vtx2_x, vtx1_x, vtx0_x};
    wire [95:0]  vtx_y = {vtx3_y, vtx2_y, vtx1_y, vtx0_y};
    wire [127:0] vtx_z = {vtx3_z, vtx2_z, vtx1_z, vtx0_z};
    wire [127:0] vtx_w = {vtx3_w, vtx2_w, vtx1_w, vtx0_w};
    wire [3:0]   vtx_last = {vtx3_last, vtx2_last, vtx1_last, vtx0_last};

    assign vtx0_ready = vtx_ready[0];
    assign vtx1_ready = vtx_ready[1];
    assign vtx2_ready = vtx_ready[2];
    assign vtx3_ready = vtx_ready[3];

    wire [3:0] slot_valid;
    wire [3:0] slot_ready = {slot3_ready, slot2_ready, slot1_ready, slot0_ready};
    wire [23:0] slot_id;
    wire [3:0] slot_new;
    wire [3:0] slot_first;

    assign slot0_valid = slot_valid[0];
    assign slot1_valid = slot_valid[1];
    assign slot2_valid = slot_valid[2];
    assign slot3_valid = slot_valid[3];
    assign slot0_id = slot_id[5:0];
    assign slot1_id = slot_id[11:6];
    assign slot2_id = slot_id[17:12];
    assign slot3_id = slot_id[23:18];
    assign slot0_new = slot_new[0];
    assign slot1_new = slot_new[1];
    assign slot2_new = slot_new[2];
    assign slot3_new = slot_new[3];
    assign slot0_first = slot_first[0];
    assign slot1_first = slot_first[1];
    assign slot2_first = slot_first[2];
    assign slot3_first = slot_first[3];

    // lanes
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            vtc_lane #(
                .LANE       (lane),
                .PACK_WIDTH (PACK_WIDTH)
            ) u_lane (
                .clk             (clk),
                .rst             (core_rst),
                .scan_en         (scan_en),
                .vtx_valid       (vtx_valid[lane]),
                .vtx_ready       (vtx_ready[lane]),
                .vtx_index       (vtx_index[lane*32 +: 32]),
                .vtx_x           (vtx_x[lane*24 +: 24]),
                .vtx_y           (vtx_y[lane*24 +: 24]),
                .vtx_z           (vtx_z[lane*32 +: 32]),
                .vtx_w           (vtx_w[lane*32 +: 32]),
                .vtx_last        (vtx_last[lane]),
                .enable          (cfg_enable),
                .tri64           (cfg_tri64),
                .tri64_close     (cfg_tri64_close),
                .region_full     (region_full),
                .slot_valid      (lane_slot_valid[lane]),
                .slot_data       (lane_slot_data[lane*8 +: 8]),
                .slot_credit     (lane_slot_credit[lane]),
                .res_valid       (res_valid[lane]),
                .res_words       (res_words[lane*7 +: 7]),
                .res_vcount      (res_vcount[lane*7 +: 7]),
                .res_tcount      (res_tcount[lane*8 +: 8]),
                .res_xmin        (res_xmin[lane*24 +: 24]),
                .res_xmax        (res_xmax[lane*24 +: 24]),
                .res_ymin        (res_ymin[lane*24 +: 24]),
                .res_ymax        (res_ymax[lane*24 +: 24]),
                .res_grant       (res_grant[lane]),
                .res_base        (res_base),
                .chain_in_valid  (chain_valid[lane+1]),
                .chain_in_entry  (chain_entry[(lane+1)*7 +: 7]),
                .chain_in_data   (chain_data[(lane+1)*128 +: 128]),
                .chain_out_valid (chain_valid[lane]),
                .chain_out_entry (chain_entry[lane*7 +: 7]),
                .chain_out_data  (chain_data[lane*128 +: 128]),
                .chain_hold      (chain_hold[lane]),
                .idle            (lane_idle[lane]),
                .count_corner    (count_corner[lane]),
                .count_vertex    (count_vertex[lane])
            );

            vtc_slot_out u_slot_out (
                .clk        (clk),
                .rst        (core_rst),
                .in_valid   (lane_slot_valid[lane]),
                .in_data    (lane_slot_data[lane*8 +: 8]),
                .credit     (lane_slot_credit[lane]),
                .slot_valid (slot_valid[lane]),
                .slot_ready (slot_ready[lane]),
                .slot_id    (slot_id[lane*6 +: 6]),
                .slot_new   (slot_new[lane]),
                .slot_first (slot_first[lane])
            );
        end
    endgenerate

    // block writer: reservations, output FIFO, AXI master, descriptors
    vtc_writer u_writer (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .res_valid       (res_valid),
        .res_words       (res_words),
        .res_vcount      (res_vcount),
        .res_tcount      (res_tcount),
        .res_xmin        (res_xmin),
        .res_xmax        (res_xmax),
        .res_ymin        (res_ymin),
        .res_ymax        (res_ymax),
        .res_grant       (res_grant),
        .res_base        (res_base),
        .chain_valid     (chain_valid[0]),
        .chain_entry     (chain_entry[6:0]),
        .chain_data      (chain_data[127:0]),
        .cfg_enable      (cfg_enable),
        .cfg_base        (cfg_base),
        .cfg_size        (cfg_size),
        .cfg_clear_error (cfg_clear_error),
        .region_full     (region_full),
        .axi_error       (axi_error),
        .idle            (writer_idle),
        .pointer         (pointer),
        .count_block     (count_block),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_awlen       (axi_awlen),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wlast       (axi_wlast),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .desc_valid      (desc_valid),
        .desc_ready      (desc_ready),
        .desc_addr       (desc_addr),
        .desc_xmin       (desc_xmin),
        .desc_xmax       (desc_xmax),
        .desc_ymin       (desc_ymin),
        .desc_ymax       (desc_ymax),
        .desc_vcount     (desc_vcount),
        .desc_tcount     (desc_tcount),
        .desc_lane       (desc_lane),
        .desc_error      (desc_error),
        .chain_hold      (chain_hold)
    );

    // APB registers and the crossings between pclk and clk
    vtc_regs u_regs (
        .pclk            (pclk),
        .apb_rst         (apb_rst),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_irq         (apb_irq),
        .clk             (clk),
        .core_rst        (core_rst),
        .cfg_enable      (cfg_enable),
        .cfg_base        (cfg_base),
        .cfg_size        (cfg_size),
        .cfg_clear_error (cfg_clear_error),
        .cfg_tri64       (cfg_tri64),
        .cfg_tri64_close (cfg_tri64_close),
        .st_region_full  (region_full),
        .st_axi_error    (axi_error),
        .st_idle         (writer_idle & (&lane_idle)),
        .st_pointer      (pointer),
        .count_block     (count_block),
        .count_corner    (count_corner),
        .count_vertex    (count_vertex)
    );

    // scan chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
