// Proof hints for vertex_delta_valid_lane1 and _lane2
// A clear sets the mutant's delta stage, so a stale token enters the vertex
// funnel in the cycle after the next start, while the funnel is empty. It
// changes nothing if it is a flush token, or a record of length 0 and value
// 0. A reset of three cycles or more leaves a flush token there. A block that
// ends leaves a data token there only if it ends before its last record has
// reached the funnel, and the count of its words below allows that only when
// every width is 0. The read data are then the block minima, so the deltas
// are 0. The first word of each label names the proof task that proves it.

// Cycles since power-up, up to 3
reg [1:0] age = 2'd0;

always @(posedge clk) begin
    if (age != 2'd3) begin
        age <= age + 2'd1;
    end
end

function [5:0] length_of;
    input [31:0] value;
    integer i;
    begin
        length_of = 6'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (value[i]) begin
                length_of = i[5:0] + 6'd1;
            end
        end
    end
endfunction

// Block of the design's packer
wire       busy = u_design.busy;
wire [3:0] setup = u_design.setup;
wire [6:0] vcount = start_vcount;
wire [7:0] tcount = start_tcount;
wire [6:0] record_bits = u_design.record_bits;
wire [6:0] width_sum = {2'd0, u_design.width_x} + {2'd0, u_design.width_y}
    + {1'b0, u_design.width_z} + {1'b0, u_design.width_w};
wire [6:0] pack_bits = PACK_WIDTH;
wire       split_due = (PACK_WIDTH < 112) && (width_sum > pack_bits);

// Vertex section: slots read, data tokens in the three stages, and the bits
// that the funnel has taken
wire v_active = u_design.vertex_active;
wire v_flush = u_design.vertex_flush;
wire v_read_data = u_design.vertex_read_valid && !u_design.vertex_read_flush;
wire v_read_gap = !u_design.vertex_read_valid && u_design.vertex_read_flush;
wire v_delta_data = u_design.vertex_delta_valid && !u_design.vertex_delta_flush;
wire v_delta_gap = !u_design.vertex_delta_valid && u_design.vertex_delta_flush;
wire v_record_data = u_design.vertex_record_valid && !u_design.vertex_record_flush;
wire v_done = !v_active && !v_flush && !u_design.vertex_read_valid
    && !u_design.vertex_delta_valid && !u_design.vertex_record_valid;

wire [6:0]  v_issued = v_active ? {1'b0, u_design.vertex_slot} : vcount;
wire [6:0]  v_tokens = {6'd0, v_read_data} + {6'd0, v_delta_data} + {6'd0, v_record_data};
wire [6:0]  v_consumed = v_issued - v_tokens;
wire [12:0] v_bits = ({6'd0, v_consumed} * {6'd0, record_bits})
    + (u_design.vertex_second ? {6'd0, u_design.chunk_first} : 13'd0);
wire [12:0] v_funnel_bits = {u_design.u_vertex_funnel.count, 7'd0} + {6'd0, u_design.u_vertex_funnel.fill};
wire [12:0] v_round = ({6'd0, vcount} * {6'd0, record_bits}) + 13'd127;
wire [5:0]  v_words = v_round[12:7];
wire        v_head = u_design.u_vertex_funnel.word_valid;
wire        v_spare = u_design.u_vertex_funnel.g_double.spare_valid;
wire [6:0]  v_queued = {6'd0, v_head} + {6'd0, v_spare};
wire [6:0]  v_due = v_done ? 7'd0 : ({1'b0, v_words} - {1'b0, u_design.u_vertex_funnel.count});
wire        v_funnel_empty = (u_design.u_vertex_funnel.fill == 7'd0) && (u_design.u_vertex_funnel.partial == 128'd0)
    && (u_design.u_vertex_funnel.count == 6'd0) && !v_head && !v_spare;

// Triangle section, the same for pairs of triangles
wire t_active = u_design.triangle_active;
wire t_flush = u_design.triangle_flush;
wire t_read_data = u_design.triangle_read_valid && !u_design.triangle_read_flush;
wire t_read_gap = !u_design.triangle_read_valid && u_design.triangle_read_flush;
wire t_record_data = u_design.triangle_record_valid && !u_design.triangle_record_flush;
wire t_done = !t_active && !t_flush && !u_design.triangle_read_valid && !u_design.triangle_record_valid;

wire [7:0]  t_pairs_wide = ({1'b0, tcount} + 9'd1) >> 1;
wire [6:0]  t_pairs = t_pairs_wide[6:0];
wire [6:0]  t_issued = t_active ? {1'b0, u_design.triangle_pair} : t_pairs;
wire [6:0]  t_tokens = {6'd0, t_read_data} + {6'd0, t_record_data};
wire [6:0]  t_consumed = t_issued - t_tokens;
wire [7:0]  t_halves_all = {t_consumed, 1'b0};
wire [7:0]  t_halves = (t_halves_all > tcount) ? tcount : t_halves_all;
wire [12:0] t_bits = {5'd0, t_halves} * 13'd18;
wire [12:0] t_funnel_bits = {u_design.u_triangle_funnel.count, 7'd0} + {6'd0, u_design.u_triangle_funnel.fill};
wire [12:0] t_round = ({5'd0, tcount} * 13'd18) + 13'd127;
wire        t_head = u_design.u_triangle_funnel.word_valid;
wire [6:0]  t_due = t_done ? 7'd0 : ({2'd0, u_design.triangle_words} - {1'b0, u_design.u_triangle_funnel.count});
wire [6:0]  t_read_index = t_issued - 7'd1;
wire [6:0]  t_record_index = t_issued - 7'd1 - {6'd0, t_read_data};
wire        t_funnel_empty = (u_design.u_triangle_funnel.fill == 7'd0) && (u_design.u_triangle_funnel.partial == 128'd0)
    && (u_design.u_triangle_funnel.count == 6'd0) && !t_head;

// Corners in the input and remap stages, in order 0, 1, 2
function [1:0] corner_after;
    input [1:0] corner;
    begin
        corner_after = (corner == 2'd2) ? 2'd0 : corner + 2'd1;
    end
endfunction

wire [1:0] corner_next = u_input.corner;
wire [1:0] corner_after_input = u_input.in_valid ? u_input.in_corner : corner_next;
wire [1:0] corner_after_r0 = u_remap.r0_valid ? u_remap.r0_corner : corner_after_input;
wire [1:0] corner_at_r1 = u_remap.r1_valid ? u_remap.r1_corner : corner_after_r0;
wire       table_empty = (u_remap.valid_way0 == 64'd0) && (u_remap.valid_way1 == 64'd0);

// Words of the block still to leave
wire [6:0] header_words = u_design.header_left ? (u_design.header_second ? 7'd1 : 7'd2) : 7'd0;
wire [6:0] words_due = {6'd0, u_design.out_valid} + header_words + v_queued + v_due + {6'd0, t_head} + t_due;

// Stale token that does no harm
wire delta_zero = (u_design.delta_x == 24'd0) && (u_design.delta_y == 24'd0)
    && (u_design.delta_z == 32'd0) && (u_design.delta_w == 32'd0);
wire record_empty = (record_bits == 7'd0) && (u_design.chunk_first == 7'd0) && !u_design.split;

always @(*) begin
    // Power-up and reset
    reset_first_cycle: assert (reset_seen == (age != 2'd0));
    reset_run_saturates: assert (reset_run <= RESET_CYCLES);
    if (age != 2'd3) begin
        reset_at_power_up: assert (rst && (reset_run == {4'd0, age}));
    end
    if (rst && (reset_run >= 6'd1)) begin
        reset_stops_block: assert (!start && !busy);
        reset_empties_remap: assert (!u_input.in_valid && !u_remap.r0_valid && !u_remap.r1_valid && !u_remap.r2_valid);
        reset_clears_table: assert ((u_remap.used == 7'd0) && table_empty && (corner_next == 2'd0));
    end
    if (rst && (reset_run >= 6'd2)) begin
        reset_read_gap: assert (u_design.vertex_read_flush);
    end
    if (rst && (reset_run >= 6'd3)) begin
        reset_delta_gap: assert (u_design.vertex_delta_flush);
    end

    // Vertex counts of the remap stage. The first corner of a block misses
    // in the empty table, and a block closes at the triangle boundary once
    // more than 60 slots are used.
    if (reset_seen) begin
        remap_corner_range: assert (corner_next != 2'd3);
        if (u_input.in_valid) begin
            remap_input_order: assert ((u_input.in_corner != 2'd3) && (corner_next == corner_after(u_input.in_corner)));
        end
        if (u_remap.r0_valid) begin
            remap_r0_order: assert ((u_remap.r0_corner != 2'd3) && (corner_after_input == corner_after(u_remap.r0_corner)));
        end
        if (u_remap.r1_valid) begin
            remap_r1_order: assert ((u_remap.r1_corner != 2'd3) && (corner_after_r0 == corner_after(u_remap.r1_corner)));
        end
        remap_used_bound: assert (u_remap.used <= 7'd61 + {5'd0, corner_at_r1});
        if (u_remap.used == 7'd0) begin
            remap_table_empty: assert (table_empty);
            remap_no_bypass: assert (!(u_remap.near_set && u_remap.r2_write));
        end
        if (u_remap.used == 7'd0 && !(rst && (reset_run < 6'd2))) begin
            remap_set_empty: assert (u_remap.set_valid == 2'd0);
        end
        if (u_remap.r2_valid && u_remap.r2_close) begin
            remap_closed_count: assert ((u_remap.r2_vcount != 7'd0) && (u_remap.r2_vcount <= 7'd64));
        end
        if (u_stage.start_wait) begin
            remap_waiting_count: assert ((u_stage.vcount_closed != 7'd0) && (u_stage.vcount_closed <= 7'd64));
        end
        if (start) begin
            remap_start_count: assert ((vcount != 7'd0) && (vcount <= 7'd64));
        end
    end

    // Counts held by the staging logic
    if (age >= 2'd1) begin
        reset_closed_triangles: assert (u_stage.tcount_closed != 8'd0 && u_stage.tcount_closed <= 8'd128);
    end
    if (age >= 2'd2) begin
        reset_packed_triangles: assert (u_stage.packed_tcount != 8'd0 && u_stage.packed_tcount <= 8'd128);
    end

    if (reset_seen) begin
        if (start || busy) begin
            idle_after_power_up: assert (age == 2'd3);
        end
        if (start) begin
            idle_at_start: assert (!busy);
        end

        // Between blocks
        if (!busy) begin
            idle_setup: assert (setup == 4'd0);
            idle_reservation: assert (!u_design.granted && !u_design.res_valid && !u_design.out_valid && !u_design.header_left);
            idle_vertex_reads: assert (!v_active && !v_flush && (u_design.vertex_slot == 6'd0));
            idle_vertex_tokens: assert (!u_design.vertex_read_valid && !u_design.vertex_delta_valid && !u_design.vertex_record_valid);
            idle_vertex_funnel: assert (!u_design.vertex_second && v_funnel_empty);
            idle_triangle_reads: assert (!t_active && !t_flush && (u_design.triangle_pair == 6'd0));
            idle_triangle_tokens: assert (!u_design.triangle_read_valid && !u_design.triangle_record_valid && t_funnel_empty);
        end

        // Grants of the writer's arbiter
        if (u_arbiter.res_grant != 4'd0) begin
            grant_settles: assert (u_arbiter.settle == 2'd2);
        end
        if (u_arbiter.res_grant[LANE]) begin
            grant_requested: assert (u_design.res_valid);
        end

        // Setup steps
        if (setup != 4'd0) begin
            setup_one_step: assert (busy && ((setup & (setup - 4'd1)) == 4'd0));
            setup_no_grant: assert (!u_design.granted && !u_design.res_valid && !v_done);
        end

        // No word has left before the grant
        if (busy && !u_design.granted) begin
            setup_nothing_sent: assert (!u_design.out_valid && u_design.header_left && !u_design.header_second);
            setup_vertex_words_held: assert (v_queued == (v_done ? {1'b0, v_words} : {1'b0, u_design.u_vertex_funnel.count}));
            setup_triangle_words_held: assert ({6'd0, t_head} == (t_done ? {2'd0, u_design.triangle_words} : {1'b0, u_design.u_triangle_funnel.count}));
        end
        if (busy && setup[0]) begin
            setup_first_funnel: assert (v_funnel_empty && !u_design.vertex_second && !u_design.vertex_record_valid);
            setup_first_vertex_read: assert (v_read_data && (v_issued == 7'd1) && !u_design.vertex_delta_valid);
            setup_first_triangle_read: assert (t_read_data && (t_issued == 7'd1) && !u_design.triangle_record_valid);
        end
        if (busy && setup[1]) begin
            setup_second_vertex_tokens: assert (v_delta_data && u_design.vertex_read_valid && !u_design.vertex_record_valid);
            setup_second_funnel: assert (v_funnel_empty && !u_design.vertex_second && (v_consumed == 7'd0));
            setup_second_vertex_read: assert (v_issued == ((vcount == 7'd1) ? 7'd1 : 7'd2));
        end
        if (busy && setup[2]) begin
            setup_third_vertex_tokens: assert (v_record_data && (v_consumed == 7'd0) && !u_design.vertex_second && v_funnel_empty);
        end

        if (busy) begin
            // Block held by the lane
            block_vertex_count: assert (vcount != 7'd0 && vcount <= 7'd64);
            block_triangle_count: assert (tcount != 8'd0 && tcount <= 8'd128);
            block_bank: assert (u_design.bank == start_bank);
            block_width_x: assert ({1'b0, u_design.width_x} == length_of({8'd0, start_xmax - start_xmin}));
            block_width_y: assert ({1'b0, u_design.width_y} == length_of({8'd0, start_ymax - start_ymin}));
            block_width_z: assert (u_design.width_z == length_of(start_zmax - start_zmin));
            block_width_w: assert (u_design.width_w == length_of(start_wmax - start_wmin));
            block_triangle_words: assert (u_design.triangle_words == t_round[11:7]);
            if (!setup[0]) begin
                block_record_bits: assert (record_bits == width_sum);
                block_split: assert (u_design.split == split_due);
                block_first_chunk: assert (u_design.chunk_first == (split_due ? pack_bits : width_sum));
                block_second_chunk: assert (u_design.chunk_second == width_sum - pack_bits);
            end
            if (setup[2]) begin
                block_product_low: assert (u_design.product_low == {4'd0, record_bits} * {7'd0, vcount[3:0]});
                block_product_high: assert (u_design.product_high == {2'd0, record_bits} * {6'd0, vcount[6:4]});
            end
            if (setup[3] || (setup == 4'd0)) begin
                block_vertex_words: assert (u_design.vertex_words == v_words);
            end
            if (setup == 4'd0) begin
                words_left_due: assert (u_design.words_left == words_due);
                words_one_reservation: assert (u_design.res_valid != u_design.granted);
            end

            // Vertex tokens in order: data, one flush token, then gaps
            vertex_read_stage: assert (u_design.vertex_read_valid || u_design.vertex_read_flush);
            if (v_flush) begin
                vertex_flush_after_reads: assert (!v_active);
            end
            if (u_design.vertex_read_flush) begin
                vertex_read_end: assert (!v_active && !v_flush);
            end
            if (!setup[0]) begin
                vertex_delta_stage: assert (u_design.vertex_delta_valid || u_design.vertex_delta_flush);
                if (u_design.vertex_delta_flush) begin
                    vertex_delta_end: assert (v_read_gap);
                end
            end
            if (!setup[0] && !setup[1]) begin
                vertex_record_stage: assert (u_design.vertex_record_valid || u_design.vertex_record_flush);
                if (u_design.vertex_record_flush) begin
                    vertex_record_end: assert (v_delta_gap);
                end
            end
            if (v_read_data) begin
                vertex_read_before_flush: assert (v_active || v_flush);
            end
            if (v_delta_data) begin
                vertex_delta_before_flush: assert (u_design.vertex_read_valid || v_active || v_flush);
            end
            if (v_record_data) begin
                vertex_record_before_flush: assert (u_design.vertex_delta_valid || u_design.vertex_read_valid || v_active || v_flush);
            end
            if (v_active) begin
                vertex_slot_in_block: assert ({1'b0, u_design.vertex_slot} < vcount);
            end else begin
                vertex_slot_rewound: assert (u_design.vertex_slot == 6'd0);
            end
            vertex_tokens_issued: assert (v_tokens <= v_issued);
            if (!v_done) begin
                vertex_bits_taken: assert (v_funnel_bits == v_bits);
            end
            if (u_design.vertex_second) begin
                vertex_second_chunk: assert (v_record_data && u_design.split);
            end
            if (v_spare) begin
                vertex_spare_word: assert (v_head);
            end

            // Triangle tokens, the same
            triangle_read_stage: assert (u_design.triangle_read_valid || u_design.triangle_read_flush);
            if (t_flush) begin
                triangle_flush_after_reads: assert (!t_active);
            end
            if (u_design.triangle_read_flush) begin
                triangle_read_end: assert (!t_active && !t_flush);
            end
            if (!setup[0]) begin
                triangle_record_stage: assert (u_design.triangle_record_valid || u_design.triangle_record_flush);
                if (u_design.triangle_record_flush) begin
                    triangle_record_end: assert (t_read_gap);
                end
            end
            if (t_read_data) begin
                triangle_read_before_flush: assert (t_active || t_flush);
            end
            if (t_record_data) begin
                triangle_record_before_flush: assert (u_design.triangle_read_valid || t_active || t_flush);
            end
            if (t_active) begin
                triangle_pair_in_block: assert ({1'b0, u_design.triangle_pair} < t_pairs);
            end else begin
                triangle_pair_rewound: assert (u_design.triangle_pair == 6'd0);
            end
            triangle_tokens_issued: assert (t_tokens <= t_issued);
            if (t_read_data) begin
                triangle_read_odd: assert (u_design.triangle_read_odd == ((t_read_index == t_pairs - 7'd1) && tcount[0]));
            end
            if (t_record_data) begin
                triangle_record_odd: assert (u_design.triangle_record_odd == ((t_record_index == t_pairs - 7'd1) && tcount[0]));
            end
            if (!t_done) begin
                triangle_bits_taken: assert (t_funnel_bits == t_bits);
            end

            // Read data of the tokens
            if (v_read_data) begin
                vertex_read_in_block: assert (xy_read_in_block && zw_read_in_block);
            end
            if (v_delta_data) begin
                vertex_delta_x: assert ((start_xmax != start_xmin) || (u_design.delta_x == 24'd0));
                vertex_delta_y: assert ((start_ymax != start_ymin) || (u_design.delta_y == 24'd0));
                vertex_delta_z: assert ((start_zmax != start_zmin) || (u_design.delta_z == 32'd0));
                vertex_delta_w: assert ((start_wmax != start_wmin) || (u_design.delta_w == 32'd0));
            end
        end

        // The mutant's extra token
        if (u_mutant.vertex_delta_valid != u_design.vertex_delta_valid) begin
            mutant_delta_between_blocks: assert (u_mutant.vertex_delta_valid && !busy);
            mutant_delta_harmless: assert ((rst && (reset_run < 6'd3)) || u_design.vertex_delta_flush || (record_empty && delta_zero));
        end
        if (u_mutant.vertex_record_valid != u_design.vertex_record_valid) begin
            mutant_record_after_start: assert (u_mutant.vertex_record_valid && busy && setup[0]);
            mutant_record_harmless: assert (u_design.vertex_record_flush || (record_empty && (u_design.vertex_record == 112'd0)));
        end
    end
end
