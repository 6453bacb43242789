// Slot port register with its two-entry skid buffer and credit return
module vtc_slot_out (
    input  wire       clk,
    input  wire       rst,
    input  wire       in_valid,
    input  wire [7:0] in_data,
    output reg        credit,
    output reg        slot_valid,
    input  wire       slot_ready,
    output wire [5:0] slot_id,
    output wire       slot_new,
    output wire       slot_first
);

    reg [7:0] port_data;
    reg [7:0] skid0;
    reg [7:0] skid1;
    reg [1:0] skid_count;

    // No ready toward the lane: it sends only with one of its three credits.
    wire port_free = !slot_valid || slot_ready;
    wire skid_empty = (skid_count == 2'd0);
    wire from_skid = port_free && !skid_empty;
    wire to_port = port_free && skid_empty && in_valid;
    wire to_skid = in_valid && !to_port;

    assign slot_first = port_data[7];
    assign slot_new = port_data[6];
    assign slot_id = port_data[5:0];

    // fill level and credit
    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
            skid_count <= 2'd0;
            credit <= 1'b0;
        end else begin
            if (port_free) begin
                slot_valid <= !skid_empty || in_valid;
            end
            skid_count <= skid_count - {1'b0, from_skid} + {1'b0, to_skid};
            credit <= slot_valid && slot_ready;
        end
    end

    // port register
    always @(posedge clk) begin
        if (from_skid) begin
            port_data <= skid0;
        end else if (to_port) begin
            port_data <= in_data;
        end
    end

    // skid buffer, oldest in skid0
    always @(posedge clk) begin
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
