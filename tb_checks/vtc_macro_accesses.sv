// Register file accesses of a run, against the transfers at the lanes' and the writer's ports
`timescale 1ns/1ps

module vtc_lane_accesses (
    input wire       clk,
    input wire       rst,
    input wire       vtx_valid,
    input wire       vtx_ready,
    input wire       res_valid,
    input wire       res_grant,
    input wire [6:0] res_vcount,
    input wire [7:0] res_tcount,
    input wire       map_rd_en,
    input wire       map_wr_en,
    input wire       xy_rd_en,
    input wire       xy_wr_en,
    input wire       zw_rd_en,
    input wire       zw_wr_en,
    input wire       tri_rd_en,
    input wire       tri_wr_en
);

    longint indices = 0;
    longint blocks = 0;
    longint vertices = 0;
    longint triangles = 0;
    longint triangle_rows = 0;
    longint map_reads = 0;
    longint map_writes = 0;
    longint xy_reads = 0;
    longint xy_writes = 0;
    longint zw_reads = 0;
    longint zw_writes = 0;
    longint tri_reads = 0;
    longint tri_writes = 0;

    // Counts restart with every reset, so a run reports what followed its last reset.
    always @(posedge clk) begin
        if (rst) begin
            indices <= 0;
            blocks <= 0;
            vertices <= 0;
            triangles <= 0;
            triangle_rows <= 0;
            map_reads <= 0;
            map_writes <= 0;
            xy_reads <= 0;
            xy_writes <= 0;
            zw_reads <= 0;
            zw_writes <= 0;
            tri_reads <= 0;
            tri_writes <= 0;
        end else begin
            indices <= indices + (vtx_valid && vtx_ready);
            if (res_valid && res_grant) begin
                blocks <= blocks + 1;
                vertices <= vertices + res_vcount;
                triangles <= triangles + res_tcount;
                triangle_rows <= triangle_rows + (res_tcount + 1) / 2;
            end
            map_reads <= map_reads + map_rd_en;
            map_writes <= map_writes + map_wr_en;
            xy_reads <= xy_reads + xy_rd_en;
            xy_writes <= xy_writes + xy_wr_en;
            zw_reads <= zw_reads + zw_rd_en;
            zw_writes <= zw_writes + zw_wr_en;
            tri_reads <= tri_reads + tri_rd_en;
            tri_writes <= tri_writes + tri_wr_en;
        end
    end

    // One line a macro: reads and writes, then what the function asks for
    final begin
        $display("ACCESSES %m blocks %0d indices %0d vertices %0d triangles %0d", blocks, indices, vertices, triangles);
        $display("ACCESSES %m remap reads %0d needed %0d writes %0d needed %0d", map_reads, indices, map_writes, vertices);
        $display("ACCESSES %m stage_xy reads %0d needed %0d writes %0d needed %0d", xy_reads, vertices, xy_writes, vertices);
        $display("ACCESSES %m stage_zw reads %0d needed %0d writes %0d needed %0d", zw_reads, vertices, zw_writes, vertices);
        $display("ACCESSES %m tri reads %0d needed %0d writes %0d needed %0d", tri_reads, triangle_rows, tri_writes, triangles);
    end

endmodule

module vtc_writer_accesses (
    input wire clk,
    input wire rst,
    input wire chain_valid,
    input wire fifo_rd_en,
    input wire axi_wvalid,
    input wire axi_wready
);

    longint beats = 0;
    longint fifo_reads = 0;
    longint fifo_writes = 0;

    always @(posedge clk) begin
        if (rst) begin
            beats <= 0;
            fifo_reads <= 0;
            fifo_writes <= 0;
        end else begin
            beats <= beats + (axi_wvalid && axi_wready);
            fifo_reads <= fifo_reads + fifo_rd_en;
            fifo_writes <= fifo_writes + chain_valid;
        end
    end

    // Both FIFO macros share their enables, so one line stands for each of them.
    final begin
        $display("ACCESSES %m fifo reads %0d needed %0d writes %0d needed %0d", fifo_reads, beats, fifo_writes, beats);
    end

endmodule

bind vtc_lane vtc_lane_accesses u_accesses (
    .clk        (clk),
    .rst        (rst),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .res_valid  (res_valid),
    .res_grant  (res_grant),
    .res_vcount (res_vcount),
    .res_tcount (res_tcount),
    .map_rd_en  (map_rd_en),
    .map_wr_en  (map_wr_en),
    .xy_rd_en   (xy_rd_en),
    .xy_wr_en   (xy_wr_en),
    .zw_rd_en   (zw_rd_en),
    .zw_wr_en   (zw_wr_en),
    .tri_rd_en  (tri_rd_en),
    .tri_wr_en  (tri_wr_en)
);

bind vtc_writer vtc_writer_accesses u_accesses (
    .clk         (clk),
    .rst         (rst),
    .chain_valid (chain_valid),
    .fifo_rd_en  (fifo_rd_en),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready)
);
