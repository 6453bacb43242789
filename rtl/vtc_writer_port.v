// Port register held by the live ready, with a two-entry skid buffer
module vtc_writer_port #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             data_clk,
    input  wire             rst,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire [1:0]       used,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg [1:0]       skid_count;
    reg [WIDTH-1:0] skid0;
    reg [WIDTH-1:0] skid1;

    wire out_free = !out_valid || out_ready;
    wire skid_empty = (skid_count == 2'd0);
    wire from_skid = out_free && !skid_empty;
    wire to_port = out_free && skid_empty && in_valid;
    wire to_skid = in_valid && !to_port;

    // The sender sees only this registered level and must keep it, plus its
    // pushes in flight, below three. A gated data_clk must tick on every push
    // and every transfer.
    assign used = {1'b0, out_valid} + skid_count;

    // fill level
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (out_free) begin
                out_valid <= !skid_empty || in_valid;
            end
            skid_count <= skid_count - {1'b0, from_skid} + {1'b0, to_skid};
        end
    end

    // port word
    // Reset, since it carries WLAST and the address, which must not be unknown after reset.
    always @(posedge data_clk) begin
        if (rst) begin
            out_data <= {WIDTH{1'b0}};
        end else if (from_skid) begin
            out_data <= skid0;
        end else if (to_port) begin
            out_data <= in_data;
        end
    end

    // skid words, oldest in skid0
    always @(posedge data_clk) begin
        if (from_skid) begin
            if (skid_count == 2'd2) begin
                skid0 <= skid1;
            end else if (to_skid) begin
                skid0 <= in_data;
            end
            if (to_skid) begin
                skid1 <= in_data;
            end
        end else if (to_skid) begin
            if (skid_empty) begin
                skid0 <= in_data;
            end else begin
                skid1 <= in_data;
            end
        end
    end

endmodule
