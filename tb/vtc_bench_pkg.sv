// Scoreboard, stimulus and software view of the registers for nechako_tb
`timescale 1ns/1ps

package vtc_bench_pkg;

    import vtc_model_pkg::*;

    localparam bit [7:0] CTRL = 8'h00;
    localparam bit [7:0] STATUS = 8'h04;
    localparam bit [7:0] BASE_LO = 8'h08;
    localparam bit [7:0] BASE_HI = 8'h0C;
    localparam bit [7:0] SIZE = 8'h10;
    localparam bit [7:0] POINTER_LO = 8'h14;
    localparam bit [7:0] POINTER_HI = 8'h18;
    localparam bit [7:0] BLOCKS = 8'h1C;
    localparam bit [7:0] CORNERS = 8'h20;
    localparam bit [7:0] VERTICES = 8'h24;
    localparam bit [7:0] IRQ_ENABLE = 8'h28;

    localparam int CTRL_ENABLE = 0;
    localparam int CTRL_TRI64 = 2;

    localparam int STATUS_CORE_RESET = 0;
    localparam int STATUS_REGION_FULL = 1;
    localparam int STATUS_AXI_ERROR = 2;
    localparam int STATUS_IDLE = 3;

    typedef struct {
        bit [39:0] addr;
        int        beats;
        bit [1:0]  resp;
        longint    due;
    } burst_t;

    // A change of TRI64 as the bench judges it, in clk edges. A third corner
    // accepted at edge A is judged by the old value up to close_old_until and
    // by the new one from close_new_from. The lanes' admission takes the value
    // of the state after edge E, old up to admit_old_until and new from
    // admit_new_from. In between, either value may apply.
    typedef struct {
        longint close_old_until;
        longint close_new_from;
        longint admit_old_until;
        longint admit_new_from;
        bit     value;
    } limit_change_t;

    // The lanes' other staging bank and the block in it, as the ports show it
    class bank_use;
        longint close_edge;
        int     length;
        longint fit_edge = -1;
        longint free_edge = -1;
    endclass

    typedef enum int {BANK_FREE, BANK_BUSY, BANK_UNKNOWN} bank_state_t;

    // A close, with the lane's count of third corners up to it (-1 unknown)
    typedef struct {
        longint accepted;
        longint thirds;
    } close_mark_t;

    // The admission check looks this many cycles back, so that closes in
    // doubt have been settled and descriptors have come in
    localparam int ADMISSION_LAG = 80;

    function automatic bit [31:0] mix(bit [31:0] value);
        value ^= value >> 16;
        value *= 32'h7feb352d;
        value ^= value >> 15;
        value *= 32'h846ca68b;
        value ^= value >> 16;
        return value;
    endfunction

    function automatic bit core_register(bit [7:0] address);
        return address == STATUS || address == POINTER_LO || address == POINTER_HI
            || address == BLOCKS || address == CORNERS || address == VERTICES;
    endfunction

    class bench_state;
        string       test_name = "workload";
        int          errors = 0;
        longint      cycle = 0;
        bit [31:0]   random_state = 32'h1234_5678;

        // software view of the registers
        bit          enable_reg = 0;
        bit          tri64_reg = 0;
        bit [1:0]    irq_enable_reg = 2'b11;
        bit [39:0]   base_reg = '0;
        bit [31:0]   size_reg = '0;
        bit [31:0]   core_size = '0;
        bit          pointer_known = 0;
        // one bit wider than an address, so a region that ends at 2^40 stays full
        bit [40:0]   expect_pointer = '0;
        bit [39:0]   region_base = '0;
        bit          enable_rule = 0;
        bit          draining [4];
        int          apb_max_waits = 0;

        // the triangle limit and corners held behind a close in doubt
        limit_change_t limit_changes [$];
        corner_t     held [4][$];
        longint      held_cycle [4][$];
        longint      undecided_cycle [4];
        int          port_corner [4];
        bit          port_in_draw [4];
        int          limit_blocks = 0;
        int          either_closed = 0;
        int          either_open = 0;
        int          longest_limit_block = 0;

        // clocks in ps, for the crossing of TRI64
        longint      clk_ps = 909;
        longint      clk_high_ps = 454;
        longint      pclk_ps = 10020;
        longint      write_edge_ps = 0;

        // vtxN_ready against the admission hold of the limit, per lane and cycle
        bit          ready_seen [4][longint];
        bit          exact_seen [4][longint];
        longint      thirds_seen [4][longint];
        longint      lasts_seen [4][longint];
        int          corner_seen [4][longint];
        longint      thirds_total [4];
        longint      lasts_total [4];
        close_mark_t close_marks [4][$];
        bank_use     banks [4][$];
        int          banks_described [4];
        bit          admission_exact [4];
        longint      admission_from = 0;
        longint      offer_from [4];
        longint      last_accept [4];
        longint      room_changed = 0;
        longint      room_before = -1;
        longint      room_grace_bytes = 0;
        longint      room_grace_until = -1;
        int          holds_checked = 0;
        int          exact_checked = 0;
        int          exact_near_limit = 0;

        // interrupt sources that a run holds steady: -1 unknown, else the level
        int          irq_region_known = -1;
        int          irq_error_known = -1;

        // lanes
        corner_t     stream [4][$];
        lane_model   model [4];
        assignment_t slot_expect [4][$];
        longint      slot_accepted [4][$];
        longint      slot_deadline [4];
        longint      slot_last_transfer [4];
        block_c      block_expect [4][$];
        int          gap_pct [4];
        int          slot_ready_pct [4];
        int          desc_ready_pct = 100;
        int          aw_ready_pct = 100;
        int          w_ready_pct = 100;
        int          b_delay_max = 0;
        int          error_every = 0;
        bit          aw_after_w = 0;
        bit          w_after_aw = 0;
        bit          irq_must_stay_low = 0;

        longint      corners_total = 0;
        longint      vertices_total = 0;
        longint      blocks_total = 0;
        longint      lane_accepted [4];
        bit          record_blocks = 0;
        bit [127:0]  recorded_words [4][$];
        int          drain_measure_lane = -1;
        longint      drain_cycles = -1;

        // AXI slave and memory image
        bit [39:0]   aw_addr_q [$];
        bit [7:0]    aw_len_q [$];
        bit [127:0]  w_data_q [$];
        longint      w_cycle_q [$];
        int          w_burst_beats_q [$];
        int          w_open_beats = 0;
        burst_t      b_queue [$];
        int          bursts_total = 0;
        bit [127:0]  memory [bit [39:0]];
        byte         memory_state [bit [39:0]];    // 1 written, 2 OKAY response, 3 error response
        longint      beat_cycle [bit [39:0]];
        bit [39:0]   beat_burst_addr [bit [39:0]];
        int          beat_burst_beats [bit [39:0]];

        function new();
            for (int lane = 0; lane < 4; lane++) begin
                model[lane] = new(lane);
                slot_deadline[lane] = 0;
                slot_last_transfer[lane] = 0;
                gap_pct[lane] = 0;
                slot_ready_pct[lane] = 100;
                lane_accepted[lane] = 0;
                draining[lane] = 0;
                port_corner[lane] = 0;
                port_in_draw[lane] = 0;
                thirds_total[lane] = 0;
                lasts_total[lane] = 0;
                banks_described[lane] = 0;
                admission_exact[lane] = 0;
                offer_from[lane] = 0;
                last_accept[lane] = -1;
            end
        endfunction

        function void fail(string message);
            errors++;
            $display("ERROR %s at cycle %0d: %s", test_name, cycle, message);
            if (errors >= 20) begin
                $display("BENCH FAIL (stopped after %0d errors)", errors);
                $error("test %s failed", test_name);
                $finish;
            end
        endfunction

        // our own generator, so that both simulators draw alike
        function bit [31:0] rand32();
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            return random_state;
        endfunction

        function int rand_range(int low, int high);
            return low + int'(rand32() % (high - low + 1));
        endfunction

        function bit chance(int percent);
            return (rand32() % 100) < percent;
        endfunction

        function void set_readies(int slot_pct, int desc_pct, int aw_pct, int w_pct, int b_delay, int gap);
            for (int lane = 0; lane < 4; lane++) begin
                slot_ready_pct[lane] = slot_pct;
                gap_pct[lane] = gap;
            end
            desc_ready_pct = desc_pct;
            aw_ready_pct = aw_pct;
            w_ready_pct = w_pct;
            b_delay_max = b_delay;
        endfunction

        // --------------------------------------------------------------
        // resets and registers

        function void clear_memory();
            memory.delete();
            memory_state.delete();
            beat_cycle.delete();
            beat_burst_addr.delete();
            beat_burst_beats.delete();
        endfunction

        // The geometry pipes, consumers and AXI slave are reset with the core
        function void core_reset();
            for (int lane = 0; lane < 4; lane++) begin
                stream[lane].delete();
                model[lane].reset();
                slot_expect[lane].delete();
                slot_accepted[lane].delete();
                block_expect[lane].delete();
                slot_last_transfer[lane] = 0;
                held[lane].delete();
                held_cycle[lane].delete();
                port_corner[lane] = 0;
                port_in_draw[lane] = 0;
                thirds_total[lane] = 0;
                lasts_total[lane] = 0;
                close_marks[lane].delete();
                banks[lane].delete();
                banks_described[lane] = 0;
            end
            // both banks are free after the reset, and the cycles before it
            // are not checked
            admission_from = cycle + 8;
            aw_addr_q.delete();
            aw_len_q.delete();
            w_data_q.delete();
            w_cycle_q.delete();
            w_burst_beats_q.delete();
            w_open_beats = 0;
            b_queue.delete();
            clear_memory();
            corners_total = 0;
            vertices_total = 0;
            blocks_total = 0;
            pointer_known = enable_reg;
            expect_pointer = base_reg;
            region_base = base_reg;
            core_size = size_reg;
        endfunction

        function void apb_reset();
            if (tri64_reg) limit_change(0, now_ps(), 1);
            enable_reg = 0;
            tri64_reg = 0;
            irq_enable_reg = 2'b11;
            base_reg = '0;
            size_reg = '0;
        endfunction

        // --------------------------------------------------------------
        // triangle limit

        // $realtime goes through a variable: Verilator 5.046 truncates it to
        // whole ns when it is multiplied in place
        function longint now_ps();
            real now = $realtime;
            return longint'(now * 1000.0);
        endfunction

        function longint edge_ps(longint number);
            return number * clk_ps - clk_high_ps;
        endfunction

        // the first clk edge at or after a time, and the first after it
        function longint edge_from(longint time_ps);
            return (time_ps + clk_high_ps + clk_ps - 1) / clk_ps;
        endfunction

        function longint edge_after(longint time_ps);
            return (time_ps + clk_high_ps) / clk_ps + 1;
        endfunction

        // The window of one change, from the interface document's crossing
        // table. The lanes take the new value at some edge up to the latest
        // figure. A third corner is judged in R1, two edges after it is
        // accepted, so it sees the new value for certain once the cycle after
        // that edge ends past the latest figure. Up to one pclk cycle after
        // the completing edge (after presetn, up to its fall) a third corner
        // is judged by the old value.
        function void limit_change(bit value, longint origin_ps, bit after_presetn);
            limit_change_t change;
            longint        earliest_ps = origin_ps + (after_presetn ? 2 : 1) * pclk_ps + 3 * clk_ps;
            longint        latest_ps = origin_ps + (after_presetn ? 4 : 1) * pclk_ps;
            int            close_clk = (value && !after_presetn) ? 8 : 5;
            change.value = value;
            change.close_old_until = edge_after(after_presetn ? origin_ps : origin_ps + pclk_ps) - 1;
            change.close_new_from = edge_after(latest_ps + close_clk * clk_ps) - 3;
            change.admit_old_until = edge_from(earliest_ps) - 1;
            change.admit_new_from = edge_after(latest_ps + 5 * clk_ps) - 1;
            limit_changes.push_back(change);
        endfunction

        // The close rule for a third corner accepted at a given edge
        function limit_t limit_at(longint accepted);
            bit value = 0;
            bit either = 0;
            foreach (limit_changes[i]) begin
                if (accepted <= limit_changes[i].close_old_until) break;
                if (accepted < limit_changes[i].close_new_from && limit_changes[i].value != value) either = 1;
                value = limit_changes[i].value;
            end
            if (either) return LIMIT_EITHER;
            return value ? LIMIT_ON : LIMIT_OFF;
        endfunction

        // The lanes' admission in the state after a given edge
        function limit_t admission_at(longint state_edge);
            bit value = 0;
            bit either = 0;
            foreach (limit_changes[i]) begin
                if (state_edge <= limit_changes[i].admit_old_until) break;
                if (state_edge < limit_changes[i].admit_new_from && limit_changes[i].value != value) either = 1;
                value = limit_changes[i].value;
            end
            if (either) return LIMIT_EITHER;
            return value ? LIMIT_ON : LIMIT_OFF;
        endfunction

        // One corner through the model, in acceptance order
        function assignment_t model_step(int lane, corner_t taken, longint at);
            assignment_t result;
            block_c      closed;
            result = model[lane].accept(taken, closed, limit_at(at));
            if (closed != null) close_expected(lane, closed, at);
            if (model[lane].undecided) undecided_cycle[lane] = at;
            if (result.is_new) vertices_total++;
            return result;
        endfunction

        function void close_expected(int lane, block_c closed, longint at);
            bank_use bank = new();
            closed.close_cycle = at;
            block_expect[lane].push_back(closed);
            if (at == cycle) close_marks[lane].push_back('{at, thirds_total[lane]});
            else close_marks[lane].push_back('{at, thirds_seen[lane].exists(at) ? thirds_seen[lane][at] : -1});
            if (close_marks[lane].size() > 64) void'(close_marks[lane].pop_front());

            // A block settled late may have had room since its close
            bank.close_edge = at;
            bank.length = closed.length();
            if (room_bytes() >= 16 * bank.length || room_changed >= at) bank.fit_edge = at;
            banks[lane].push_back(bank);
            if (closed.by_limit) begin
                limit_blocks++;
                if (closed.tcount > longest_limit_block) longest_limit_block = closed.tcount;
            end
        endfunction

        // The lane's own outputs settle a close in doubt: the first flag of
        // the next assignment, or a descriptor that only that close explains.
        // The held corners then go through the model in order.
        function void settle(int lane, bit close);
            block_c closed;
            int     position;
            model[lane].resolve(close, closed);
            if (closed != null) begin
                close_expected(lane, closed, undecided_cycle[lane]);
                either_closed++;
            end else begin
                either_open++;
            end
            position = slot_expect[lane].size() - held[lane].size();
            while (held[lane].size() != 0 && !model[lane].undecided) begin
                corner_t taken = held[lane].pop_front();
                longint  at = held_cycle[lane].pop_front();
                slot_expect[lane][position] = model_step(lane, taken, at);
                position++;
            end
        endfunction

        function void apb_completed(bit write, bit [7:0] address, bit [31:0] data, bit [31:0] read_data, int waits, bit in_window);
            if (waits > apb_max_waits) apb_max_waits = waits;
            // An access offered while presetn is being released waits for the end of the reset
            if (in_window) begin
                if (waits > 16) fail($sformatf("APB access to %h offered at the end of presetn took %0d wait cycles", address, waits));
            end else if (write) begin
                if (waits > 11) fail($sformatf("APB write of %h took %0d wait cycles, limit 12 cycles", address, waits));
                if (address == IRQ_ENABLE && waits != 0) fail($sformatf("APB write of IRQ_ENABLE took %0d wait cycles, expected none", waits));
            end else if (!core_register(address)) begin
                if (waits != 0) fail($sformatf("APB read of %h took %0d wait cycles, expected none", address, waits));
            end else if (waits > 23) begin
                fail($sformatf("APB read of %h took %0d wait cycles, limit 24 cycles", address, waits));
            end

            if (write && (address == SIZE || address == CTRL)) room_write();
            if (write) begin
                case (address)
                    CTRL: begin
                        if (data[0] && !enable_reg) begin
                            // the pointer reloads, so earlier blocks may be overwritten
                            clear_memory();
                            pointer_known = 1;
                            expect_pointer = base_reg;
                            region_base = base_reg;
                            core_size = size_reg;
                            enable_rule = 0;
                            for (int lane = 0; lane < 4; lane++) draining[lane] = 0;
                        end
                        enable_reg = data[CTRL_ENABLE];
                        if (data[CTRL_TRI64] != tri64_reg) limit_change(data[CTRL_TRI64], write_edge_ps, 0);
                        tri64_reg = data[CTRL_TRI64];
                    end
                    IRQ_ENABLE: irq_enable_reg = data[1:0];
                    BASE_LO: base_reg[31:4] = data[31:4];
                    BASE_HI: base_reg[39:32] = data[7:0];
                    // a new SIZE moves the region end at once only while enabled
                    SIZE: begin
                        size_reg = {data[31:4], 4'b0000};
                        if (enable_reg) core_size = size_reg;
                    end
                    default: ;
                endcase
            end else if (!core_register(address)) begin
                bit [31:0] wanted;
                case (address)
                    CTRL: wanted = {29'd0, tri64_reg, 1'b0, enable_reg};
                    IRQ_ENABLE: wanted = {30'd0, irq_enable_reg};
                    BASE_LO: wanted = {base_reg[31:4], 4'b0000};
                    BASE_HI: wanted = {24'd0, base_reg[39:32]};
                    SIZE: wanted = size_reg;
                    default: wanted = '0;
                endcase
                if (read_data != wanted) fail($sformatf("APB read of %h gave %h, expected %h", address, read_data, wanted));
            end
        endfunction

        // --------------------------------------------------------------
        // admission under the triangle limit

        // Room in the region as the core may see it. A write of SIZE or of
        // the enable reaches the core a crossing later, so the room from
        // before the write counts until then if it was larger.
        function longint room_bytes();
            longint room = longint'(region_base) + longint'(core_size) - longint'(expect_pointer);
            if (!pointer_known) return 64'h7fff_ffff_ffff;
            if (cycle <= room_grace_until && room_grace_bytes > room) return room_grace_bytes;
            return room;
        endfunction

        function void room_write();
            room_grace_bytes = room_bytes();
            room_grace_until = edge_after(write_edge_ps + pclk_ps + 5 * clk_ps);
        endfunction

        // Once a cycle, after the transfers of the edge just passed: record
        // each lane's ready and counts, follow the room for each block that
        // waits in a bank, and check the cycle ADMISSION_LAG back.
        function void admission_step(bit [3:0] ready);
            longint room = room_bytes();
            if (room != room_before) room_changed = cycle;
            room_before = room;
            for (int lane = 0; lane < 4; lane++) begin
                ready_seen[lane][cycle] = ready[lane];
                exact_seen[lane][cycle] = admission_exact[lane];
                thirds_seen[lane][cycle] = thirds_total[lane];
                lasts_seen[lane][cycle] = lasts_total[lane];
                corner_seen[lane][cycle] = port_corner[lane];
                for (int i = 0; i < banks[lane].size(); i++)
                    if (banks[lane][i].fit_edge < 0 && room >= 16 * banks[lane][i].length) banks[lane][i].fit_edge = cycle;
                while (banks[lane].size() > 64 && banks_described[lane] > 0) begin
                    void'(banks[lane].pop_front());
                    banks_described[lane]--;
                end
                check_admission(lane, cycle - ADMISSION_LAG);
                ready_seen[lane].delete(cycle - 4096);
                exact_seen[lane].delete(cycle - 4096);
                thirds_seen[lane].delete(cycle - 4096);
                lasts_seen[lane].delete(cycle - 4096);
                corner_seen[lane].delete(cycle - 4096);
            end
        endfunction

        // The other staging bank in the state after an edge. It holds the
        // lane's last block from the fourth edge after the block's closing
        // corner until the packer lets it go. That is busy for certain while
        // the region has had no room for the block, and free for certain
        // from the block's last W beat.
        function bank_state_t other_bank(int lane, longint state_edge);
            for (int i = banks[lane].size() - 1; i >= 0; i--) begin
                if (banks[lane][i].close_edge + 4 <= state_edge) begin
                    if (banks[lane][i].free_edge >= 0 && state_edge >= banks[lane][i].free_edge) return BANK_FREE;
                    if (banks[lane][i].fit_edge < 0 || state_edge < banks[lane][i].fit_edge) return BANK_BUSY;
                    return BANK_UNKNOWN;
                end
            end
            return BANK_FREE;
        endfunction

        // vtxN_ready after edge m against the hold of the limit, which the
        // state after edge m - 1 decides. The triangles are those whose third
        // corner was accepted at edge m - 4 or before, since the last close
        // up to then. In a phase that the run marks exact, nothing else may
        // hold the ready away from a close or a draw end.
        function void check_admission(int lane, longint m);
            limit_t      rule;
            bank_state_t bank;
            longint      closed_thirds = 0;
            longint      latest_close = -1;
            longint      tris;
            int          position;
            bit          ready;
            bit          hold_certain;
            bit          hold_possible;

            if (m - 9 < admission_from || !ready_seen[lane].exists(m - 9)) return;
            if (model[lane].undecided && undecided_cycle[lane] <= m) return;
            for (int i = 0; i < close_marks[lane].size(); i++) begin
                if (close_marks[lane][i].accepted <= m - 4) closed_thirds = close_marks[lane][i].thirds;
                if (close_marks[lane][i].accepted <= m) latest_close = close_marks[lane][i].accepted;
            end
            if (closed_thirds < 0) return;

            tris = thirds_seen[lane][m - 4] - closed_thirds;
            position = corner_seen[lane][m - 1];
            bank = other_bank(lane, m - 1);
            rule = admission_at(m - 1);
            ready = ready_seen[lane][m];
            hold_certain = rule == LIMIT_ON && tris >= 62 && position != 1 && bank == BANK_BUSY;
            hold_possible = rule != LIMIT_OFF && tris >= 62 && position != 1 && bank != BANK_FREE;

            if (hold_certain) begin
                holds_checked++;
                if (ready)
                    fail($sformatf("lane %0d: vtx_ready high after edge %0d against the triangle limit (%0d triangles, corner %0d next, other bank busy)",
                                   lane, m, tris, position));
            end
            if (exact_seen[lane][m] && !hold_possible && tris >= 2 && latest_close < m - 8 && lasts_seen[lane][m] == lasts_seen[lane][m - 9]) begin
                exact_checked++;
                if (tris >= 60 && tris < 62 && rule == LIMIT_ON && bank == BANK_BUSY) exact_near_limit++;
                if (!ready)
                    fail($sformatf("lane %0d: vtx_ready low after edge %0d with nothing to hold it (%0d triangles, corner %0d next, TRI64 %s, other bank %s)",
                                   lane, m, tris, position, rule.name(), bank.name()));
            end
        endfunction

        // --------------------------------------------------------------
        // slot streams, with the 7-cycle limit

        function void take_slot(int lane, bit [5:0] id, bit is_new, bit first);
            assignment_t wanted;
            longint      accepted;
            if (slot_expect[lane].size() == 0) begin
                fail($sformatf("slot %0d: assignment with no accepted corner waiting", lane));
                return;
            end
            if (slot_expect[lane][0].unknown) settle(lane, first);
            wanted = slot_expect[lane].pop_front();
            accepted = slot_accepted[lane].pop_front();
            if (id != wanted.slot || is_new != wanted.is_new || first != wanted.first)
                fail($sformatf("slot %0d: {id %0d, new %0d, first %0d}, model {%0d, %0d, %0d} (corner of cycle %0d)", lane,
                               id, is_new, first, wanted.slot, wanted.is_new, wanted.first, accepted));
            if (cycle > slot_deadline[lane])
                fail($sformatf("slot %0d: assignment of the corner of cycle %0d left at %0d, limit %0d", lane, accepted, cycle, slot_deadline[lane]));
            slot_last_transfer[lane] = cycle;
            if (slot_accepted[lane].size() != 0)
                slot_deadline[lane] = (slot_accepted[lane][0] + 7 > cycle + 1) ? slot_accepted[lane][0] + 7 : cycle + 1;
        endfunction

        // A cycle without a transfer; a low ready while an assignment waits moves the limit by one
        function void slot_waits(int lane, bit ready);
            if (slot_expect[lane].size() == 0) return;
            if (!ready) slot_deadline[lane]++;
            if (cycle >= slot_deadline[lane]) begin
                fail($sformatf("slot %0d: assignment of the corner of cycle %0d not out by cycle %0d", lane, slot_accepted[lane][0], cycle));
                slot_deadline[lane] = 64'h7fff_ffff_ffff;
            end
        endfunction

        // --------------------------------------------------------------
        // vertex streams

        function void take_corner(int lane);
            corner_t     taken;
            assignment_t result;
            if (stream[lane].size() == 0) begin
                fail($sformatf("lane %0d: handshake with nothing offered", lane));
                return;
            end
            taken = stream[lane].pop_front();
            if (enable_rule && !draining[lane])
                fail($sformatf("lane %0d accepted a corner with the enable at 0 and no draw to finish", lane));
            if (draining[lane] && port_corner[lane] == 2 && taken.last) draining[lane] = 0;
            port_in_draw[lane] = !(port_corner[lane] == 2 && taken.last);
            if (port_corner[lane] == 2) thirds_total[lane]++;
            if (port_corner[lane] == 2 && taken.last) lasts_total[lane]++;
            last_accept[lane] = cycle;
            port_corner[lane] = (port_corner[lane] + 1) % 3;
            if (model[lane].undecided) begin
                held[lane].push_back(taken);
                held_cycle[lane].push_back(cycle);
                result.unknown = 1;
            end else begin
                result = model_step(lane, taken, cycle);
            end
            slot_expect[lane].push_back(result);
            slot_accepted[lane].push_back(cycle);
            if (slot_expect[lane].size() == 1)
                slot_deadline[lane] = (cycle + 7 > slot_last_transfer[lane] + 1) ? cycle + 7 : slot_last_transfer[lane] + 1;
            corners_total++;
            lane_accepted[lane]++;
        endfunction

        // --------------------------------------------------------------
        // AXI slave

        function void take_aw(bit [39:0] addr, bit [7:0] len);
            aw_addr_q.push_back(addr);
            aw_len_q.push_back(len);
        endfunction

        function void take_w(bit [127:0] data, bit last);
            w_data_q.push_back(data);
            w_cycle_q.push_back(cycle);
            w_open_beats++;
            if (last) begin
                w_burst_beats_q.push_back(w_open_beats);
                w_open_beats = 0;
            end else if (w_open_beats == 16) begin
                fail("16 W beats without WLAST");
            end
        endfunction

        function void match_bursts();
            while (aw_addr_q.size() != 0 && w_burst_beats_q.size() != 0) begin
                bit [39:0] addr = aw_addr_q.pop_front();
                bit [7:0]  len = aw_len_q.pop_front();
                commit_burst(addr, len);
            end
        endfunction

        function void commit_burst(bit [39:0] addr, bit [7:0] len);
            burst_t burst;
            int     beats = w_burst_beats_q.pop_front();

            if (len[7:4] != 0) fail($sformatf("AWLEN %0d over 15", len));
            if (addr[3:0] != 0) fail($sformatf("AWADDR %h not 16-byte aligned", addr));
            if (beats != len + 1) fail($sformatf("burst at %h: AWLEN %0d but %0d W beats up to WLAST", addr, len, beats));
            if (int'(addr[11:0]) + beats * 16 > 4096) fail($sformatf("burst at %h of %0d beats crosses 4 KB", addr, beats));
            for (int i = 0; i < beats; i++) begin
                bit [39:0] beat_addr = addr + 40'(16 * i);
                if (memory_state.exists(beat_addr)) fail($sformatf("address %h written twice", beat_addr));
                memory[beat_addr] = w_data_q.pop_front();
                beat_cycle[beat_addr] = w_cycle_q.pop_front();
                beat_burst_addr[beat_addr] = addr;
                beat_burst_beats[beat_addr] = beats;
                memory_state[beat_addr] = 1;
            end

            bursts_total++;
            burst.addr = addr;
            burst.beats = beats;
            burst.resp = 2'b00;
            if (error_every != 0 && bursts_total % error_every == 0) burst.resp = ((bursts_total / error_every) % 2) ? 2'b10 : 2'b11;
            burst.due = cycle + rand_range(0, b_delay_max);
            b_queue.push_back(burst);
        endfunction

        function void take_b();
            burst_t burst;
            if (b_queue.size() == 0) return;
            burst = b_queue.pop_front();
            for (int i = 0; i < burst.beats; i++) begin
                bit [39:0] beat_addr = burst.addr + 40'(16 * i);
                if (memory_state.exists(beat_addr)) memory_state[beat_addr] = burst.resp[1] ? 3 : 2;
            end
        endfunction

        // --------------------------------------------------------------
        // descriptors, checked against the memory image and the model

        function void take_descriptor(bit [39:0] addr, bit [23:0] xmin, bit [23:0] xmax, bit [23:0] ymin, bit [23:0] ymax,
                                      bit [6:0] vcount, bit [7:0] tcount, bit [1:0] lane, bit error);
            block_c wanted;
            bit     any_error = 0;
            bit     word_mismatch = 0;
            int     length;

            if (addr[3:0] != 0) fail($sformatf("descriptor address %h not 16-byte aligned", addr));
            if (!pointer_known) fail($sformatf("descriptor at %h with no pointer loaded", addr));
            else if (addr != expect_pointer) fail($sformatf("descriptor address %h, expected %h (next in address order)", addr, expect_pointer));
            if (block_expect[lane].size() == 0 && model[lane].undecided) settle(lane, 1);
            if (block_expect[lane].size() == 0) begin
                fail($sformatf("descriptor for lane %0d at %h with no closed block", lane, addr));
                return;
            end
            wanted = block_expect[lane].pop_front();
            length = wanted.length();

            if (vcount != wanted.vcount || tcount != wanted.tcount)
                fail($sformatf("lane %0d descriptor counts %0d/%0d, model %0d/%0d", lane, vcount, tcount, wanted.vcount, wanted.tcount));
            if (xmin != wanted.xmin || xmax != wanted.xmax || ymin != wanted.ymin || ymax != wanted.ymax)
                fail($sformatf("lane %0d descriptor bounds x %h..%h y %h..%h, model x %h..%h y %h..%h", lane,
                               xmin, xmax, ymin, ymax, wanted.xmin, wanted.xmax, wanted.ymin, wanted.ymax));

            for (int i = 0; i < length; i++) begin
                bit [39:0] word_addr = addr + 40'(16 * i);
                if (!memory_state.exists(word_addr)) begin
                    fail($sformatf("lane %0d block at %h: descriptor before word %0d was written", lane, addr, i));
                end else begin
                    if (memory_state[word_addr] == 1) fail($sformatf("lane %0d block at %h: descriptor before the response of word %0d", lane, addr, i));
                    if (beat_burst_addr[word_addr] < addr
                        || 41'(beat_burst_addr[word_addr]) + 41'(16 * beat_burst_beats[word_addr]) > 41'(addr) + 41'(16 * length))
                        fail($sformatf("lane %0d block at %h of %0d words: word %0d went in a burst at %h of %0d beats, which spans a block end",
                                       lane, addr, length, i, beat_burst_addr[word_addr], beat_burst_beats[word_addr]));
                    if (memory_state[word_addr] == 3) any_error = 1;
                    if (memory[word_addr] != wanted.words[i]) begin
                        if (!word_mismatch)
                            $display("  model block: vcount %0d tcount %0d length %0d widths %0d %0d %0d %0d, header %h %h",
                                     wanted.vcount, wanted.tcount, length, wanted.wx, wanted.wy, wanted.wz, wanted.ww, wanted.words[0], wanted.words[1]);
                        word_mismatch = 1;
                        fail($sformatf("lane %0d block at %h word %0d: %h, model %h", lane, addr, i, memory[word_addr], wanted.words[i]));
                    end
                    if (record_blocks) recorded_words[lane].push_back(memory[word_addr]);
                end
            end
            if (error != any_error) fail($sformatf("lane %0d block at %h: desc_error %0d, responses give %0d", lane, addr, error, any_error));
            if (41'(addr) + 41'(16 * length) > 41'(region_base) + 41'(core_size))
                fail($sformatf("block at %h of %0d words passes the region end %h", addr, length, 41'(region_base) + 41'(core_size)));

            // the packer has let the bank go by the block's last W beat
            if (banks_described[lane] < banks[lane].size()) begin
                bit [39:0] last_addr = addr + 40'(16 * (length - 1));
                if (beat_cycle.exists(last_addr)) banks[lane][banks_described[lane]].free_edge = beat_cycle[last_addr];
                banks_described[lane]++;
            end

            if (lane == drain_measure_lane && drain_cycles < 0) begin
                bit [39:0] last_addr = addr + 40'(16 * (length - 1));
                if (beat_cycle.exists(last_addr)) drain_cycles = beat_cycle[last_addr] - wanted.close_cycle;
            end

            expect_pointer = addr + 40'(16 * length);
            blocks_total++;
        endfunction

        // With the enable at 0, a lane with a draw in progress finishes it
        // through the third corner with last; any other lane takes nothing.
        function void start_enable_rule();
            enable_rule = 1;
            for (int lane = 0; lane < 4; lane++) draining[lane] = port_in_draw[lane];
        endfunction

        function bit drained(bit streams_too);
            for (int lane = 0; lane < 4; lane++) begin
                if (enable_rule && draining[lane]) return 0;
                if (streams_too && stream[lane].size() != 0) return 0;
                if (model[lane].is_open()) return 0;
                if (slot_expect[lane].size() != 0 || block_expect[lane].size() != 0) return 0;
            end
            return aw_addr_q.size() == 0 && w_data_q.size() == 0 && b_queue.size() == 0;
        endfunction

        function string state_report();
            string state = "";
            for (int lane = 0; lane < 4; lane++)
                state = {state, $sformatf(" lane%0d: stream %0d open %0d slots %0d blocks %0d;", lane, stream[lane].size(),
                                          model[lane].is_open(), slot_expect[lane].size(), block_expect[lane].size())};
            return {state, $sformatf(" AW %0d W %0d B %0d", aw_addr_q.size(), w_data_q.size(), b_queue.size())};
        endfunction

        function int streams_left();
            return stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size();
        endfunction

        // --------------------------------------------------------------
        // stimulus

        function corner_t make_corner(int lane, bit [31:0] index, int mode, bit last);
            corner_t   c;
            bit [31:0] h1 = mix(index ^ (lane << 28) ^ (mode << 24));
            bit [31:0] h2 = mix(h1 ^ 32'h9e37_79b9);
            bit [31:0] h3 = mix(h2 ^ 32'h85eb_ca6b);
            bit [31:0] h4 = mix(h3 ^ 32'hc2b2_ae35);
            c.index = index;
            c.last = last;
            case (mode)
                0: begin
                    // scattered over a tile, depth near 0.5
                    c.x = 24'h010000 + (h1 & 24'h003fff);
                    c.y = 24'hff8000 + (h2 & 24'h000fff);
                    c.z = 32'h3f00_0000 + (h3 & 32'h000f_ffff);
                    c.w = 32'h3e80_0000 + (h4 & 32'h0003_ffff);
                end
                1: begin
                    c.x = h1[23:0];
                    c.y = h2[23:0];
                    c.z = h3;
                    c.w = h4;
                end
                2: begin
                    c.x = 24'h800000 + (h1 & 24'h00000f);
                    c.y = 24'h7ffff0 + (h2 & 24'h00001f);
                    c.z = 32'hffff_fff0 + (h3 & 32'h0000_000f);
                    c.w = h4 & 32'h0000_0003;
                end
                default: begin
                    c.x = 24'h001234;
                    c.y = 24'h005678;
                    c.z = 32'h3f80_0000;
                    c.w = 32'h3f80_0000;
                end
            endcase
            return c;
        endfunction

        function void push_triangle(int lane, bit [31:0] i0, bit [31:0] i1, bit [31:0] i2, bit last, int mode);
            stream[lane].push_back(make_corner(lane, i0, mode, 0));
            stream[lane].push_back(make_corner(lane, i1, mode, 0));
            stream[lane].push_back(make_corner(lane, i2, mode, last));
        endfunction

        function void push_mesh_corner(int lane, bit [31:0] first_index, int columns, bit [31:0] index, bit last);
            corner_t   c;
            int        offset = index - first_index;
            int        row = offset / (columns + 1);
            int        col = offset % (columns + 1);
            bit [31:0] h = mix(index ^ (lane << 29));
            c.index = index;
            c.last = last;
            c.x = 24'h020000 + 24'(col * 24'h000400) + (h & 24'h00003f);
            c.y = 24'h040000 + 24'(row * 24'h000400) + ((h >> 8) & 24'h00003f);
            c.z = 32'h3f00_0000 + 32'(row * 32'h0000_2000) + 32'(col * 32'h0000_0100) + ((h >> 12) & 32'h0000_00ff);
            c.w = 32'h3e00_0000 + 32'(row * 32'h0000_1000) + ((h >> 4) & 32'h0000_0fff);
            stream[lane].push_back(c);
        endfunction

        // A regular grid in strip order, so each vertex is shared by up to six triangles
        function void push_mesh(int lane, bit [31:0] first_index, int columns, int rows, bit last);
            for (int r = 0; r < rows; r++) begin
                for (int col = 0; col < columns; col++) begin
                    bit [31:0] v0 = first_index + r * (columns + 1) + col;
                    bit [31:0] v2 = v0 + columns + 1;
                    push_mesh_corner(lane, first_index, columns, v0, 0);
                    push_mesh_corner(lane, first_index, columns, v2, 0);
                    push_mesh_corner(lane, first_index, columns, v0 + 1, 0);
                    push_mesh_corner(lane, first_index, columns, v0 + 1, 0);
                    push_mesh_corner(lane, first_index, columns, v2, 0);
                    push_mesh_corner(lane, first_index, columns, v2 + 1, last && r == rows - 1 && col == columns - 1);
                end
            end
        endfunction

        // One block of 64 vertices and 128 triangles: 61 vertices over 127
        // triangles, then a triangle of three new ones
        function void full_block_indices(bit [31:0] first_index, ref bit [31:0] corners [$]);
            corners.delete();
            for (int r = 0; r < 2; r++) begin
                for (int col = 0; col < 19; col++) begin
                    bit [31:0] v0 = first_index + r * 20 + col;
                    corners.push_back(v0);
                    corners.push_back(v0 + 20);
                    corners.push_back(v0 + 1);
                    corners.push_back(v0 + 1);
                    corners.push_back(v0 + 20);
                    corners.push_back(v0 + 21);
                end
            end
            for (int t = 0; t < 50; t++) begin
                corners.push_back(corners[3 * t + 2]);
                corners.push_back(corners[3 * t + 1]);
                corners.push_back(corners[3 * t]);
            end
            corners.push_back(first_index);
            corners.push_back(first_index + 1);
            corners.push_back(first_index + 60);
            corners.push_back(first_index + 61);
            corners.push_back(first_index + 62);
            corners.push_back(first_index + 63);
        endfunction

        function void push_full_block(int lane, bit [31:0] first_index);
            bit [31:0] corners [$];
            full_block_indices(first_index, corners);
            foreach (corners[i]) push_mesh_corner(lane, first_index, 19, corners[i], i == corners.size() - 1);
        endfunction

        // The same block at full widths, so 76 words long: the first two
        // vertices take the extremes of every component
        function void push_longest_block(int lane, bit [31:0] first_index);
            bit [31:0] corners [$];
            full_block_indices(first_index, corners);
            foreach (corners[i]) begin
                corner_t c = make_corner(lane, corners[i], 1, i == corners.size() - 1);
                if (corners[i] == first_index) begin
                    c.x = 24'h800000;
                    c.y = 24'h800000;
                    c.z = 32'h0000_0000;
                    c.w = 32'h0000_0000;
                end else if (corners[i] == first_index + 1) begin
                    c.x = 24'h7fffff;
                    c.y = 24'h7fffff;
                    c.z = 32'hffff_ffff;
                    c.w = 32'hffff_ffff;
                end
                stream[lane].push_back(c);
            end
        endfunction

        // An index in a given remap set with a given tag
        function bit [31:0] index_in_set(bit [5:0] set_index, bit [25:0] tag_value);
            bit [31:0] probe = {tag_value, 6'd0};
            return {tag_value, set_index ^ remap_set(probe)};
        endfunction

        // Draws of random length over a moving window of indices, so some
        // repeat and some are new
        function void push_random_draws(int lane, int triangles, bit [31:0] first_index);
            int        left = triangles;
            bit [31:0] window = first_index;
            while (left > 0) begin
                int length = rand_range(1, 3) == 1 ? rand_range(1, 4) : rand_range(5, 150);
                int mode = rand_range(0, 4);
                int spread = rand_range(4, 120);
                if (length > left) length = left;
                for (int t = 0; t < length; t++) begin
                    bit [31:0] i0 = window + rand_range(0, spread);
                    bit [31:0] i1 = window + rand_range(0, spread);
                    bit [31:0] i2 = window + rand_range(0, spread);
                    push_triangle(lane, i0, i1, i2, t == length - 1, mode);
                    window += rand_range(0, 3);
                end
                window += 1000;
                left -= length;
            end
        endfunction

        // Draws over a small window of indices that moves slowly, so blocks
        // fill with triangles before they run out of slots
        function void push_dense_draws(int lane, int triangles, bit [31:0] first_index);
            int        left = triangles;
            bit [31:0] window = first_index;
            while (left > 0) begin
                int length = rand_range(20, 200);
                int mode = rand_range(0, 4);
                int spread = rand_range(3, 24);
                if (length > left) length = left;
                for (int t = 0; t < length; t++) begin
                    bit [31:0] i0 = window + rand_range(0, spread);
                    bit [31:0] i1 = window + rand_range(0, spread);
                    bit [31:0] i2 = window + rand_range(0, spread);
                    push_triangle(lane, i0, i1, i2, t == length - 1, mode);
                    if (chance(25)) window++;
                end
                window += 1000;
                left -= length;
            end
        endfunction

        // remap hazards: back-to-back repeats, same-set pairs, full sets
        function void push_remap_patterns(int lane, int pass);
            bit [31:0] offset = 32'h0040_0000 * pass;
            case (lane)
                0: begin
                    // strips (0,1,2),(2,1,3) and degenerate repeats
                    for (int k = 0; k < 60; k++) begin
                        bit [31:0] v = offset + 4 * k + 32'h100;
                        push_triangle(0, v, v + 1, v + 2, 0, 2);
                        push_triangle(0, v + 2, v + 1, v + 3, 0, 2);
                        push_triangle(0, v + 3, v + 3, v + 2, 0, 2);
                        push_triangle(0, v + 2, v + 2, v + 2, k % 8 == 7 || k == 59, 2);
                    end
                end
                1: begin
                    // same-set pairs one and two corners apart
                    for (int k = 0; k < 80; k++) begin
                        bit [5:0]  s = 6'(k * 7);
                        bit [31:0] a = index_in_set(s, 26'(offset[31:6] + 100 + k));
                        bit [31:0] b = index_in_set(s, 26'(offset[31:6] + 5000 + k));
                        bit [31:0] x = offset + 32'h9000 + k;
                        push_triangle(1, a, b, x, 0, 0);
                        push_triangle(1, a, x, b, 0, 0);
                        push_triangle(1, b, a, a, k % 10 == 9, 0);
                    end
                end
                2: begin
                    // full sets: the third tag evicts the older way, evicted tags return
                    for (int k = 0; k < 60; k++) begin
                        bit [5:0]  s = 6'(k * 11 + 3);
                        bit [31:0] a = index_in_set(s, 26'(offset[31:6] + 300 + k));
                        bit [31:0] b = index_in_set(s, 26'(offset[31:6] + 7000 + k));
                        bit [31:0] c = index_in_set(s, 26'(offset[31:6] + 9000 + k));
                        push_triangle(2, a, b, c, 0, 1);
                        push_triangle(2, a, b, c, 0, 1);
                        push_triangle(2, c, b, a, 0, 1);
                        push_triangle(2, b, c, c, k % 6 == 5, 1);
                    end
                end
                default: begin
                    // six tags in each of two sets, drawn at random
                    bit [31:0] pool [12];
                    for (int k = 0; k < 12; k++) pool[k] = index_in_set(k < 6 ? 6'd9 : 6'd10, 26'(offset[31:6] + 40 + 13 * k));
                    for (int t = 0; t < 240; t++)
                        push_triangle(3, pool[rand_range(0, 11)], pool[rand_range(0, 11)], pool[rand_range(0, 11)], t % 30 == 29, 0);
                end
            endcase
        endfunction

        // every cause of a close
        function void push_close_causes();
            bit [31:0] v;

            // lane 0: every corner new, so slots close the block
            v = 32'h0010_0000;
            for (int t = 0; t < 70; t++) begin
                push_triangle(0, v, v + 1, v + 2, t == 69, 0);
                v += 3;
            end

            // lane 1: six indices only, so 128 triangles close it
            for (int t = 0; t < 300; t++)
                push_triangle(1, 32'h20 + t % 6, 32'h20 + (t + 1) % 6, 32'h20 + (t + 3) % 6, t == 299, 3);

            // lane 2: 59 slots used, then a triangle of hits, then three new
            v = 32'h0030_0000;
            for (int t = 0; t < 19; t++) begin
                push_triangle(2, v, v + 1, v + 2, 0, 0);
                v += 3;
            end
            push_triangle(2, v, v + 1, 32'h0030_0000, 0, 0);
            v += 2;
            push_triangle(2, 32'h0030_0001, 32'h0030_0004, 32'h0030_0007, 0, 0);
            push_triangle(2, v, v + 1, v + 2, 0, 0);
            v += 3;
            // one new vertex a triangle, so the count passes 60 slowly
            for (int t = 0; t < 90; t++) begin
                push_triangle(2, v, v - 1, v - 2, t == 89, 1);
                v += 1;
            end

            // lane 3: mixed random draws
            push_random_draws(3, 120, 32'h0040_0000);
        endfunction
    endclass

endpackage
