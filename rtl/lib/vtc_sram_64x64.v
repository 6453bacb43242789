// Two-port register file, 64x64, behind its own read and write clock gates
module vtc_sram_64x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [5:0] rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [5:0] wr_addr,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask
);

    wire rd_clk;
    wire wr_clk;

    vtc_clock_gate u_rd_gate (
        .clk     (clk),
        .enable  (rd_en),
        .scan_en (scan_en),
        .gclk    (rd_clk)
    );

    vtc_clock_gate u_wr_gate (
        .clk     (clk),
        .enable  (wr_en),
        .scan_en (scan_en),
        .gclk    (wr_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (rd_clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wclk      (wr_clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  (wr_mask)
    );

endmodule
