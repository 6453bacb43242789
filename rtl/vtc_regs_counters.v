// Block, corner and vertex counters, 32 bits, wrapping
module vtc_regs_counters (
    input  wire        clk,
    input  wire        rst,
    input  wire        count_block,
    input  wire [3:0]  count_corner,
    input  wire [3:0]  count_vertex,
    output reg  [31:0] blocks,
    output reg  [31:0] corners,
    output reg  [31:0] vertices
);

    // The lane pulses come from across the die, so they are registered here
    // before the adders.
    reg       block_seen;
    reg [3:0] corner_seen;
    reg [3:0] vertex_seen;

    always @(posedge clk) begin
        if (rst) begin
            block_seen <= 1'b0;
            corner_seen <= 4'd0;
            vertex_seen <= 4'd0;
        end else begin
            block_seen <= count_block;
            corner_seen <= count_corner;
            vertex_seen <= count_vertex;
        end
    end

    // pulses per cycle over the four lanes
    wire [2:0] corner_step = {2'd0, corner_seen[0]} + {2'd0, corner_seen[1]}
                           + {2'd0, corner_seen[2]} + {2'd0, corner_seen[3]};
    wire [2:0] vertex_step = {2'd0, vertex_seen[0]} + {2'd0, vertex_seen[1]}
                           + {2'd0, vertex_seen[2]} + {2'd0, vertex_seen[3]};

    always @(posedge clk) begin
        if (rst) begin
            blocks <= 32'd0;
            corners <= 32'd0;
            vertices <= 32'd0;
        end else begin
            blocks <= blocks + {31'd0, block_seen};
            corners <= corners + {29'd0, corner_step};
            vertices <= vertices + {29'd0, vertex_step};
        end
    end

endmodule
