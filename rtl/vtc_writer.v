// Block writer: reservations, output FIFO, AXI4 write master and descriptors.
// Lanes reserve FIFO entries and a region address per block, then send the
// words down the chain into the reserved entries in any order. The master
// writes the entries out in order as bursts, and a block's descriptor leaves
// once every burst of it has its response.
module vtc_writer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [3:0]   res_valid,
    input  wire [27:0]  res_words,
    input  wire [27:0]  res_vcount,
    input  wire [31:0]  res_tcount,
    input  wire [95:0]  res_xmin,
    input  wire [95:0]  res_xmax,
    input  wire [95:0]  res_ymin,
    input  wire [95:0]  res_ymax,
    output wire [3:0]   res_grant,
    output wire [6:0]   res_base,

    input  wire         chain_valid,
    input  wire [6:0]   chain_entry,
    input  wire [127:0] chain_data,

    input  wire         cfg_enable,
    input  wire [39:0]  cfg_base,
    input  wire [31:0]  cfg_size,
    input  wire         cfg_clear_error,
    output wire         region_full,
    output wire         axi_error,
    output reg          idle,
    output wire [39:0]  pointer,
    output wire         count_block,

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

    output wire [3:0]   chain_hold
);

    wire         queue_room;
    wire         queue_empty;
    wire         arbiter_busy;
    wire         push;
    wire [1:0]   push_lane;
    wire [6:0]   push_words;
    wire [2:0]   push_ptr;
    wire [143:0] entry_addr;
    wire [31:0]  entry_offset;
    wire [27:0]  entry_words;
    wire [7:0]   entry_lane;
    wire         burst_push;
    wire         bursts_done;
    wire [1:0]   bursts_index;
    wire [2:0]   bursts_count;
    wire         beat_done = axi_wvalid && axi_wready;

    // reservations
    vtc_writer_arbiter u_arbiter (
        .clk         (clk),
        .rst         (rst),
        .res_valid   (res_valid),
        .res_words   (res_words),
        .cfg_enable  (cfg_enable),
        .cfg_base    (cfg_base),
        .cfg_size    (cfg_size),
        .queue_room  (queue_room),
        .beat_done   (beat_done),
        .res_grant   (res_grant),
        .res_base    (res_base),
        .push        (push),
        .push_lane   (push_lane),
        .push_words  (push_words),
        .pointer     (pointer),
        .region_full (region_full),
        .busy        (arbiter_busy)
    );

    // block queue, responses and descriptors
    vtc_writer_queue u_queue (
        .clk             (clk),
        .rst             (rst),
        .push            (push),
        .push_lane       (push_lane),
        .push_words      (push_words),
        .push_addr       (pointer),
        .res_vcount      (res_vcount),
        .res_tcount      (res_tcount),
        .res_xmin        (res_xmin),
        .res_xmax        (res_xmax),
        .res_ymin        (res_ymin),
        .res_ymax        (res_ymax),
        .queue_room      (queue_room),
        .empty           (queue_empty),
        .push_ptr        (push_ptr),
        .entry_addr      (entry_addr),
        .entry_words     (entry_words),
        .entry_lane      (entry_lane),
        .bursts_done     (bursts_done),
        .bursts_index    (bursts_index),
        .bursts_count    (bursts_count),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .cfg_clear_error (cfg_clear_error),
        .axi_error       (axi_error),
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
        .count_block     (count_block)
    );

    // write addresses
    vtc_writer_burst u_burst (
        .clk          (clk),
        .rst          (rst),
        .push_ptr     (push_ptr),
        .entry_addr   (entry_addr),
        .entry_words  (entry_words),
        .burst_push   (burst_push),
        .bursts_done  (bursts_done),
        .bursts_index (bursts_index),
        .bursts_count (bursts_count),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_awaddr   (axi_awaddr),
        .axi_awlen    (axi_awlen)
    );

    // output FIFO
    wire         fifo_rd_en;
    wire [6:0]   fifo_rd_addr;
    wire [127:0] fifo_rd_data;

    vtc_sram_128x64 u_fifo_lo (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (fifo_rd_en),
        .rd_addr (fifo_rd_addr),
        .rd_data (fifo_rd_data[63:0]),
        .wr_en   (chain_valid),
        .wr_addr (chain_entry),
        .wr_data (chain_data[63:0]),
        .wr_mask ({64{1'b1}})
    );

    vtc_sram_128x64 u_fifo_hi (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (fifo_rd_en),
        .rd_addr (fifo_rd_addr),
        .rd_data (fifo_rd_data[127:64]),
        .wr_en   (chain_valid),
        .wr_addr (chain_entry),
        .wr_data (chain_data[127:64]),
        .wr_mask ({64{1'b1}})
    );

    // write data
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_offset
            assign entry_offset[i*8 +: 8] = entry_addr[i*36 +: 8];
        end
    endgenerate

    vtc_writer_wdata u_wdata (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .chain_valid  (chain_valid),
        .chain_entry  (chain_entry),
        .push_ptr     (push_ptr),
        .entry_offset (entry_offset),
        .entry_words  (entry_words),
        .burst_push   (burst_push),
        .rd_en        (fifo_rd_en),
        .rd_addr      (fifo_rd_addr),
        .rd_data      (fifo_rd_data),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wlast    (axi_wlast),
        .entry_lane   (entry_lane),
        .chain_hold   (chain_hold)
    );

    // idle: no request, no grant in flight, every queued block described
    always @(posedge clk) begin
        if (rst) begin
            idle <= 1'b0;
        end else begin
            idle <= queue_empty && (res_valid == 4'd0) && !arbiter_busy && !push;
        end
    end

endmodule
