// Slot port register with its two-entry skid buffer and credit return.
// The next state is worked out for both values of the port's ready, and the
// live ready only picks one at the flops, so the ready input sees a single
// mux level. That leaves room for the tighter rev B budget of the stream.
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

    assign slot_first = port_data[7];
    assign slot_new = port_data[6];
    assign slot_id = port_data[5:0];

    wire skid_empty = (skid_count == 2'd0);

    // Next state with the port register moving on (ready high)
    // No ready goes toward the lane: it sends only with one of its three credits.
    wire       go_to_port = skid_empty && in_valid;
    wire       go_to_skid = in_valid && !go_to_port;
    wire       go_valid = !skid_empty || in_valid;
    wire [1:0] go_count = skid_count - {1'b0, !skid_empty} + {1'b0, go_to_skid};
    wire [7:0] go_port = !skid_empty ? skid0 : (go_to_port ? in_data : port_data);
    wire [7:0] go_skid0 = (skid_count == 2'd2) ? skid1 : (go_to_skid ? in_data : skid0);
    wire [7:0] go_skid1 = go_to_skid ? in_data : skid1;

    // Next state with the port register held (ready low)
    // An empty port register still takes the next assignment.
    wire       hold_free = !slot_valid;
    wire       hold_from_skid = hold_free && !skid_empty;
    wire       hold_to_port = hold_free && skid_empty && in_valid;
    wire       hold_to_skid = in_valid && !hold_to_port;
    wire       hold_valid = hold_free ? (!skid_empty || in_valid) : slot_valid;
    wire [1:0] hold_count = skid_count - {1'b0, hold_from_skid} + {1'b0, hold_to_skid};
    wire [7:0] hold_port = hold_from_skid ? skid0 : (hold_to_port ? in_data : port_data);
    reg  [7:0] hold_skid0;
    reg  [7:0] hold_skid1;

    always @(*) begin
        hold_skid0 = skid0;
        hold_skid1 = skid1;
        if (hold_from_skid) begin
            if (skid_count == 2'd2) begin
                hold_skid0 = skid1;
            end else if (hold_to_skid) begin
                hold_skid0 = in_data;
            end
            if (hold_to_skid) begin
                hold_skid1 = in_data;
            end
        end else if (hold_to_skid) begin
            if (skid_empty) begin
                hold_skid0 = in_data;
            end else begin
                hold_skid1 = in_data;
            end
        end
    end

    // fill level and credit
    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
            skid_count <= 2'd0;
            credit <= 1'b0;
        end else begin
            slot_valid <= slot_ready ? go_valid : hold_valid;
            skid_count <= slot_ready ? go_count : hold_count;
            credit <= slot_valid && slot_ready;
        end
    end

    // port register and skid buffer, oldest in skid0
    always @(posedge clk) begin
        port_data <= slot_ready ? go_port : hold_port;
        skid0 <= slot_ready ? go_skid0 : hold_skid0;
        skid1 <= slot_ready ? go_skid1 : hold_skid1;
    end

endmodule
