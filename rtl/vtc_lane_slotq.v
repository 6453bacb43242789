// Lane slot queue with its registered output and the credits of the slot port
module vtc_lane_slotq (
    input  wire       clk,
    input  wire       rst,

    input  wire       push_valid,
    input  wire [7:0] push_data,

    output reg        slot_valid,
    output reg  [7:0] slot_data,
    input  wire       slot_credit,

    output wire       empty
);

    reg [7:0] entry0;
    reg [7:0] entry1;
    reg [7:0] entry2;
    reg [7:0] entry3;
    reg [7:0] entry4;
    reg [2:0] head;
    reg [2:0] tail;
    reg [2:0] count;
    reg [1:0] credits;

    wire held = (count != 3'd0);
    wire have_credit = (credits != 2'd0) | slot_credit;
    wire send = have_credit & (held | push_valid);
    wire pop = send & held;
    wire store = push_valid & (held | !have_credit);

    reg [7:0] head_data;

    always @(*) begin
        case (head)
            3'd0: head_data = entry0;
            3'd1: head_data = entry1;
            3'd2: head_data = entry2;
            3'd3: head_data = entry3;
            default: head_data = entry4;
        endcase
    end

    assign empty = !held & !slot_valid;

    // output register, one assignment per credit
    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= send;
        end
    end

    always @(posedge clk) begin
        if (send) begin
            slot_data <= held ? head_data : push_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            credits <= 2'd3;
        end else begin
            credits <= credits + {1'b0, slot_credit} - {1'b0, send};
        end
    end

    // five entries, as many as admission lets in without a credit
    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 3'd0;
        end else begin
            if (pop) begin
                head <= (head == 3'd4) ? 3'd0 : head + 3'd1;
            end
            if (store) begin
                tail <= (tail == 3'd4) ? 3'd0 : tail + 3'd1;
            end
            count <= count + {2'd0, store} - {2'd0, pop};
        end
    end

    always @(posedge clk) begin
        if (store) begin
            case (tail)
                3'd0: entry0 <= push_data;
                3'd1: entry1 <= push_data;
                3'd2: entry2 <= push_data;
                3'd3: entry3 <= push_data;
                default: entry4 <= push_data;
            endcase
        end
    end

endmodule
