// Transaction-level reference model of one Nechako-VTC lane
`timescale 1ns/1ps

package vtc_model_pkg;

    typedef struct {
        bit [31:0] index;
        bit [23:0] x;
        bit [23:0] y;
        bit [31:0] z;
        bit [31:0] w;
        bit        last;
    } corner_t;

    typedef struct {
        bit [5:0] slot;
        bit       is_new;
        bit       first;
        bit       unknown;
    } assignment_t;

    // The 64-triangle limit as a third corner meets it
    typedef enum int {LIMIT_OFF, LIMIT_ON, LIMIT_EITHER} limit_t;

    function automatic bit [5:0] remap_set(bit [31:0] index);
        return index[5:0] ^ index[11:6] ^ index[17:12] ^ index[23:18]
             ^ index[29:24] ^ {4'b0000, index[31:30]};
    endfunction

    function automatic int range_width(longint unsigned range);
        int width = 0;
        while (range != 0) begin
            range = range >> 1;
            width++;
        end
        return width;
    endfunction

    class block_c;
        int        lane;
        int        vcount;
        int        tcount;
        bit [23:0] vx[64];
        bit [23:0] vy[64];
        bit [31:0] vz[64];
        bit [31:0] vw[64];
        bit [17:0] tris[128];
        bit [23:0] xmin;
        bit [23:0] xmax;
        bit [23:0] ymin;
        bit [23:0] ymax;
        bit [31:0] zmin;
        bit [31:0] zmax;
        bit [31:0] wmin;
        bit [31:0] wmax;
        int        wx;
        int        wy;
        int        wz;
        int        ww;
        bit [127:0] words[$];
        longint     close_cycle;
        bit         by_limit;

        function new(int lane);
            this.lane = lane;
        endfunction

        function void add_vertex(bit [23:0] x, bit [23:0] y, bit [31:0] z, bit [31:0] w);
            if (vcount == 0 || $signed(x) < $signed(xmin)) xmin = x;
            if (vcount == 0 || $signed(x) > $signed(xmax)) xmax = x;
            if (vcount == 0 || $signed(y) < $signed(ymin)) ymin = y;
            if (vcount == 0 || $signed(y) > $signed(ymax)) ymax = y;
            if (vcount == 0 || z < zmin) zmin = z;
            if (vcount == 0 || z > zmax) zmax = z;
            if (vcount == 0 || w < wmin) wmin = w;
            if (vcount == 0 || w > wmax) wmax = w;
            vx[vcount] = x;
            vy[vcount] = y;
            vz[vcount] = z;
            vw[vcount] = w;
            vcount++;
        endfunction

        function void add_triangle(bit [5:0] s0, bit [5:0] s1, bit [5:0] s2);
            tris[tcount] = {s2, s1, s0};
            tcount++;
        endfunction

        // Fields go in bit by bit; a block is at most 76 words, so speed is no concern
        local function void put(int word_base, int bit_pos, longint unsigned value, int width);
            for (int i = 0; i < width; i++) begin
                int word = word_base + (bit_pos + i) / 128;
                while (words.size() <= word) words.push_back('0);
                words[word][(bit_pos + i) % 128] = value[i];
            end
        endfunction

        function void pack();
            longint signed x_range;
            longint signed y_range;
            int vb;
            int vertex_words;
            int triangle_words;
            int length;
            int tri_base;
            int pos;

            x_range = longint'($signed(xmax)) - longint'($signed(xmin));
            y_range = longint'($signed(ymax)) - longint'($signed(ymin));
            wx = range_width(x_range);
            wy = range_width(y_range);
            wz = range_width(longint'(zmax) - longint'(zmin));
            ww = range_width(longint'(wmax) - longint'(wmin));
            vb = wx + wy + wz + ww;
            vertex_words = (vcount * vb + 127) / 128;
            triangle_words = (tcount * 18 + 127) / 128;
            length = 2 + vertex_words + triangle_words;

            words.delete();
            for (int i = 0; i < length; i++) words.push_back('0);

            // header
            put(0, 0, vcount, 7);
            put(0, 7, tcount, 8);
            put(0, 15, length, 7);
            put(0, 22, wx, 5);
            put(0, 27, wy, 5);
            put(0, 32, wz, 6);
            put(0, 38, ww, 6);
            put(0, 44, lane, 2);
            put(0, 64, xmin, 24);
            put(0, 88, ymin, 24);
            put(1, 0, zmin, 32);
            put(1, 32, wmin, 32);

            // vertex section
            for (int v = 0; v < vcount; v++) begin
                pos = v * vb;
                put(2, pos, longint'($signed(vx[v])) - longint'($signed(xmin)), wx);
                pos += wx;
                put(2, pos, longint'($signed(vy[v])) - longint'($signed(ymin)), wy);
                pos += wy;
                put(2, pos, longint'(vz[v]) - longint'(zmin), wz);
                pos += wz;
                put(2, pos, longint'(vw[v]) - longint'(wmin), ww);
            end

            // triangle section
            tri_base = 2 + vertex_words;
            for (int t = 0; t < tcount; t++) put(tri_base, 18 * t, tris[t], 18);

            if (words.size() != length) $fatal(1, "model: packed %0d words for a length of %0d", words.size(), length);
        endfunction

        function int length();
            return words.size();
        endfunction
    endclass

    class lane_model;
        int        lane;
        bit        valid[64][2];
        bit [25:0] tag[64][2];
        bit [5:0]  slot[64][2];
        bit        older[64];
        int        used;
        int        used2;
        int        corner;
        bit [5:0]  tri_slots[3];
        block_c    open_block;
        int        corners_in_block;
        bit        in_draw;
        bit        undecided;

        function new(int lane);
            this.lane = lane;
            reset();
        endfunction

        function void reset();
            foreach (valid[s, w]) valid[s][w] = 0;
            foreach (older[s]) older[s] = 0;
            used = 0;
            used2 = 0;
            corner = 0;
            open_block = null;
            corners_in_block = 0;
            in_draw = 0;
            undecided = 0;
        endfunction

        // A lane is open while its block holds a corner; blocks close only
        // at triangle boundaries, so this also covers an open triangle.
        function bit is_open();
            return corners_in_block != 0;
        endfunction

        // With the limit in doubt at a third corner that could close at it,
        // the block stays open and undecided until resolve() is called.
        function assignment_t accept(corner_t c, output block_c closed, input limit_t limit = LIMIT_OFF);
            assignment_t result;
            bit [5:0]  set_index;
            bit [25:0] key;
            int        way;

            closed = null;
            if (undecided) $fatal(1, "model: corner accepted before the limit was resolved");
            set_index = remap_set(c.index);
            key = c.index[31:6];
            result.first = (open_block == null);
            result.unknown = 0;
            if (open_block == null) open_block = new(lane);
            corners_in_block++;

            // lookup, way 0 first
            if (valid[set_index][0] && tag[set_index][0] == key) begin
                result.slot = slot[set_index][0];
                result.is_new = 0;
            end else if (valid[set_index][1] && tag[set_index][1] == key) begin
                result.slot = slot[set_index][1];
                result.is_new = 0;
            end else begin
                if (!valid[set_index][0]) way = 0;
                else if (!valid[set_index][1]) way = 1;
                else way = older[set_index];
                result.slot = used[5:0];
                result.is_new = 1;
                valid[set_index][way] = 1;
                tag[set_index][way] = key;
                slot[set_index][way] = used[5:0];
                older[set_index] = (way == 0);
                used++;
                open_block.add_vertex(c.x, c.y, c.z, c.w);
            end

            in_draw = !(corner == 2 && c.last);
            tri_slots[corner] = result.slot;
            if (corner == 1) used2 = used;

            // close rule, judged at the third corner
            if (corner == 2) begin
                open_block.add_triangle(tri_slots[0], tri_slots[1], tri_slots[2]);
                if (used2 > 60 || open_block.tcount == 128 || c.last) begin
                    close_block(closed);
                end else if (open_block.tcount >= 64 && limit == LIMIT_ON) begin
                    open_block.by_limit = 1;
                    close_block(closed);
                end else if (open_block.tcount >= 64 && limit == LIMIT_EITHER) begin
                    undecided = 1;
                end
            end
            corner = (corner + 1) % 3;
            return result;
        endfunction

        function void resolve(bit close, output block_c closed);
            closed = null;
            if (!undecided) return;
            undecided = 0;
            if (close) begin
                open_block.by_limit = 1;
                close_block(closed);
            end
        endfunction

        local function void close_block(output block_c closed);
            open_block.pack();
            closed = open_block;
            open_block = null;
            corners_in_block = 0;
            used = 0;
            foreach (valid[s, w]) valid[s][w] = 0;
        endfunction
    endclass

    function automatic corner_t make_test_corner(bit [31:0] index);
        corner_t c;
        c.index = index;
        c.x = index[23:0];
        c.y = 0;
        c.z = 0;
        c.w = 0;
        c.last = 0;
        return c;
    endfunction

    // Worked example of the packed format: one triangle (10, 11, 12) with
    // X = 0, 1, 2, everything else equal, gives 4 words.
    function automatic bit model_self_check();
        lane_model   model;
        block_c      closed;
        assignment_t a;
        corner_t     c;
        bit          ok = 1;

        model = new(2);
        for (int i = 0; i < 3; i++) begin
            c.index = 10 + i;
            c.x = i;
            c.y = 24'h000100;
            c.z = 32'h3f000000;
            c.w = 32'h3f800000;
            c.last = (i == 2);
            a = model.accept(c, closed);
            if (a.slot != i || !a.is_new || a.first != (i == 0)) ok = 0;
        end
        if (closed == null) return 0;
        if (closed.length() != 4) ok = 0;
        if (closed.wx != 2 || closed.wy != 0 || closed.wz != 0 || closed.ww != 0) ok = 0;
        if (closed.words[0][6:0] != 3 || closed.words[0][14:7] != 1 || closed.words[0][21:15] != 4) ok = 0;
        if (closed.words[0][26:22] != 2 || closed.words[0][45:44] != 2 || closed.words[0][111:88] != 24'h000100) ok = 0;
        if (closed.words[1] != {64'd0, 32'h3f800000, 32'h3f000000}) ok = 0;
        if (closed.words[2] != 128'b100100) ok = 0;
        if (closed.words[3] != {110'd0, 6'd2, 6'd1, 6'd0}) ok = 0;

        // Back-to-back repeat, then a set of three tags (5, 68, 135 all map
        // to set 5) that evicts the older way each time
        model = new(0);
        begin
            bit [31:0] sequence_index[15] = '{0, 1, 2, 2, 1, 3, 5, 68, 135, 5, 68, 135, 135, 5, 68};
            int        expect_slot[15] = '{0, 1, 2, 2, 1, 3, 4, 5, 6, 7, 8, 9, 9, 10, 11};
            foreach (sequence_index[i]) begin
                c.index = sequence_index[i];
                c.x = 0;
                c.y = 0;
                c.z = 0;
                c.w = 0;
                c.last = 0;
                a = model.accept(c, closed);
                if (a.slot != expect_slot[i]) ok = 0;
            end
        end

        // Six indices over and over: 64 triangles with the limit on, and
        // 66 when it is in doubt at the 64th and 65th and on at the 66th
        model = new(1);
        for (int t = 0; t < 70; t++) begin
            for (int i = 0; i < 3; i++) begin
                c = make_test_corner(32'h20 + (t + 2 * i) % 6);
                a = model.accept(c, closed, LIMIT_ON);
                if ((closed != null) != (i == 2 && t == 63)) ok = 0;
            end
        end
        if (model.open_block == null || model.open_block.tcount != 6) ok = 0;
        model = new(1);
        for (int t = 0; t < 66; t++) begin
            limit_t limit = t < 63 ? LIMIT_OFF : (t < 65 ? LIMIT_EITHER : LIMIT_ON);
            for (int i = 0; i < 3; i++) begin
                c = make_test_corner(32'h20 + (t + 2 * i) % 6);
                a = model.accept(c, closed, limit);
                if (i < 2 && closed != null) ok = 0;
            end
            if ((closed != null) != (t == 65)) ok = 0;
            if (model.undecided != (t == 63 || t == 64)) ok = 0;
            if (model.undecided) begin
                model.resolve(0, closed);
                if (closed != null) ok = 0;
            end
        end
        if (model.open_block != null) ok = 0;
        return ok;
    endfunction

endpackage
