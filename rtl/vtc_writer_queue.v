// Block queue, write responses and the descriptor port.
// Four entries hold granted blocks in grant order until their descriptors are
// transferred. Responses come back in order on one ID, so we count them
// against the oldest block still waiting and mark it complete after its last
// burst. The descriptor port register loads the oldest complete block.
module vtc_writer_queue (
    input  wire         clk,
    input  wire         rst,

    input  wire         push,
    input  wire [1:0]   push_lane,
    input  wire [6:0]   push_words,
    input  wire [39:0]  push_addr,
    input  wire [27:0]  res_vcount,
    input  wire [31:0]  res_tcount,
    input  wire [95:0]  res_xmin,
    input  wire [95:0]  res_xmax,
    input  wire [95:0]  res_ymin,
    input  wire [95:0]  res_ymax,
    output wire         queue_room,
    output wire         empty,
    output reg  [2:0]   push_ptr,
    output wire [143:0] entry_addr,
    output wire [27:0]  entry_words,
    output wire [7:0]   entry_lane,

    input  wire         bursts_done,
    input  wire [1:0]   bursts_index,
    input  wire [2:0]   bursts_count,

    input  wire         axi_bvalid,
    output reg          axi_bready,
    input  wire [1:0]   axi_bresp,
    input  wire         cfg_clear_error,
    output reg          axi_error,

    output reg          desc_valid,
    input  wire         desc_ready,
    output reg  [39:0]  desc_addr,
    output reg  [23:0]  desc_xmin,
    output reg  [23:0]  desc_xmax,
    output reg  [23:0]  desc_ymin,
    output reg  [23:0]  desc_ymax,
    output reg  [6:0]   desc_vcount,
    output reg  [7:0]   desc_tcount,
    output reg  [1:0]   desc_lane,
    output reg          desc_error,
    output reg          count_block
);

    // entries
    reg [39:0] block_addr [0:3];
    reg [6:0]  block_words [0:3];
    reg [6:0]  block_vcount [0:3];
    reg [7:0]  block_tcount [0:3];
    reg [23:0] block_xmin [0:3];
    reg [23:0] block_xmax [0:3];
    reg [23:0] block_ymin [0:3];
    reg [23:0] block_ymax [0:3];
    reg [1:0]  block_lane [0:3];
    reg [3:0]  block_error;
    reg [2:0]  block_bursts [0:3];
    reg [3:0]  block_done;
    reg [3:0]  block_complete;

    reg [2:0] head_ptr;
    reg [2:0] resp_ptr;
    reg [2:0] resp_count;
    reg       resp_valid;
    reg       resp_error;

    wire [2:0] used = push_ptr - head_ptr;

    assign queue_room = (used != 3'd4);
    assign empty = (used == 3'd0);

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            assign entry_addr[i*36 +: 36] = block_addr[i][39:4];
            assign entry_words[i*7 +: 7] = block_words[i];
            assign entry_lane[i*2 +: 2] = block_lane[i];
        end
    endgenerate

    // push side
    wire [1:0] push_index = push_ptr[1:0];

    always @(posedge clk) begin
        if (push) begin
            block_addr[push_index] <= push_addr;
            block_words[push_index] <= push_words;
            block_vcount[push_index] <= res_vcount[push_lane*7 +: 7];
            block_tcount[push_index] <= res_tcount[push_lane*8 +: 8];
            block_xmin[push_index] <= res_xmin[push_lane*24 +: 24];
            block_xmax[push_index] <= res_xmax[push_lane*24 +: 24];
            block_ymin[push_index] <= res_ymin[push_lane*24 +: 24];
            block_ymax[push_index] <= res_ymax[push_lane*24 +: 24];
            block_lane[push_index] <= push_lane;
        end
        if (bursts_done) begin
            block_bursts[bursts_index] <= bursts_count;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            push_ptr <= 3'd0;
        end else if (push) begin
            push_ptr <= push_ptr + 3'd1;
        end
    end

    // write responses, registered at the port
    always @(posedge clk) begin
        if (rst) begin
            axi_bready <= 1'b0;
            resp_valid <= 1'b0;
            resp_error <= 1'b0;
        end else begin
            axi_bready <= 1'b1;
            resp_valid <= axi_bvalid && axi_bready;
            resp_error <= (axi_bresp == 2'b10) || (axi_bresp == 2'b11);
        end
    end

    wire [1:0] resp_index = resp_ptr[1:0];
    wire       resp_block = (resp_ptr != push_ptr);
    wire       resp_last = block_done[resp_index] && (resp_count + 3'd1 == block_bursts[resp_index]);
    wire       resp_take = resp_valid && resp_block;

    always @(posedge clk) begin
        if (rst) begin
            resp_ptr <= 3'd0;
            resp_count <= 3'd0;
        end else if (resp_take) begin
            if (resp_last) begin
                resp_ptr <= resp_ptr + 3'd1;
                resp_count <= 3'd0;
            end else begin
                resp_count <= resp_count + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            axi_error <= 1'b0;
        end else if (resp_valid && resp_error) begin
            axi_error <= 1'b1;
        end else if (cfg_clear_error) begin
            axi_error <= 1'b0;
        end
    end

    // descriptor port, held by the live ready
    wire [1:0] head_index = head_ptr[1:0];
    wire [1:0] next_index = desc_valid ? head_index + 2'd1 : head_index;
    wire       port_free = !desc_valid || desc_ready;
    wire       pop = desc_valid && desc_ready;
    wire       load = port_free && block_complete[next_index];

    always @(posedge clk) begin
        if (rst) begin
            desc_valid <= 1'b0;
            count_block <= 1'b0;
            head_ptr <= 3'd0;
        end else begin
            if (port_free) begin
                desc_valid <= block_complete[next_index];
            end
            count_block <= pop;
            if (pop) begin
                head_ptr <= head_ptr + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            desc_addr <= block_addr[next_index];
            desc_xmin <= block_xmin[next_index];
            desc_xmax <= block_xmax[next_index];
            desc_ymin <= block_ymin[next_index];
            desc_ymax <= block_ymax[next_index];
            desc_vcount <= block_vcount[next_index];
            desc_tcount <= block_tcount[next_index];
            desc_lane <= block_lane[next_index];
            desc_error <= block_error[next_index];
        end
    end

    // entry state flags
    always @(posedge clk) begin
        if (rst) begin
            block_error <= 4'd0;
            block_done <= 4'd0;
            block_complete <= 4'd0;
        end else begin
            if (push) begin
                block_error[push_index] <= 1'b0;
                block_done[push_index] <= 1'b0;
                block_complete[push_index] <= 1'b0;
            end
            if (bursts_done) begin
                block_done[bursts_index] <= 1'b1;
            end
            if (resp_take && resp_error) begin
                block_error[resp_index] <= 1'b1;
            end
            if (resp_take && resp_last) begin
                block_complete[resp_index] <= 1'b1;
            end
            if (pop) begin
                block_complete[head_index] <= 1'b0;
            end
        end
    end

endmodule
