// Write data path: reads the output FIFO in entry order into the W channel.
// An entry is read once its valid flop is set by the chain write. We walk the
// queued blocks with the address generator's burst rule to place WLAST, and
// start a burst only after its address has been generated. The macro answers
// a cycle late, so we read only while the W register and its skid have room.
module vtc_writer_wdata (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         chain_valid,
    input  wire [6:0]   chain_entry,
    input  wire [2:0]   push_ptr,
    input  wire [31:0]  entry_offset,
    input  wire [27:0]  entry_words,
    input  wire         burst_push,
    output wire         rd_en,
    output wire [6:0]   rd_addr,
    input  wire [127:0] rd_data,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [127:0] axi_wdata,
    output wire         axi_wlast,
    input  wire [7:0]   entry_lane,
    output reg  [3:0]   chain_hold
);

    reg [127:0] entry_valid;
    reg         head_valid;
    reg [6:0]   read_ptr;
    reg [2:0]   block_ptr;
    reg         active;
    reg [7:0]   offset;
    reg [6:0]   left;
    reg [3:0]   beat;
    reg [4:0]   bursts_ahead;
    reg         read_pending;
    reg         read_last;

    wire [1:0] w_used;
    wire [2:0] w_committed = {1'b0, w_used} + {2'b00, read_pending};

    // read decision
    wire burst_start = (beat == 4'd0);
    wire read = active && head_valid && (w_committed < 3'd3)
                && (!burst_start || (bursts_ahead != 5'd0));
    wire last_beat = (beat == 4'd15) || (offset == 8'hff) || (left == 7'd1);
    wire block_end = read && (left == 7'd1);

    assign rd_en = read;
    assign rd_addr = read_ptr;

    // entry valid flops
    // head_valid copies the flop at read_ptr, so the 128-way select stays
    // off the read decision.
    wire [6:0] read_next = read_ptr + 7'd1;
    wire       write_head = chain_valid && (chain_entry == read_ptr);
    wire       write_next = chain_valid && (chain_entry == read_next);

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 128'd0;
            head_valid <= 1'b0;
        end else begin
            if (read) begin
                head_valid <= entry_valid[read_next] || write_next;
            end else begin
                head_valid <= head_valid || write_head;
            end
            if (chain_valid) begin
                entry_valid[chain_entry] <= 1'b1;
            end
            if (read) begin
                entry_valid[read_ptr] <= 1'b0;
            end
        end
    end

    // block walk
    wire [2:0]  following_ptr = block_ptr + 3'd1;
    wire [1:0]  load_index = block_end ? following_ptr[1:0] : block_ptr[1:0];
    wire        load = (!active && (block_ptr != push_ptr)) || (block_end && (following_ptr != push_ptr));
    wire [7:0]  load_offset = entry_offset[load_index*8 +: 8];
    wire [6:0]  load_words = entry_words[load_index*7 +: 7];

    always @(posedge clk) begin
        if (rst) begin
            block_ptr <= 3'd0;
            active <= 1'b0;
            read_ptr <= 7'd0;
            bursts_ahead <= 5'd0;
            read_pending <= 1'b0;
        end else begin
            if (block_end) begin
                block_ptr <= following_ptr;
            end
            if (load) begin
                active <= 1'b1;
            end else if (block_end) begin
                active <= 1'b0;
            end
            if (read) begin
                read_ptr <= read_next;
            end
            bursts_ahead <= bursts_ahead + {4'd0, burst_push} - {4'd0, read && burst_start};
            read_pending <= read;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            offset <= load_offset;
            left <= load_words;
            beat <= 4'd0;
        end else if (read) begin
            offset <= offset + 8'd1;
            left <= left - 7'd1;
            beat <= last_beat ? 4'd0 : beat + 4'd1;
        end
        if (read) begin
            read_last <= last_beat;
        end
    end

    // W register on the gated data clock
    wire data_enable = read_pending || (axi_wvalid && axi_wready) || rst;
    wire data_clk;

    vtc_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (data_enable),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    vtc_writer_port #(
        .WIDTH (129)
    ) u_w_port (
        .clk       (clk),
        .data_clk  (data_clk),
        .rst       (rst),
        .in_valid  (read_pending),
        .in_data   ({read_last, rd_data}),
        .used      (w_used),
        .out_valid (axi_wvalid),
        .out_ready (axi_wready),
        .out_data  ({axi_wlast, axi_wdata})
    );

    // chain hold
    // While the next entry in order is missing, lanes east of its owner are
    // held off the chain, so the oldest block's words are not queued behind
    // younger ones.
    wire       starved = active && !head_valid;
    wire [1:0] owner = entry_lane[block_ptr[1:0]*2 +: 2];

    always @(posedge clk) begin
        if (rst) begin
            chain_hold <= 4'd0;
        end else begin
            chain_hold[0] <= 1'b0;
            chain_hold[1] <= starved && (owner < 2'd1);
            chain_hold[2] <= starved && (owner < 2'd2);
            chain_hold[3] <= starved && (owner < 2'd3);
        end
    end

endmodule
