// Write address generator: splits each queued block into INCR bursts.
// A burst is at most 16 beats and ends at a 4 KB boundary or at the end of
// the block. The page number above bit 12 and its successor are kept in
// flops, and after loading a block we wait a cycle for the successor to
// settle.
module vtc_writer_burst (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   push_ptr,
    input  wire [143:0] entry_addr,
    input  wire [27:0]  entry_words,
    output wire         burst_push,
    output wire         bursts_done,
    output wire [1:0]   bursts_index,
    output wire [2:0]   bursts_count,
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [39:0]  axi_awaddr,
    output wire [7:0]   axi_awlen
);

    reg [2:0]  block_ptr;
    reg        active;
    reg        armed;
    reg [27:0] page;
    reg [27:0] page_next;
    reg [7:0]  offset;
    reg [6:0]  left;
    reg [2:0]  count;

    wire [1:0] aw_used;
    wire [39:0] aw_word;

    // burst length
    wire       page_end = (offset[7:4] == 4'hf);
    wire [4:0] to_page_end = page_end ? (5'd16 - {1'b0, offset[3:0]}) : 5'd16;
    wire       last = ({2'b00, to_page_end} >= left);
    wire [3:0] beats_less_one = last ? (left[3:0] - 4'd1) : (page_end ? ~offset[3:0] : 4'hf);

    assign burst_push = active && armed && (aw_used != 2'd3);
    assign bursts_done = burst_push && last;
    assign bursts_index = block_ptr[1:0];
    assign bursts_count = count + 3'd1;

    // next block to load
    wire [2:0]  following_ptr = block_ptr + 3'd1;
    wire        advance = bursts_done;
    wire [2:0]  load_ptr = advance ? following_ptr : block_ptr;
    wire        load_ready = (load_ptr != push_ptr);
    wire        load = (!active || advance) && load_ready;
    wire [35:0] load_addr = entry_addr[load_ptr[1:0]*36 +: 36];
    wire [6:0]  load_words = entry_words[load_ptr[1:0]*7 +: 7];

    always @(posedge clk) begin
        if (rst) begin
            block_ptr <= 3'd0;
            active <= 1'b0;
            armed <= 1'b0;
        end else begin
            if (advance) begin
                block_ptr <= following_ptr;
            end
            if (load) begin
                active <= 1'b1;
                armed <= 1'b0;
            end else begin
                if (advance) begin
                    active <= 1'b0;
                end
                armed <= active;
            end
        end
    end

    always @(posedge clk) begin
        page_next <= page + 28'd1;
        if (load) begin
            page <= load_addr[35:8];
            offset <= load_addr[7:0];
            left <= load_words;
            count <= 3'd0;
        end else if (burst_push) begin
            // Only a burst that is not the block's last needs the next
            // offset, and such a burst runs to the next 16-beat line.
            if (page_end) begin
                page <= page_next;
                offset <= 8'd0;
            end else begin
                offset <= {offset[7:4] + 4'd1, offset[3:0]};
            end
            left <= left - {2'b00, to_page_end};
            count <= count + 3'd1;
        end
    end

    // address channel register
    assign aw_word = {page, offset, beats_less_one};

    vtc_writer_port #(
        .WIDTH (40)
    ) u_aw_port (
        .clk       (clk),
        .data_clk  (clk),
        .rst       (rst),
        .in_valid  (burst_push),
        .in_data   (aw_word),
        .used      (aw_used),
        .out_valid (axi_awvalid),
        .out_ready (axi_awready),
        .out_data  ({axi_awaddr[39:4], axi_awlen[3:0]})
    );

    assign axi_awaddr[3:0] = 4'd0;
    assign axi_awlen[7:4] = 4'd0;

endmodule
