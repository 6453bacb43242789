// Lane input register, corner count and admission. A corner that is accepted
// moves on to R0 in the next cycle, so admission is decided ahead of the
// handshake and lands in the ready flop. At a triangle boundary we judge from
// the settled counts, with every corner not yet through R1 taken as new,
// whether the triangle just accepted may close its block, and hold the ready
// low until the bank that the next triangle needs is free.
module vtc_lane_input (
    input  wire        clk,
    input  wire        rst,

    input  wire        vtx_valid,
    output reg         vtx_ready,
    input  wire [31:0] vtx_index,
    input  wire [23:0] vtx_x,
    input  wire [23:0] vtx_y,
    input  wire [31:0] vtx_z,
    input  wire [31:0] vtx_w,
    input  wire        vtx_last,

    input  wire        enable,
    input  wire        tri64,
    input  wire        slot_credit,

    input  wire        r0_valid,
    input  wire        r0_third,
    input  wire        r0_last,
    input  wire        r1_valid,
    input  wire        r1_third,
    input  wire        r1_last,
    input  wire        r1_close,
    input  wire        r2_valid,
    input  wire        r2_close,
    input  wire [6:0]  used,
    input  wire [6:0]  tris,
    input  wire        current_free,
    input  wire        other_free,

    output reg         in_valid,
    output reg  [31:0] in_index,
    output reg  [23:0] in_x,
    output reg  [23:0] in_y,
    output reg  [31:0] in_z,
    output reg  [31:0] in_w,
    output reg  [1:0]  in_corner,
    output reg         in_last,
    output wire        open_triangle
);

    reg [1:0] corner;
    reg [3:0] debt;
    reg       in_draw;

    wire accept = vtx_valid & vtx_ready;
    wire third = (corner == 2'd2);

    assign open_triangle = (corner != 2'd0);

    // input register
    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    always @(posedge clk) begin
        in_index <= vtx_index;
        in_x <= vtx_x;
        in_y <= vtx_y;
        in_z <= vtx_z;
        in_w <= vtx_w;
        in_corner <= corner;
        in_last <= vtx_last & third;
    end

    // corner count
    always @(posedge clk) begin
        if (rst) begin
            corner <= 2'd0;
        end else if (accept) begin
            if (third) begin
                corner <= 2'd0;
            end else begin
                corner <= corner + 2'd1;
            end
        end
    end

    // Draw in progress: a corner accepted since the last third corner with
    // the draw end. With the enable low the lane finishes such a draw only.
    wire draw_next = accept ? !(third & vtx_last) : in_draw;

    always @(posedge clk) begin
        if (rst) begin
            in_draw <= 1'b0;
        end else begin
            in_draw <= draw_next;
        end
    end

    // Slot queue room. The debt counts accepted corners whose credit has not
    // come back. While the queue holds anything, three of them are already
    // past it on the way to the port, so a debt of at most eight after the
    // next acceptance leaves at most five for the queue.
    wire [3:0] debt_next = debt + {3'd0, accept} - {3'd0, slot_credit};

    always @(posedge clk) begin
        if (rst) begin
            debt <= 4'd0;
        end else begin
            debt <= debt_next;
        end
    end

    // corners not yet through R1
    wire [1:0] pending = {1'b0, in_valid} + {1'b0, r0_valid} + {1'b0, r1_valid};
    wire in_third = in_valid & (in_corner == 2'd2);
    wire pending_third = in_third | (r0_valid & r0_third) | (r1_valid & r1_third);

    // Possible close of the newest triangle. With its third corner at the
    // port, that corner and the older pending ones count; otherwise the
    // newest third corner is the youngest corner in the pipeline.
    wire [7:0] used_wide = {1'b0, used};
    wire [7:0] tris_wide = {1'b0, tris};
    wire [7:0] used_pending = used_wide + {6'd0, pending};
    wire [7:0] tris_pending = tris_wide + {7'd0, pending_third};
    wire slots_short_port = (used_pending > 8'd60);
    wire slots_short_held = (used_pending > 8'd61);
    wire tris_full_port = (tris_pending >= 8'd127);
    wire tris_full_held = (tris_pending >= 8'd128);

    wire young_in = in_valid;
    wire young_r0 = !in_valid & r0_valid;
    wire young_r1 = !in_valid & !r0_valid & r1_valid;
    wire young_r2 = !in_valid & !r0_valid & !r1_valid & r2_valid;
    wire young_early = young_in | young_r0 | young_r1;
    wire young_last = (young_in & in_last) | (young_r0 & r0_last) | (young_r1 & r1_last);

    // A close of the triangle before it, decided in R1 but not yet in the
    // counts, leaves only the draw end to close the newest triangle.
    wire maybe_limit = !r1_close & (slots_short_port | tris_full_port);
    wire maybe_held = (young_early & (slots_short_held | tris_full_held | young_last)) | (young_r2 & r2_close);
    wire held_older_close = r2_close & !young_r2;
    wire port_older_close = r1_close | r2_close;

    // block empty, all corners through R1 and the last triangle closed
    wire held_block_empty = !young_early & !young_r2 & (tris == 7'd0);

    // Ready for the next edge, for each outcome of this cycle's handshake.
    // The valid and last inputs then only pick one of three values at the
    // flop, which keeps the vertex ports' budget for wire.
    function ready_for;
        input accepted;
        input last;
        reg [3:0] debt_after;
        reg       third_accepted;
        reg       opens;
        reg       draw;
        reg       maybe_close;
        reg       older_close;
        reg       block_empty;
        reg       bank_ok;
        begin
            debt_after = debt + {3'd0, accepted} - {3'd0, slot_credit};
            third_accepted = accepted & third;
            opens = third_accepted | (!accepted & (corner == 2'd0));
            draw = accepted ? !(third & last) : in_draw;
            maybe_close = third_accepted ? (last | maybe_limit) : maybe_held;
            older_close = third_accepted ? port_older_close : held_older_close;
            block_empty = !third_accepted & held_block_empty;
            bank_ok = maybe_close ? (other_free & !older_close) : (!block_empty | current_free);
            ready_for = (debt_after <= 4'd7) & (enable | draw) & (!opens | bank_ok);
        end
    endfunction

    wire ready_idle = ready_for(1'b0, 1'b0);
    wire ready_corner = ready_for(1'b1, 1'b0);
    wire ready_draw_end = ready_for(1'b1, 1'b1);
    wire ready_next = accept ? (vtx_last ? ready_draw_end : ready_corner) : ready_idle;

    // With TRI64 set, a block of 62 triangles or more may close at any
    // triangle boundary. Until the other bank is free, the lane then takes
    // neither a first corner, which may open a triangle, nor a third one.
    wire limit64_wait = tri64 & (tris >= 7'd62) & !corner[0] & !other_free;

    always @(posedge clk) begin
        if (rst) begin
            vtx_ready <= 1'b0;
        end else begin
            vtx_ready <= ready_next & !limit64_wait;
        end
    end

endmodule
