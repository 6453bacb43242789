// Reset synchroniser with an active-high synchronous output.
// The first two flops assert asynchronously and release on the clock. Two
// plain flops follow, so that assertion also reaches the domain's flops on a
// clock edge and every flop leaves and enters reset in the same cycle.
module vtc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst
);

    reg hold1;
    reg hold2;
    reg retime1;
    reg retime2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            hold1 <= 1'b1;
            hold2 <= 1'b1;
        end else begin
            hold1 <= 1'b0;
            hold2 <= hold1;
        end
    end

    always @(posedge clk) begin
        retime1 <= hold2;
        retime2 <= retime1;
    end

    assign rst = retime2;

endmodule
