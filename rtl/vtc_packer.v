// Lane packer: turns a closed staging bank into a packed block. At start we
// work out the component widths and the block length in a few steps and ask
// the writer for a reservation, while two funnels already read the bank, one
// for the vertex deltas and one for the triangles. Words leave one a cycle,
// each tagged with its FIFO entry, once the reservation is granted.
module vtc_packer #(
    parameter LANE = 0,
    parameter PACK_WIDTH = 128
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         start,
    input  wire         start_bank,
    input  wire [6:0]   start_vcount,
    input  wire [7:0]   start_tcount,
    input  wire [23:0]  start_xmin,
    input  wire [23:0]  start_xmax,
    input  wire [23:0]  start_ymin,
    input  wire [23:0]  start_ymax,
    input  wire [31:0]  start_zmin,
    input  wire [31:0]  start_zmax,
    input  wire [31:0]  start_wmin,
    input  wire [31:0]  start_wmax,
    output reg          busy,

    output wire         xy_rd_en,
    output wire [6:0]   xy_rd_addr,
    input  wire [63:0]  xy_rd_data,
    output wire         zw_rd_en,
    output wire [6:0]   zw_rd_addr,
    input  wire [63:0]  zw_rd_data,
    output wire         tri_rd_en,
    output wire [6:0]   tri_rd_addr,
    input  wire [63:0]  tri_rd_data,

    output reg          res_valid,
    output wire [6:0]   res_words,
    output wire [6:0]   res_vcount,
    output wire [7:0]   res_tcount,
    output wire [23:0]  res_xmin,
    output wire [23:0]  res_xmax,
    output wire [23:0]  res_ymin,
    output wire [23:0]  res_ymax,
    input  wire         res_grant,
    input  wire [6:0]   res_base,

    output reg          out_valid,
    output reg  [6:0]   out_entry,
    output reg  [127:0] out_data,
    input  wire         out_ready
);

    // A vertex record is at most 24 + 24 + 32 + 32 bits. Up to 80 bits the
    // funnel takes a wider record in two chunks, one a cycle. From 81 to 111
    // bits that would drain a block no faster than at 80, so there the funnel
    // is as wide as a record. Packing records across chunks instead would
    // take a second shifter of that width.
    localparam RECORD = 112;
    localparam SPLIT = (PACK_WIDTH <= 80) ? 1 : 0;
    localparam CHUNK = (SPLIT == 0 && PACK_WIDTH < RECORD) ? RECORD : PACK_WIDTH;
    localparam [7:0] CHUNK_BITS = CHUNK[7:0];
    localparam [1:0] LANE_ID = LANE;

    function [5:0] bit_length;
        input [31:0] value;
        integer i;
        begin
            bit_length = 6'd0;
            for (i = 0; i < 32; i = i + 1) begin
                if (value[i]) begin
                    bit_length = i[5:0] + 6'd1;
                end
            end
        end
    endfunction

    // Packer clock gate
    wire gated_clk;

    vtc_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (start | busy | rst),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    // The lane holds the counts and bounds until busy falls
    assign res_vcount = start_vcount;
    assign res_tcount = start_tcount;
    assign res_xmin = start_xmin;
    assign res_xmax = start_xmax;
    assign res_ymin = start_ymin;
    assign res_ymax = start_ymax;

    // Setup sequence
    reg [3:0] setup;
    reg       bank;

    always @(posedge gated_clk) begin
        if (rst) begin
            setup <= 4'd0;
        end else begin
            setup <= {setup[2:0], start};
        end
    end

    always @(posedge gated_clk) begin
        if (start) begin
            bank <= start_bank;
        end
    end

    // Widths, at the start edge
    wire [23:0] range_x = start_xmax - start_xmin;
    wire [23:0] range_y = start_ymax - start_ymin;
    wire [31:0] range_z = start_zmax - start_zmin;
    wire [31:0] range_w = start_wmax - start_wmin;
    wire [5:0]  length_x = bit_length({8'd0, range_x});
    wire [5:0]  length_y = bit_length({8'd0, range_y});
    wire [11:0] triangle_bits = {start_tcount, 4'd0} + {3'd0, start_tcount, 1'b0};
    wire [11:0] triangle_round = triangle_bits + 12'd127;

    reg [4:0] width_x;
    reg [4:0] width_y;
    reg [5:0] width_z;
    reg [5:0] width_w;
    reg [4:0] triangle_words;

    always @(posedge gated_clk) begin
        if (start) begin
            width_x <= length_x[4:0];
            width_y <= length_y[4:0];
            width_z <= bit_length(range_z);
            width_w <= bit_length(range_w);
            triangle_words <= triangle_round[11:7];
        end
    end

    // Field offsets and chunk lengths
    wire [6:0] offset_z_next = {2'd0, width_x} + {2'd0, width_y};
    wire [6:0] offset_w_next = offset_z_next + {1'b0, width_z};
    wire [6:0] record_next = offset_w_next + {1'b0, width_w};
    wire       split_next = (SPLIT == 1) && (record_next > CHUNK_BITS[6:0]);

    reg [6:0] record_bits;
    reg [4:0] offset_y;
    reg [5:0] offset_z;
    reg [6:0] offset_w;
    reg       split;
    reg [6:0] chunk_first;
    reg [6:0] chunk_second;

    always @(posedge gated_clk) begin
        if (setup[0]) begin
            record_bits <= record_next;
            offset_y <= width_x;
            offset_z <= offset_z_next[5:0];
            offset_w <= offset_w_next;
            split <= split_next;
            chunk_first <= split_next ? CHUNK_BITS[6:0] : record_next;
            chunk_second <= record_next - CHUNK_BITS[6:0];
        end
    end

    // Section sizes: vcount times the record length in two partial products
    reg [10:0] product_low;
    reg [8:0]  product_high;
    reg [5:0]  vertex_words;
    reg [6:0]  block_words;
    reg [6:0]  triangle_start;

    wire [12:0] vertex_round = {2'd0, product_low} + {product_high, 4'd0} + 13'd127;
    wire [6:0]  triangle_start_next = {1'b0, vertex_words} + 7'd2;
    wire [6:0]  block_words_next = triangle_start_next + {2'd0, triangle_words};

    always @(posedge gated_clk) begin
        if (setup[1]) begin
            product_low <= record_bits * start_vcount[3:0];
            product_high <= record_bits * start_vcount[6:4];
        end
        if (setup[2]) begin
            vertex_words <= vertex_round[12:7];
        end
        if (setup[3]) begin
            triangle_start <= triangle_start_next;
            block_words <= block_words_next;
        end
    end

    assign res_words = block_words;

    // Reservation
    reg       granted;
    reg [6:0] base_header;
    reg [6:0] base_vertex;
    reg [6:0] base_triangle;
    reg [6:0] words_left;

    wire send_ready = granted & (~out_valid | out_ready);
    wire taken = out_valid & out_ready;
    wire block_done = taken & (words_left == 7'd1);

    // A block whose vertex records are empty, or whose last words leave while
    // reads are still running, ends before its read and token stages have
    // emptied. They are cleared as its last word leaves.
    wire clear = rst | block_done;

    always @(posedge gated_clk) begin
        if (rst) begin
            busy <= 1'b0;
            res_valid <= 1'b0;
            granted <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
            end else if (block_done) begin
                busy <= 1'b0;
            end
            if (setup[3]) begin
                res_valid <= 1'b1;
            end else if (res_grant) begin
                res_valid <= 1'b0;
            end
            if (res_grant) begin
                granted <= 1'b1;
            end else if (block_done) begin
                granted <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (res_grant) begin
            base_header <= res_base;
            base_vertex <= res_base + 7'd2;
            base_triangle <= res_base + triangle_start;
        end
        if (setup[3]) begin
            words_left <= block_words_next;
        end else if (taken) begin
            words_left <= words_left - 7'd1;
        end
    end

    // Output arbitration
    wire         vertex_word_valid;
    wire [127:0] vertex_word_data;
    wire [5:0]   vertex_word_index;
    wire         triangle_word_valid;
    wire [127:0] triangle_word_data;
    wire [5:0]   triangle_word_index;
    reg          header_left;
    reg          header_second;

    wire         pick_header;
    wire         pick_vertex;
    wire         pick_triangle;

    // The AXI master writes the FIFO in entry order. A whole-record funnel
    // fills nearly every output cycle of the vertex section, so the header
    // goes first and the triangle words wait in their queue. A split funnel
    // leaves cycles free. There the triangle words go first, since their
    // funnel stops while a word waits, and the header fills the gaps.
    generate
        if (SPLIT == 0) begin : g_header_first
            assign pick_header = header_left;
            assign pick_vertex = ~header_left & vertex_word_valid;
            assign pick_triangle = ~header_left & ~vertex_word_valid & triangle_word_valid;
        end else begin : g_triangle_first
            assign pick_triangle = triangle_word_valid;
            assign pick_vertex = ~triangle_word_valid & vertex_word_valid;
            assign pick_header = ~triangle_word_valid & ~vertex_word_valid & header_left;
        end
    endgenerate

    // Header words
    wire [127:0] header_first = {
        16'd0,
        start_ymin,
        start_xmin,
        18'd0,
        LANE_ID,
        width_w,
        width_z,
        width_y,
        width_x,
        block_words,
        start_tcount,
        start_vcount
    };
    wire [127:0] header_last = {64'd0, start_wmin, start_zmin};

    always @(posedge gated_clk) begin
        if (rst) begin
            header_left <= 1'b0;
            header_second <= 1'b0;
        end else if (start) begin
            header_left <= 1'b1;
            header_second <= 1'b0;
        end else if (send_ready && pick_header) begin
            header_left <= ~header_second;
            header_second <= 1'b1;
        end
    end

    // Output register
    always @(posedge gated_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (send_ready && (pick_triangle || pick_vertex || pick_header)) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (send_ready && pick_triangle) begin
            out_data <= triangle_word_data;
            out_entry <= base_triangle + {1'b0, triangle_word_index};
        end else if (send_ready && pick_vertex) begin
            out_data <= vertex_word_data;
            out_entry <= base_vertex + {1'b0, vertex_word_index};
        end else if (send_ready && pick_header) begin
            out_data <= header_second ? header_last : header_first;
            out_entry <= base_header + {6'd0, header_second};
        end
    end

    // Vertex reads, one slot a cycle from the start cycle on, then one
    // flush token. The widths are not known yet when the first slots are
    // read, and they are first needed two stages later.
    wire advance_vertex;
    wire vertex_hold;
    reg  vertex_active;
    reg  vertex_flush;
    reg  [5:0] vertex_slot;

    wire advance_vertex_front = advance_vertex & ~vertex_hold;
    wire vertex_go = start | vertex_active;
    wire vertex_issue = advance_vertex_front & (vertex_go | vertex_flush);
    wire vertex_read = advance_vertex_front & vertex_go;
    wire vertex_last_slot = ({1'b0, vertex_slot} + 7'd1) == start_vcount;
    wire read_bank = start ? start_bank : bank;

    assign xy_rd_en = vertex_read;
    assign xy_rd_addr = {read_bank, vertex_slot};
    assign zw_rd_en = vertex_read;
    assign zw_rd_addr = {read_bank, vertex_slot};

    always @(posedge gated_clk) begin
        if (clear) begin
            vertex_active <= 1'b0;
            vertex_flush <= 1'b0;
            vertex_slot <= 6'd0;
        end else if (advance_vertex_front && vertex_go) begin
            vertex_active <= ~vertex_last_slot;
            vertex_flush <= vertex_last_slot;
            vertex_slot <= vertex_last_slot ? 6'd0 : vertex_slot + 6'd1;
        end else if (start) begin
            vertex_active <= 1'b1;
        end else if (advance_vertex_front) begin
            vertex_flush <= 1'b0;
        end
    end

    // Vertex token stages: read, deltas, record
    reg vertex_read_valid;
    reg vertex_read_flush;
    reg vertex_delta_valid;
    reg vertex_delta_flush;
    reg vertex_record_valid;
    reg vertex_record_flush;

    always @(posedge gated_clk) begin
        if (clear) begin
            vertex_read_valid <= 1'b0;
            vertex_delta_valid <= 1'b0;
            vertex_record_valid <= 1'b0;
        end else if (advance_vertex_front) begin
            vertex_read_valid <= vertex_issue;
            vertex_delta_valid <= vertex_read_valid;
            vertex_record_valid <= vertex_delta_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (advance_vertex_front) begin
            vertex_read_flush <= ~vertex_go;
            vertex_delta_flush <= vertex_read_flush;
            vertex_record_flush <= vertex_delta_flush;
        end
    end

    // Deltas from the block minima
    reg [23:0] delta_x;
    reg [23:0] delta_y;
    reg [31:0] delta_z;
    reg [31:0] delta_w;

    always @(posedge gated_clk) begin
        if (advance_vertex_front) begin
            delta_x <= xy_rd_data[23:0] - start_xmin;
            delta_y <= xy_rd_data[47:24] - start_ymin;
            delta_z <= zw_rd_data[31:0] - start_zmin;
            delta_w <= zw_rd_data[63:32] - start_wmin;
        end
    end

    // Record at the block's field offsets
    wire [RECORD-1:0] record_x = {88'd0, delta_x};
    wire [RECORD-1:0] record_y = {88'd0, delta_y} << offset_y;
    wire [RECORD-1:0] record_z = {80'd0, delta_z} << offset_z;
    wire [RECORD-1:0] record_w = {80'd0, delta_w} << offset_w;

    reg [RECORD-1:0] vertex_record;

    always @(posedge gated_clk) begin
        if (advance_vertex_front) begin
            vertex_record <= record_x | record_y | record_z | record_w;
        end
    end

    // A split record goes in two chunks, and the stages in front of the
    // funnel wait for the second one.
    reg vertex_second;

    assign vertex_hold = vertex_record_valid & ~vertex_record_flush & split & ~vertex_second;

    always @(posedge gated_clk) begin
        if (clear) begin
            vertex_second <= 1'b0;
        end else if (advance_vertex && vertex_record_valid) begin
            vertex_second <= vertex_hold;
        end
    end

    wire [2*CHUNK-1:0] record_padded = {{(2*CHUNK-RECORD){1'b0}}, vertex_record};
    wire [CHUNK-1:0]   vertex_chunk = vertex_second ? record_padded[2*CHUNK-1:CHUNK] : record_padded[CHUNK-1:0];
    wire [6:0]         vertex_chunk_length = vertex_second ? chunk_second : chunk_first;

    vtc_packer_funnel #(
        .CHUNK (CHUNK),
        .DEPTH (2)
    ) u_vertex_funnel (
        .clk        (gated_clk),
        .rst        (clear),
        .advance    (advance_vertex),
        .in_valid   (vertex_record_valid),
        .in_flush   (vertex_record_flush),
        .in_data    (vertex_chunk),
        .in_length  (vertex_chunk_length),
        .word_valid (vertex_word_valid),
        .word_data  (vertex_word_data),
        .word_index (vertex_word_index),
        .word_take  (send_ready & pick_vertex)
    );

    // Triangle reads, one pair a cycle from the start cycle on, then one
    // flush token
    wire advance_triangle;
    reg  triangle_active;
    reg  triangle_flush;
    reg  [5:0] triangle_pair;

    wire triangle_go = start | triangle_active;
    wire triangle_issue = advance_triangle & (triangle_go | triangle_flush);
    wire triangle_read = advance_triangle & triangle_go;
    wire triangle_last_pair = ({1'b0, triangle_pair, 1'b0} + 8'd2) >= start_tcount;
    wire triangle_odd = triangle_last_pair & start_tcount[0];

    assign tri_rd_en = triangle_read;
    assign tri_rd_addr = {read_bank, triangle_pair};

    always @(posedge gated_clk) begin
        if (clear) begin
            triangle_active <= 1'b0;
            triangle_flush <= 1'b0;
            triangle_pair <= 6'd0;
        end else if (advance_triangle && triangle_go) begin
            triangle_active <= ~triangle_last_pair;
            triangle_flush <= triangle_last_pair;
            triangle_pair <= triangle_last_pair ? 6'd0 : triangle_pair + 6'd1;
        end else if (start) begin
            triangle_active <= 1'b1;
        end else if (advance_triangle) begin
            triangle_flush <= 1'b0;
        end
    end

    // Triangle token stages: read, pair record
    reg        triangle_read_valid;
    reg        triangle_read_odd;
    reg        triangle_read_flush;
    reg        triangle_record_valid;
    reg        triangle_record_odd;
    reg        triangle_record_flush;
    reg [35:0] triangle_record;

    always @(posedge gated_clk) begin
        if (clear) begin
            triangle_read_valid <= 1'b0;
            triangle_record_valid <= 1'b0;
        end else if (advance_triangle) begin
            triangle_read_valid <= triangle_issue;
            triangle_record_valid <= triangle_read_valid;
        end
    end

    // The odd half of the last word may still hold a triangle of an older
    // block, so it is cleared here.
    always @(posedge gated_clk) begin
        if (advance_triangle) begin
            triangle_read_odd <= triangle_odd;
            triangle_read_flush <= ~triangle_go;
            triangle_record_odd <= triangle_read_odd;
            triangle_record_flush <= triangle_read_flush;
            triangle_record[17:0] <= tri_rd_data[17:0];
            triangle_record[35:18] <= triangle_read_odd ? 18'd0 : tri_rd_data[49:32];
        end
    end

    // Behind a whole-record funnel the triangle words wait out the vertex
    // section in a queue, so their reads keep their full rate. A split
    // funnel leaves them enough cycles, and at those widths the funnel keeps
    // its one word register and no queue is built.
    localparam TRIANGLE_DEPTH = (SPLIT == 0) ? 9 : 1;

    vtc_packer_funnel #(
        .CHUNK (36),
        .DEPTH (TRIANGLE_DEPTH)
    ) u_triangle_funnel (
        .clk        (gated_clk),
        .rst        (clear),
        .advance    (advance_triangle),
        .in_valid   (triangle_record_valid),
        .in_flush   (triangle_record_flush),
        .in_data    (triangle_record),
        .in_length  (triangle_record_odd ? 7'd18 : 7'd36),
        .word_valid (triangle_word_valid),
        .word_data  (triangle_word_data),
        .word_index (triangle_word_index),
        .word_take  (send_ready & pick_triangle)
    );

endmodule
