// Packer funnel: places each chunk at the fill offset of a 128-bit
// accumulator and queues every word as it fills. A chunk may spill over the
// word end, and the spill starts the next word. A flush token queues the last
// partial word, zero-padded, and rewinds the section.
module vtc_packer_funnel #(
    parameter CHUNK = 128,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    output wire             advance,
    input  wire             in_valid,
    input  wire             in_flush,
    input  wire [CHUNK-1:0] in_data,
    input  wire [6:0]       in_length,
    output reg              word_valid,
    output reg  [127:0]     word_data,
    output reg  [5:0]       word_index,
    input  wire             word_take
);

    reg [6:0]   fill;
    reg [127:0] partial;
    reg [5:0]   count;

    // Place the chunk
    wire [CHUNK-1:0] chunk = in_flush ? {CHUNK{1'b0}} : in_data;
    wire [255:0]     placed = {{(256-CHUNK){1'b0}}, chunk} << fill;
    wire [127:0]     merged = partial | placed[127:0];
    wire [127:0]     spill = placed[255:128];
    wire [7:0]       fill_sum = {1'b0, fill} + {1'b0, in_length};
    wire             emit = in_flush ? (fill != 7'd0) : fill_sum[7];
    wire             push = advance & in_valid & emit;

    // Accumulator
    always @(posedge clk) begin
        if (rst) begin
            fill <= 7'd0;
            partial <= 128'd0;
            count <= 6'd0;
        end else if (advance && in_valid) begin
            fill <= in_flush ? 7'd0 : fill_sum[6:0];
            partial <= emit ? spill : merged;
            count <= in_flush ? 6'd0 : count + {5'd0, emit};
        end
    end

    generate
        if (DEPTH == 1) begin : g_single

            // One word register
            assign advance = ~word_valid | word_take;

            always @(posedge clk) begin
                if (rst) begin
                    word_valid <= 1'b0;
                end else if (advance) begin
                    word_valid <= in_valid & emit;
                end
            end

            always @(posedge clk) begin
                if (push) begin
                    word_data <= merged;
                    word_index <= count;
                end
            end

        end else if (DEPTH == 2) begin : g_double

            // Word register with one spare entry behind it, so that a word
            // held back for a cycle does not stop the funnel
            reg         spare_valid;
            reg [127:0] spare_data;
            reg [5:0]   spare_index;

            wire head_load = word_take ? 1'b1 : ~word_valid;
            wire head_from_spare = word_take & spare_valid;

            assign advance = ~spare_valid | word_take;

            always @(posedge clk) begin
                if (rst) begin
                    word_valid <= 1'b0;
                    spare_valid <= 1'b0;
                end else begin
                    if (head_load) begin
                        word_valid <= head_from_spare | push;
                    end
                    if (head_from_spare) begin
                        spare_valid <= push;
                    end else if (!head_load && push) begin
                        spare_valid <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (head_from_spare) begin
                    word_data <= spare_data;
                    word_index <= spare_index;
                end else if (head_load && push) begin
                    word_data <= merged;
                    word_index <= count;
                end
                if (push && (head_from_spare || !head_load)) begin
                    spare_data <= merged;
                    spare_index <= count;
                end
            end

        end else begin : g_queue

            // Ring of DEPTH - 1 words, rounded up to a power of two so that
            // the pointers wrap freely, ahead of the word register. Every
            // word goes through the ring, so its write enables do not hang on
            // word_take, and the funnel stops only when the ring is full.
            // Words leave in order, so the head's index is the count taken.
            localparam POINTER = $clog2(DEPTH - 1);

            reg [127:0]       ring_data [0:(1<<POINTER)-1];
            reg [POINTER-1:0] ring_write;
            reg [POINTER-1:0] ring_read;
            reg [POINTER:0]   ring_count;

            wire ring_empty = (ring_count == {(POINTER+1){1'b0}});
            wire ring_full = ring_count[POINTER];
            wire head_load = word_take | ~word_valid;
            wire head_from_ring = head_load & ~ring_empty;

            assign advance = ~ring_full;

            always @(posedge clk) begin
                if (rst) begin
                    word_valid <= 1'b0;
                    word_index <= 6'd0;
                    ring_write <= {POINTER{1'b0}};
                    ring_read <= {POINTER{1'b0}};
                    ring_count <= {(POINTER+1){1'b0}};
                end else begin
                    if (head_load) begin
                        word_valid <= ~ring_empty;
                    end
                    if (word_take) begin
                        word_index <= word_index + 6'd1;
                    end
                    if (push) begin
                        ring_write <= ring_write + 1'b1;
                    end
                    if (head_from_ring) begin
                        ring_read <= ring_read + 1'b1;
                    end
                    if (push && !head_from_ring) begin
                        ring_count <= ring_count + 1'b1;
                    end else if (head_from_ring && !push) begin
                        ring_count <= ring_count - 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (head_from_ring) begin
                    word_data <= ring_data[ring_read];
                end
                if (push) begin
                    ring_data[ring_write] <= merged;
                end
            end

        end
    endgenerate

endmodule
