// Reservation arbiter: FIFO entries, block queue entries and region space.
// A lane's request is granted in round-robin order when its block fits in the
// free FIFO entries, the block queue and the region. The grant is registered
// and the counters move one cycle later, so after a grant (or a pointer load)
// we wait two cycles until the region space has been recomputed. Nothing is
// granted until the pointer has been loaded once since reset.
module vtc_writer_arbiter (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  res_valid,
    input  wire [27:0] res_words,
    input  wire        cfg_enable,
    input  wire [39:0] cfg_base,
    input  wire [31:0] cfg_size,
    input  wire        queue_room,
    input  wire        beat_done,
    output reg  [3:0]  res_grant,
    output reg  [6:0]  res_base,
    output wire        push,
    output reg  [1:0]  push_lane,
    output reg  [6:0]  push_words,
    output wire [39:0] pointer,
    output reg         region_full,
    output wire        busy
);

    reg        enable_seen;
    reg        loaded;
    reg [1:0]  settle;
    reg [1:0]  last;
    reg [7:0]  free;
    reg [39:0] region_base;
    reg [31:0] region_size;
    reg [40:0] region_end;
    reg [41:0] room;

    wire open = (settle == 2'd0);
    wire load = open && cfg_enable && !enable_seen;
    wire decide = open && !load && loaded;

    assign push = (res_grant != 4'd0);
    assign busy = !open;

    // fit checks per lane
    reg [3:0] fits_region;
    reg [3:0] eligible;
    reg [6:0] words;
    reg [10:0] bytes;
    integer n;

    always @(*) begin
        for (n = 0; n < 4; n = n + 1) begin
            words = res_words[n*7 +: 7];
            bytes = {words, 4'b0000};
            fits_region[n] = !room[41] && ((room[40:11] != 30'd0) || (room[10:0] >= bytes));
            eligible[n] = res_valid[n] && fits_region[n] && (free >= {1'b0, words}) && queue_room && decide;
        end
    end

    // round robin, starting after the last lane granted
    // The first requesting lane is waited for until its block fits, so a lane
    // with long blocks is never passed over by lanes with short ones.
    reg       pick_found;
    reg       pick_valid;
    reg [1:0] pick;
    reg [1:0] candidate;
    integer step;

    always @(*) begin
        pick_found = 1'b0;
        pick = last;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last + step[1:0];
            if (res_valid[candidate]) begin
                pick_found = 1'b1;
                pick = candidate;
            end
        end
        pick_valid = pick_found && eligible[pick];
    end

    // granted request, read in the grant cycle
    always @(*) begin
        push_lane = 2'd0;
        push_words = 7'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if (res_grant[n]) begin
                push_lane = n[1:0];
                push_words = res_words[n*7 +: 7];
            end
        end
    end

    // grant and settle
    always @(posedge clk) begin
        if (rst) begin
            res_grant <= 4'd0;
            last <= 2'd3;
            settle <= 2'd0;
            enable_seen <= 1'b0;
            loaded <= 1'b0;
        end else begin
            res_grant <= 4'd0;
            if (pick_valid) begin
                res_grant[pick] <= 1'b1;
                last <= pick;
            end
            if (pick_valid || load) begin
                settle <= 2'd2;
            end else if (!open) begin
                settle <= settle - 2'd1;
            end
            if (open) begin
                enable_seen <= cfg_enable;
            end
            if (load) begin
                loaded <= 1'b1;
            end
        end
    end

    // FIFO reservation
    always @(posedge clk) begin
        if (rst) begin
            res_base <= 7'd0;
            free <= 8'd128;
        end else begin
            if (push) begin
                res_base <= res_base + push_words;
            end
            free <= free - (push ? {1'b0, push_words} : 8'd0) + {7'd0, beat_done};
        end
    end

    // write pointer
    // It carries bit 40, so a block that ends at 2^40 leaves no room rather
    // than wrapping to address 0.
    reg [40:0] write_pointer;

    assign pointer = write_pointer[39:0];

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 41'd0;
        end else if (load) begin
            write_pointer <= {1'b0, cfg_base};
        end else if (push) begin
            write_pointer <= write_pointer + {30'd0, push_words, 4'b0000};
        end
    end

    // region, taken at the enable's rise; only the size follows while enabled
    always @(posedge clk) begin
        if (rst) begin
            region_base <= 40'd0;
            region_size <= 32'd0;
        end else if (load) begin
            region_base <= cfg_base;
            region_size <= cfg_size;
        end else if (cfg_enable && enable_seen) begin
            region_size <= cfg_size;
        end
    end

    // region space, two cycles behind the pointer and the configuration
    always @(posedge clk) begin
        if (rst) begin
            region_end <= 41'd0;
            room <= 42'd0;
        end else begin
            region_end <= {1'b0, region_base} + {9'd0, region_size};
            room <= {1'b0, region_end} - {1'b0, write_pointer};
        end
    end

    // a waiting request that does not fit the region
    always @(posedge clk) begin
        if (rst) begin
            region_full <= 1'b0;
        end else if (decide) begin
            region_full <= |(res_valid & ~fits_region);
        end
    end

endmodule
