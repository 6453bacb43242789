// Staging read rule that the delta stage proofs assume, at the packer's ports
`timescale 1ns/1ps

module vtc_stage_read_check (
    input wire        clk,
    input wire        rst,
    input wire        start,
    input wire        start_bank,
    input wire [6:0]  start_vcount,
    input wire [23:0] start_xmin,
    input wire [23:0] start_xmax,
    input wire [23:0] start_ymin,
    input wire [23:0] start_ymax,
    input wire [31:0] start_zmin,
    input wire [31:0] start_zmax,
    input wire [31:0] start_wmin,
    input wire [31:0] start_wmax,
    input wire        busy,
    input wire        xy_rd_en,
    input wire [6:0]  xy_rd_addr,
    input wire [63:0] xy_rd_data,
    input wire        zw_rd_en,
    input wire [6:0]  zw_rd_addr,
    input wire [63:0] zw_rd_data
);

    // The state before the first reset edge is random, and so is every read
    // made from it, so nothing is judged until a reset has been seen.
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // Last read of each macro
    // A read counts when it is made at start or while busy, in the bank being
    // packed, at a slot below the block's vertex count. A start without a
    // read forgets the older one.
    logic       xy_in_block = 1'b0;
    logic       zw_in_block = 1'b0;
    logic [6:0] xy_address;
    logic [6:0] zw_address;

    wire xy_read_in_block = (start | busy) && (xy_rd_addr[6] == start_bank)
        && ({1'b0, xy_rd_addr[5:0]} < start_vcount);
    wire zw_read_in_block = (start | busy) && (zw_rd_addr[6] == start_bank)
        && ({1'b0, zw_rd_addr[5:0]} < start_vcount);

    always @(posedge clk) begin
        if (rst || !reset_seen) begin
            xy_in_block <= 1'b0;
            zw_in_block <= 1'b0;
        end else begin
            if (xy_rd_en) begin
                xy_in_block <= xy_read_in_block;
                xy_address <= xy_rd_addr;
            end else if (start) begin
                xy_in_block <= 1'b0;
            end
            if (zw_rd_en) begin
                zw_in_block <= zw_read_in_block;
                zw_address <= zw_rd_addr;
            end else if (start) begin
                zw_in_block <= 1'b0;
            end
        end
    end

    // Read word against the held bounds
    // X and Y compare as signed values, Z and 1/W by bit pattern, as the
    // staging logic keeps them.
    wire signed [23:0] x = xy_rd_data[23:0];
    wire signed [23:0] y = xy_rd_data[47:24];
    wire        [31:0] z = zw_rd_data[31:0];
    wire        [31:0] w = zw_rd_data[63:32];

    wire x_inside = (x >= $signed(start_xmin)) && (x <= $signed(start_xmax));
    wire y_inside = (y >= $signed(start_ymin)) && (y <= $signed(start_ymax));
    wire z_inside = (z >= start_zmin) && (z <= start_zmax);
    wire w_inside = (w >= start_wmin) && (w <= start_wmax);

    always @(posedge clk) begin
        if (busy && xy_in_block) begin
            assert (x_inside && y_inside)
            else $error("staging read of bank %0d slot %0d outside the block: X %0d in [%0d, %0d], Y %0d in [%0d, %0d]",
                        xy_address[6], xy_address[5:0], x, $signed(start_xmin), $signed(start_xmax),
                        y, $signed(start_ymin), $signed(start_ymax));
        end
        if (busy && zw_in_block) begin
            assert (z_inside && w_inside)
            else $error("staging read of bank %0d slot %0d outside the block: Z %h in [%h, %h], W %h in [%h, %h]",
                        zw_address[6], zw_address[5:0], z, start_zmin, start_zmax, w, start_wmin, start_wmax);
        end
    end

endmodule

// The sign-off's design check refuses a bind into the design, so design.json
// leaves this file out and only the make targets of the bench compile it.
bind vtc_packer vtc_stage_read_check u_stage_read_check (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .start_bank   (start_bank),
    .start_vcount (start_vcount),
    .start_xmin   (start_xmin),
    .start_xmax   (start_xmax),
    .start_ymin   (start_ymin),
    .start_ymax   (start_ymax),
    .start_zmin   (start_zmin),
    .start_zmax   (start_zmax),
    .start_wmin   (start_wmin),
    .start_wmax   (start_wmax),
    .busy         (busy),
    .xy_rd_en     (xy_rd_en),
    .xy_rd_addr   (xy_rd_addr),
    .xy_rd_data   (xy_rd_data),
    .zw_rd_en     (zw_rd_en),
    .zw_rd_addr   (zw_rd_addr),
    .zw_rd_data   (zw_rd_data)
);
