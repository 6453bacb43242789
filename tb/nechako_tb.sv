// Self-checking top-level testbench of nechako_vtc
`timescale 1ns/1ps

module nechako_tb;

    import vtc_model_pkg::*;
    import vtc_bench_pkg::*;

    localparam real RESET_MIN_NS = 40.0;

    // clocks
    real  period_ns = 0.909;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    initial begin : core_clock
        real high_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        forever begin
            #(period_ns - high_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // At exactly 10 ns, pclk is within 0.1% of eleven clk periods, so a
    // crossing would see nearly the same phase all through a run. We run it
    // 0.2% slow to sweep every phase once in about 45 pclk cycles.
    localparam real PCLK_HALF_NS = 5.01;

    initial begin : apb_clock
        #3.7;
        forever #(PCLK_HALF_NS) pclk = ~pclk;
    end

    // ports
    logic [3:0]   vtx_valid = '0;
    wire  [3:0]   vtx_ready;
    logic [31:0]  vtx_index [4];
    logic [23:0]  vtx_x [4];
    logic [23:0]  vtx_y [4];
    logic [31:0]  vtx_z [4];
    logic [31:0]  vtx_w [4];
    logic [3:0]   vtx_last = '0;

    wire  [3:0]   slot_valid;
    logic [3:0]   slot_ready = '0;
    wire  [5:0]   slot_id [4];
    wire  [3:0]   slot_new;
    wire  [3:0]   slot_first;

    wire          desc_valid;
    logic         desc_ready = 1'b0;
    wire  [39:0]  desc_addr;
    wire  [23:0]  desc_xmin;
    wire  [23:0]  desc_xmax;
    wire  [23:0]  desc_ymin;
    wire  [23:0]  desc_ymax;
    wire  [6:0]   desc_vcount;
    wire  [7:0]   desc_tcount;
    wire  [1:0]   desc_lane;
    wire          desc_error;

    wire          axi_awvalid;
    logic         axi_awready = 1'b0;
    wire  [39:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire          axi_wvalid;
    logic         axi_wready = 1'b0;
    wire  [127:0] axi_wdata;
    wire          axi_wlast;
    logic         axi_bvalid = 1'b0;
    wire          axi_bready;
    logic [1:0]   axi_bresp = 2'b00;

    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [7:0]   apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_irq;

    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            vtx_index[lane] = '0;
            vtx_x[lane] = '0;
            vtx_y[lane] = '0;
            vtx_z[lane] = '0;
            vtx_w[lane] = '0;
        end
    end

    nechako_vtc dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .vtx0_valid  (vtx_valid[0]),
        .vtx0_ready  (vtx_ready[0]),
        .vtx0_index  (vtx_index[0]),
        .vtx0_x      (vtx_x[0]),
        .vtx0_y      (vtx_y[0]),
        .vtx0_z      (vtx_z[0]),
        .vtx0_w      (vtx_w[0]),
        .vtx0_last   (vtx_last[0]),
        .vtx1_valid  (vtx_valid[1]),
        .vtx1_ready  (vtx_ready[1]),
        .vtx1_index  (vtx_index[1]),
        .vtx1_x      (vtx_x[1]),
        .vtx1_y      (vtx_y[1]),
        .vtx1_z      (vtx_z[1]),
        .vtx1_w      (vtx_w[1]),
        .vtx1_last   (vtx_last[1]),
        .vtx2_valid  (vtx_valid[2]),
        .vtx2_ready  (vtx_ready[2]),
        .vtx2_index  (vtx_index[2]),
        .vtx2_x      (vtx_x[2]),
        .vtx2_y      (vtx_y[2]),
        .vtx2_z      (vtx_z[2]),
        .vtx2_w      (vtx_w[2]),
        .vtx2_last   (vtx_last[2]),
        .vtx3_valid  (vtx_valid[3]),
        .vtx3_ready  (vtx_ready[3]),
        .vtx3_index  (vtx_index[3]),
        .vtx3_x      (vtx_x[3]),
        .vtx3_y      (vtx_y[3]),
        .vtx3_z      (vtx_z[3]),
        .vtx3_w      (vtx_w[3]),
        .vtx3_last   (vtx_last[3]),
        .slot0_valid (slot_valid[0]),
        .slot0_ready (slot_ready[0]),
        .slot0_id    (slot_id[0]),
        .slot0_new   (slot_new[0]),
        .slot0_first (slot_first[0]),
        .slot1_valid (slot_valid[1]),
        .slot1_ready (slot_ready[1]),
        .slot1_id    (slot_id[1]),
        .slot1_new   (slot_new[1]),
        .slot1_first (slot_first[1]),
        .slot2_valid (slot_valid[2]),
        .slot2_ready (slot_ready[2]),
        .slot2_id    (slot_id[2]),
        .slot2_new   (slot_new[2]),
        .slot2_first (slot_first[2]),
        .slot3_valid (slot_valid[3]),
        .slot3_ready (slot_ready[3]),
        .slot3_id    (slot_id[3]),
        .slot3_new   (slot_new[3]),
        .slot3_first (slot_first[3]),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_addr   (desc_addr),
        .desc_xmin   (desc_xmin),
        .desc_xmax   (desc_xmax),
        .desc_ymin   (desc_ymin),
        .desc_ymax   (desc_ymax),
        .desc_vcount (desc_vcount),
        .desc_tcount (desc_tcount),
        .desc_lane   (desc_lane),
        .desc_error  (desc_error),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_awlen   (axi_awlen),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wlast   (axi_wlast),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_irq     (apb_irq),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    bench_state sb = new();

    // the pclk edge that completes an APB access
    longint pclk_edge_ps = 0;

    always @(posedge pclk) pclk_edge_ps = sb.now_ps();

    task automatic finish_run();
        if (sb.holds_checked + sb.exact_checked != 0)
            $display("- admission: %0d cycles held by the triangle limit, %0d cycles exact, %0d of them at 60 or 61 triangles",
                     sb.holds_checked, sb.exact_checked, sb.exact_near_limit);
        if (sb.limit_blocks != 0 || sb.either_closed + sb.either_open != 0)
            $display("- triangle limit: %0d blocks closed at it, the longest of %0d triangles; %0d closes in doubt taken, %0d passed",
                     sb.limit_blocks, sb.longest_limit_block, sb.either_closed, sb.either_open);
        if (sb.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", sb.errors);
            $error("test %s failed", sb.test_name);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------
    // reset tracking, in edges of each clock since the reset input moved

    int core_low_edges = 0;
    int core_high_edges = 0;
    int apb_low_edges = 0;
    int apb_high_edges = 0;
    bit core_reset_event = 1'b0;

    int core_resets = 0;
    int apb_resets = 0;

    always @(negedge rst_n) begin
        core_low_edges = 0;
        core_reset_event = 1'b1;
        core_resets++;
    end

    // A reset input that rises in the time step of a clock edge may be seen at
    // that edge or at the next, in whatever order the simulator runs the two
    // events, so that edge counts as neither and either release is taken.
    realtime core_clock_time = -1.0;
    realtime core_rise_time = -1.0;
    bit      core_rise_on_edge = 1'b0;
    realtime apb_clock_time = -1.0;
    realtime apb_rise_time = -1.0;
    bit      apb_rise_on_edge = 1'b0;

    always @(posedge rst_n) begin
        core_high_edges = 0;
        core_rise_time = $realtime;
        core_rise_on_edge = core_clock_time == $realtime;
    end

    always @(negedge presetn) begin
        apb_low_edges = 0;
        apb_resets++;
        sb.apb_reset();
    end

    always @(posedge presetn) begin
        apb_high_edges = 0;
        apb_rise_time = $realtime;
        apb_rise_on_edge = apb_clock_time == $realtime;
    end

    always @(posedge clk) begin
        core_clock_time = $realtime;
        if (!rst_n) core_low_edges++;
        else if ($realtime == core_rise_time) core_rise_on_edge = 1'b1;
        else core_high_edges++;
    end

    always @(posedge pclk) begin
        apb_clock_time = $realtime;
        if (!presetn) apb_low_edges++;
        else if ($realtime == apb_rise_time) apb_rise_on_edge = 1'b1;
        else apb_high_edges++;
    end

    // Transfers count from the fifth edge after the reset input rises; the
    // outputs still hold their reset values before that.
    wire core_live = rst_n && core_high_edges >= 5 - int'(core_rise_on_edge);
    wire core_quiet = (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 4 - int'(core_rise_on_edge));
    wire apb_quiet = (!presetn && apb_low_edges >= 4) || (presetn && apb_high_edges <= 4 - int'(apb_rise_on_edge));

    // ------------------------------------------------------------------
    // clk side, once a cycle at the falling edge: take the transfers of the
    // rising edge just passed, check, then drive the inputs for the next

    logic [3:0]   vtx_taken = '0;
    bit           b_taken = 1'b0;
    bit           seen_live = 1'b0;
    logic [3:0]   seen_vtx_ready = '0;
    logic [3:0]   seen_slot_valid = '0;
    logic [5:0]   seen_slot_id [4];
    logic [3:0]   seen_slot_new = '0;
    logic [3:0]   seen_slot_first = '0;
    logic         seen_desc_valid = 1'b0;
    logic [39:0]  seen_desc_addr = '0;
    logic [23:0]  seen_desc_xmin = '0;
    logic [23:0]  seen_desc_xmax = '0;
    logic [23:0]  seen_desc_ymin = '0;
    logic [23:0]  seen_desc_ymax = '0;
    logic [6:0]   seen_desc_vcount = '0;
    logic [7:0]   seen_desc_tcount = '0;
    logic [1:0]   seen_desc_lane = '0;
    logic         seen_desc_error = 1'b0;
    logic         seen_awvalid = 1'b0;
    logic [39:0]  seen_awaddr = '0;
    logic [7:0]   seen_awlen = '0;
    logic         seen_wvalid = 1'b0;
    logic [127:0] seen_wdata = '0;
    logic         seen_wlast = 1'b0;
    logic         seen_bready = 1'b0;

    initial for (int lane = 0; lane < 4; lane++) seen_slot_id[lane] = '0;

    always @(negedge clk) begin
        sb.cycle++;
        vtx_taken = '0;
        b_taken = 1'b0;

        // transfers of the edge just passed
        if (core_reset_event) begin
            core_reset_event = 1'b0;
            sb.core_reset();
        end else if (core_live && seen_live) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (seen_slot_valid[lane] && slot_ready[lane]) sb.take_slot(lane, seen_slot_id[lane], seen_slot_new[lane], seen_slot_first[lane]);
                else sb.slot_waits(lane, slot_ready[lane]);
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (vtx_valid[lane] && seen_vtx_ready[lane]) begin
                    sb.take_corner(lane);
                    vtx_taken[lane] = 1'b1;
                end
            end
            if (seen_awvalid && axi_awready) sb.take_aw(seen_awaddr, seen_awlen);
            if (seen_wvalid && axi_wready) sb.take_w(seen_wdata, seen_wlast);
            sb.match_bursts();
            if (axi_bvalid && seen_bready) begin
                sb.take_b();
                b_taken = 1'b1;
            end
            if (seen_desc_valid && desc_ready)
                sb.take_descriptor(seen_desc_addr, seen_desc_xmin, seen_desc_xmax, seen_desc_ymin, seen_desc_ymax,
                                   seen_desc_vcount, seen_desc_tcount, seen_desc_lane, seen_desc_error);

            // valid and payload hold while the ready is low
            for (int lane = 0; lane < 4; lane++) begin
                if (seen_slot_valid[lane] && !slot_ready[lane]
                    && (!slot_valid[lane] || slot_id[lane] != seen_slot_id[lane] || slot_new[lane] != seen_slot_new[lane] || slot_first[lane] != seen_slot_first[lane]))
                    sb.fail($sformatf("slot %0d: assignment changed or withdrawn while the ready was low", lane));
            end
            if (seen_desc_valid && !desc_ready
                && (!desc_valid || desc_addr != seen_desc_addr || desc_vcount != seen_desc_vcount || desc_tcount != seen_desc_tcount
                    || desc_lane != seen_desc_lane || desc_error != seen_desc_error || desc_xmin != seen_desc_xmin
                    || desc_xmax != seen_desc_xmax || desc_ymin != seen_desc_ymin || desc_ymax != seen_desc_ymax))
                sb.fail("descriptor changed or withdrawn while desc_ready was low");
            if (seen_awvalid && !axi_awready && (!axi_awvalid || axi_awaddr != seen_awaddr || axi_awlen != seen_awlen))
                sb.fail("AW changed or withdrawn while AWREADY was low");
            if (seen_wvalid && !axi_wready && (!axi_wvalid || axi_wdata != seen_wdata || axi_wlast != seen_wlast))
                sb.fail("W changed or withdrawn while WREADY was low");
        end

        // no transfer while the core is in reset, and nothing unknown after it
        if (core_quiet) begin
            if ({vtx_ready, slot_valid, desc_valid, axi_awvalid, axi_wvalid, axi_bready} !== '0)
                sb.fail($sformatf("core port not idle in rst_n: vtx_ready %b slot_valid %b desc %b aw %b w %b bready %b",
                                  vtx_ready, slot_valid, desc_valid, axi_awvalid, axi_wvalid, axi_bready));
        end else if (core_live) begin
            if ($isunknown({vtx_ready, slot_valid, desc_valid, axi_awvalid, axi_wvalid, axi_bready}))
                sb.fail($sformatf("unknown valid or ready on a core port: vtx_ready %b slot_valid %b desc %b aw %b w %b bready %b",
                                  vtx_ready, slot_valid, desc_valid, axi_awvalid, axi_wvalid, axi_bready));
        end
        seen_live = core_live;

        // outputs as the next rising edge will see them
        seen_vtx_ready = vtx_ready;
        seen_slot_valid = slot_valid;
        for (int lane = 0; lane < 4; lane++) seen_slot_id[lane] = slot_id[lane];
        seen_slot_new = slot_new;
        seen_slot_first = slot_first;
        seen_desc_valid = desc_valid;
        seen_desc_addr = desc_addr;
        seen_desc_xmin = desc_xmin;
        seen_desc_xmax = desc_xmax;
        seen_desc_ymin = desc_ymin;
        seen_desc_ymax = desc_ymax;
        seen_desc_vcount = desc_vcount;
        seen_desc_tcount = desc_tcount;
        seen_desc_lane = desc_lane;
        seen_desc_error = desc_error;
        seen_awvalid = axi_awvalid;
        seen_awaddr = axi_awaddr;
        seen_awlen = axi_awlen;
        seen_wvalid = axi_wvalid;
        seen_wdata = axi_wdata;
        seen_wlast = axi_wlast;
        seen_bready = axi_bready;
        sb.admission_step(vtx_ready);

        // drive; a valid stays up until its transfer
        for (int lane = 0; lane < 4; lane++) begin
            if (!rst_n) begin
                vtx_valid[lane] = 1'b0;
            end else if (!vtx_valid[lane] || vtx_taken[lane]) begin
                if (sb.stream[lane].size() != 0 && sb.cycle >= sb.offer_from[lane] && !sb.chance(sb.gap_pct[lane])) begin
                    vtx_valid[lane] = 1'b1;
                    vtx_index[lane] = sb.stream[lane][0].index;
                    vtx_x[lane] = sb.stream[lane][0].x;
                    vtx_y[lane] = sb.stream[lane][0].y;
                    vtx_z[lane] = sb.stream[lane][0].z;
                    vtx_w[lane] = sb.stream[lane][0].w;
                    vtx_last[lane] = sb.stream[lane][0].last;
                end else begin
                    vtx_valid[lane] = 1'b0;
                end
            end
            slot_ready[lane] = rst_n && sb.chance(sb.slot_ready_pct[lane]);
        end
        desc_ready = rst_n && sb.chance(sb.desc_ready_pct);
        // Some slaves take an address only once its data has started, or
        // data only once its address is in; never both at once.
        axi_awready = rst_n && sb.chance(sb.aw_ready_pct)
                   && (!sb.aw_after_w || axi_wvalid || sb.w_open_beats != 0 || sb.w_burst_beats_q.size() != 0);
        axi_wready = rst_n && sb.chance(sb.w_ready_pct)
                  && (!sb.w_after_aw || axi_awvalid || sb.aw_addr_q.size() != 0);
        if (!rst_n) begin
            axi_bvalid = 1'b0;
        end else if (!axi_bvalid || b_taken) begin
            axi_bvalid = 1'b0;
            if (sb.b_queue.size() != 0 && sb.b_queue[0].due <= sb.cycle) begin
                axi_bvalid = 1'b1;
                axi_bresp = sb.b_queue[0].resp;
            end
        end
    end

    // no APB transfer completes in presetn, and nothing unknown after it
    always @(negedge pclk) begin
        if (apb_quiet) begin
            if (apb_pready !== 1'b0) sb.fail($sformatf("apb_pready %b during presetn", apb_pready));
        end else if (presetn && $isunknown({apb_pready, apb_irq})) begin
            sb.fail($sformatf("unknown APB output: pready %b irq %b", apb_pready, apb_irq));
        end
        if (sb.irq_must_stay_low && apb_irq !== 1'b0) begin
            sb.fail("apb_irq rose while the lanes finished their draws after presetn");
            sb.irq_must_stay_low = 0;
        end
    end

    // apb_irq against the enables and the sources that the run holds steady,
    // once the enables have been steady for two cycles. irq_enable_step
    // checks the edge at which a new enable takes effect.
    bit [1:0] irq_enable_last = 2'b11;
    int       irq_enable_steady = 0;

    always @(negedge pclk) begin
        bit region_known;
        bit error_known;
        bit expected;
        if (sb.irq_enable_reg == irq_enable_last) irq_enable_steady++;
        else irq_enable_steady = 0;
        irq_enable_last = sb.irq_enable_reg;
        region_known = sb.irq_region_known >= 0 || !sb.irq_enable_reg[0];
        error_known = sb.irq_error_known >= 0 || !sb.irq_enable_reg[1];
        expected = (sb.irq_region_known == 1 && sb.irq_enable_reg[0]) || (sb.irq_error_known == 1 && sb.irq_enable_reg[1]);
        if (presetn && rst_n && irq_enable_steady >= 2 && region_known && error_known && apb_irq !== expected)
            sb.fail($sformatf("apb_irq %b with IRQ_ENABLE %b, REGION_FULL %0d and AXI_ERROR %0d", apb_irq,
                              sb.irq_enable_reg, sb.irq_region_known, sb.irq_error_known));
    end

    // ------------------------------------------------------------------
    // APB master: one process serves the requests of the runs in order

    typedef struct {
        bit       write;
        bit [7:0] address;
        bit [31:0] data;
        bit       hold_in_reset;
    } apb_request_t;

    apb_request_t apb_requests [$];
    int           apb_issued = 0;
    int           apb_done = 0;
    bit [31:0]    apb_result_data [int];
    int           apb_result_waits [int];

    function automatic bit config_register(bit [7:0] address);
        return address == CTRL || address == BASE_LO || address == BASE_HI || address == SIZE;
    endfunction

    function automatic int blocks_owed();
        return sb.block_expect[0].size() + sb.block_expect[1].size() + sb.block_expect[2].size() + sb.block_expect[3].size();
    endfunction

    // A configuration write that starts within two pclk cycles of the last
    // one finds its bundle still in the handshake, so it must wait.
    realtime      config_done_time = -1000.0;
    int           config_done_resets = -1;

    initial begin : apb_master
        apb_request_t request;
        bit [31:0]    read_data;
        int           waits;
        bit           done;
        bit           in_window;
        bit           must_wait;
        int           owed_at_start;
        longint       blocks_at_start;
        int           resets_at_start;

        @(negedge pclk);
        forever begin
            if (apb_requests.size() == 0) begin
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                @(negedge pclk);
            end else begin
                request = apb_requests[0];
                apb_psel = 1'b1;
                apb_penable = 1'b0;
                apb_pwrite = request.write;
                apb_paddr = request.address;
                apb_pwdata = request.data;
                resets_at_start = core_resets + apb_resets;
                must_wait = request.write && config_register(request.address) && core_live
                         && config_done_resets == resets_at_start && $realtime - config_done_time < 15.0;
                owed_at_start = blocks_owed();
                blocks_at_start = sb.blocks_total;
                @(negedge pclk);
                apb_penable = 1'b1;
                in_window = apb_quiet || !presetn;
                waits = 0;
                done = 1'b0;
                read_data = '0;
                // pready is a flop, so its value now is the one the next rising edge sees
                while (1) begin
                    if (!presetn && !request.hold_in_reset) break;
                    if (apb_pready === 1'b1 && presetn) begin
                        done = 1'b1;
                        read_data = apb_prdata;
                        break;
                    end
                    @(negedge pclk);
                    waits++;
                    if (waits > 400) begin
                        sb.fail($sformatf("APB access to %h never completed", request.address));
                        break;
                    end
                end
                @(negedge pclk);
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                void'(apb_requests.pop_front());
                if (done) begin
                    sb.write_edge_ps = pclk_edge_ps;
                    sb.apb_completed(request.write, request.address, request.data, read_data, waits, in_window);
                    if (must_wait && waits == 0 && core_resets + apb_resets == resets_at_start)
                        sb.fail($sformatf("write of %h to %h completed at once while the previous configuration write was crossing",
                                          request.data, request.address));
                    // fewer descriptors than owed blocks means one was in flight all through the read
                    if (!request.write && request.address == STATUS && read_data[STATUS_IDLE] && core_live
                        && core_resets + apb_resets == resets_at_start && sb.blocks_total - blocks_at_start < owed_at_start)
                        sb.fail($sformatf("STATUS %h reads IDLE with %0d closed blocks not yet described", read_data, owed_at_start));
                    if (request.write && config_register(request.address) && core_live) begin
                        config_done_time = $realtime;
                        config_done_resets = core_resets + apb_resets;
                    end
                end else begin
                    waits = -1;
                end
                apb_result_data[apb_done + 1] = read_data;
                apb_result_waits[apb_done + 1] = waits;
                apb_done++;
            end
        end
    end

    // Returns waits of -1 when presetn cut the access off
    task automatic apb_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output int waits, input bit hold_in_reset = 0);
        int ticket;
        apb_requests.push_back('{write, address, data, hold_in_reset});
        apb_issued++;
        ticket = apb_issued;
        wait (apb_done >= ticket);
        read_data = apb_result_data[ticket];
        waits = apb_result_waits[ticket];
    endtask

    // Several accesses queued at once, so each setup phase follows the
    // previous access without an idle cycle
    task automatic apb_back_to_back(apb_request_t requests [$], output bit [31:0] last_read);
        int waits;
        for (int i = 0; i < requests.size() - 1; i++) begin
            apb_requests.push_back(requests[i]);
            apb_issued++;
        end
        apb_access(requests[$].write, requests[$].address, requests[$].data, last_read, waits);
    endtask

    task automatic apb_write(bit [7:0] address, bit [31:0] data);
        bit [31:0] unused;
        int        waits;
        apb_access(1, address, data, unused, waits);
    endtask

    task automatic apb_read(input bit [7:0] address, output bit [31:0] data);
        int waits;
        apb_access(0, address, 0, data, waits);
    endtask

    // ------------------------------------------------------------------
    // common steps of the runs

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_drained(int limit, bit streams_too = 1);
        int waited = 0;
        while (!sb.drained(streams_too)) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                sb.fail($sformatf("not drained after %0d cycles:%s", limit, sb.state_report()));
                return;
            end
        end
    endtask

    // Status, pointer and counters once everything has drained
    task automatic check_quiescent(bit axi_error_expected = 0);
        bit [31:0] value;
        wait_cycles(40);
        apb_read(STATUS, value);
        if (value != {28'd0, 1'b1, axi_error_expected, 2'b00})
            sb.fail($sformatf("STATUS %h when drained, expected IDLE%s", value, axi_error_expected ? " and AXI_ERROR" : ""));
        if (apb_irq !== (axi_error_expected & sb.irq_enable_reg[1])) sb.fail($sformatf("apb_irq %b when drained", apb_irq));
        apb_read(BLOCKS, value);
        if (value != sb.blocks_total[31:0]) sb.fail($sformatf("BLOCKS %0d, descriptors seen %0d", value, sb.blocks_total));
        apb_read(CORNERS, value);
        if (value != sb.corners_total[31:0]) sb.fail($sformatf("CORNERS %0d, corners accepted %0d", value, sb.corners_total));
        apb_read(VERTICES, value);
        if (value != sb.vertices_total[31:0]) sb.fail($sformatf("VERTICES %0d, new vertices %0d", value, sb.vertices_total));
        if (sb.pointer_known) begin
            apb_read(POINTER_LO, value);
            if (value != sb.expect_pointer[31:0]) sb.fail($sformatf("POINTER_LO %h, expected %h", value, sb.expect_pointer[31:0]));
            apb_read(POINTER_HI, value);
            if (value != {24'd0, sb.expect_pointer[39:32]}) sb.fail($sformatf("POINTER_HI %h, expected %h", value, sb.expect_pointer[39:32]));
        end
    endtask

    task automatic configure(bit [39:0] base, bit [31:0] size, bit [31:0] ctrl = 32'd1);
        apb_write(BASE_LO, base[31:0]);
        apb_write(BASE_HI, {24'd0, base[39:32]});
        apb_write(SIZE, size);
        apb_write(CTRL, ctrl);
    endtask

    // Neither interrupt source can rise in the run's traffic
    function automatic void irq_sources_quiet();
        sb.irq_region_known = 0;
        sb.irq_error_known = 0;
    endfunction

    // One IRQ_ENABLE write with both sources steady: apb_irq keeps its value
    // at the edge that completes the write and takes the new one at the next
    task automatic irq_enable_step(bit [1:0] value, bit expected);
        bit earlier = apb_irq;
        apb_write(IRQ_ENABLE, {30'd0, value});
        if (apb_irq !== earlier) sb.fail($sformatf("apb_irq moved at the edge of the IRQ_ENABLE write of %b", value));
        @(negedge pclk);
        if (apb_irq !== expected)
            sb.fail($sformatf("apb_irq %b one pclk edge after IRQ_ENABLE became %b, expected %b", apb_irq, value, expected));
    endtask

    // Every register after both resets, with nothing sent yet
    task automatic check_reset_values();
        bit [31:0] value;
        bit [7:0]  local_address [6] = '{CTRL, BASE_LO, BASE_HI, SIZE, IRQ_ENABLE, 8'h2C};
        bit [7:0]  core_address [5] = '{POINTER_LO, POINTER_HI, BLOCKS, CORNERS, VERTICES};
        if (apb_irq !== 1'b0) sb.fail($sformatf("apb_irq %b after reset", apb_irq));
        foreach (local_address[i]) begin
            apb_read(local_address[i], value);
            if (value != (local_address[i] == IRQ_ENABLE ? 32'h3 : 32'h0))
                sb.fail($sformatf("register %h reads %h after reset", local_address[i], value));
        end
        apb_read(STATUS, value);
        if (value[2:0] != 3'b000) sb.fail($sformatf("STATUS %h after reset", value));
        foreach (core_address[i]) begin
            apb_read(core_address[i], value);
            if (value != 0) sb.fail($sformatf("register %h reads %h after reset", core_address[i], value));
        end
    endtask

    // Waits until a lane's open block in the model holds a given number of
    // triangles
    task automatic wait_triangles(int lane, int count, int limit);
        int waited = 0;
        while (sb.model[lane].open_block == null || sb.model[lane].open_block.tcount < count) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                sb.fail($sformatf("lane %0d never held %0d triangles in a block", lane, count));
                return;
            end
        end
    endtask

    // Both resets from whatever state the simulator starts in
    task automatic power_on(real length_ns);
        rst_n = 1'b0;
        presetn = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        presetn = 1'b1;
        wait_cycles(8);
        repeat (5) @(negedge pclk);
    endtask

    // ------------------------------------------------------------------
    // runs

    task automatic run_workload();
        longint start_cycle;
        longint start_total;
        longint end_cycle;
        longint end_total;
        longint from_count [4];
        bit     any_empty;
        bit     all_started;
        real    rate;
        int     limit;
        int     width;
        int     drain_mesh;
        int     drain_longest;

        if (!$value$plusargs("tri64=%d", limit)) limit = 0;
        // The bench may neither set the design's parameters nor look inside
        // it, so a build at another packer width states it with +pack_width.
        if (!$value$plusargs("pack_width=%d", width)) width = 64;
        power_on(50.0);
        configure(40'h00_8000_0000, 32'h0100_0000, limit != 0 ? 32'd5 : 32'd1);
        irq_sources_quiet();
        sb.set_readies(100, 100, 100, 100, 0, 0);

        // Drain figures: cycles from the handshake edge of the corner that
        // closes a full block to the edge of the block's last W beat, with
        // lane 0 alone and every AXI ready and the descriptor ready high.
        // The mesh block has 48 words, and the longest block, at full widths,
        // 76. With TRI64 the mesh stream makes two blocks, and no figure.
        sb.drain_measure_lane = limit != 0 ? -1 : 0;
        sb.push_full_block(0, 32'h0001_0000);
        wait_drained(3000);
        drain_mesh = sb.drain_cycles;
        drain_longest = -1;
        if (limit == 0) begin
            sb.drain_cycles = -1;
            sb.push_longest_block(0, 32'h0002_0000);
            wait_drained(3000);
            drain_longest = sb.drain_cycles;
        end
        sb.drain_measure_lane = -1;

        // Sustained mesh traffic. The geometry pipes are not in step, so each
        // lane starts with a short draw of its own length and then runs
        // meshes of its own width.
        for (int lane = 0; lane < 4; lane++) begin
            from_count[lane] = sb.lane_accepted[lane];
            sb.push_mesh(lane, 32'h0100_0000 * (lane + 1), 8, 1 + 3 * lane, 1);
            for (int draw = 1; draw < 3; draw++)
                sb.push_mesh(lane, 32'h0100_0000 * (lane + 1) + 32'h0001_0000 * draw, 20 + 3 * lane, 600 / (20 + 3 * lane), 1);
        end

        // The window opens once every lane has taken 300 corners and closes
        // when the first lane runs out of corners to send.
        do begin
            @(negedge clk);
            all_started = 1;
            for (int lane = 0; lane < 4; lane++)
                if (sb.lane_accepted[lane] - from_count[lane] < 300) all_started = 0;
        end while (!all_started);
        start_cycle = sb.cycle;
        start_total = sb.corners_total;
        do begin
            @(negedge clk);
            any_empty = 0;
            for (int lane = 0; lane < 4; lane++)
                if (sb.stream[lane].size() == 0) any_empty = 1;
        end while (!any_empty);
        end_cycle = sb.cycle;
        end_total = sb.corners_total;
        rate = real'(end_total - start_total) / real'(end_cycle - start_cycle);
        if (limit == 0) begin
            $display("FIGURE indices_per_cycle %0.3f", rate);
            $display("FIGURE drain_cycles %0d", drain_mesh);
            $display("FIGURE drain_cycles_longest %0d", drain_longest);
            if (drain_mesh < 0 || drain_longest < 0) sb.fail("drain figure not measured");
            // About 64 cycles at 128 bits, inversely to the packer width: the
            // 76-word block gets 100 cycles to its last beat at 128.
            else if (drain_longest > 100 * 128 / width)
                sb.fail($sformatf("the 76-word block took %0d cycles to drain at a packer width of %0d, limit %0d",
                                  drain_longest, width, 100 * 128 / width));
        end else begin
            $display("FIGURE indices_per_cycle_tri64 %0.3f", rate);
            if (sb.limit_blocks == 0) sb.fail("no block closed at the triangle limit");
        end
        if (rate < 3.96) sb.fail($sformatf("throughput %0.3f indices per cycle, target 3.96", rate));

        wait_drained(20000);
        check_quiescent();
    endtask

    // random traffic with random ready on every output stream
    task automatic run_random();
        power_on(50.0);
        configure(40'h3a_0010_0000, 32'h0400_0000);
        irq_sources_quiet();
        sb.error_every = 0;
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 500, 32'h0200_0000 * lane + sb.rand32() % 32'h0100_0000);
        for (int lane = 0; lane < 4; lane++) sb.push_dense_draws(lane, 400, 32'h0200_0000 * lane + 32'h0100_0000);
        for (int phase = 0; phase < 24; phase++) begin
            for (int lane = 0; lane < 4; lane++) begin
                sb.slot_ready_pct[lane] = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(10, 95);
                sb.gap_pct[lane] = sb.rand_range(0, 2) == 0 ? 0 : sb.rand_range(5, 70);
            end
            sb.desc_ready_pct = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(5, 90);
            sb.aw_ready_pct = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(10, 90);
            sb.w_ready_pct = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(20, 95);
            sb.b_delay_max = sb.rand_range(0, 30);
            sb.aw_after_w = phase % 4 == 1;
            sb.w_after_aw = phase % 4 == 3;
            // TRI64 set or cleared at a random point of the phase
            if (sb.chance(60)) begin
                int at = sb.rand_range(0, 399);
                wait_cycles(at);
                apb_write(CTRL, {29'd0, !sb.tri64_reg, 2'b01});
                wait_cycles(400 - at);
            end else begin
                wait_cycles(400);
            end
        end
        if (sb.tri64_reg) apb_write(CTRL, 32'd1);
        if (sb.limit_blocks == 0) sb.fail("no block closed at the triangle limit");
        sb.aw_after_w = 0;
        sb.w_after_aw = 0;
        sb.set_readies(100, 100, 100, 100, 3, 0);
        wait_drained(30000);
        check_quiescent();
        long_blocks_in_small_region();
    endtask

    // Lane 0 sends 76-word blocks and the others one-triangle draws into a
    // region that is raised by 512 bytes whenever the lanes stop. An arbiter
    // that passed over the waiting long block would give every raise to the
    // short ones.
    task automatic long_blocks_in_small_region();
        bit [31:0] size;
        int        raises = 0;

        size = 32'(sb.expect_pointer - sb.region_base) + 32'h400;
        sb.irq_region_known = -1;
        apb_write(SIZE, size);
        for (int k = 0; k < 3; k++) sb.push_longest_block(0, 32'h0f00_0000 + 32'h100 * k);
        for (int lane = 1; lane < 4; lane++) begin
            for (int draw = 0; draw < 40; draw++) begin
                bit [31:0] v = 32'h0f00_0000 + 32'h0010_0000 * lane + 32'h10 * draw;
                sb.push_triangle(lane, v, v + 1, v + 2, 1, 1);
            end
        end

        while (sb.stream[0].size() != 0 || sb.block_expect[0].size() != 0) begin
            wait_stopped(150, 20000);
            if (raises == 20) begin
                sb.fail($sformatf("lane 0 starved: %0d corners and %0d blocks left after %0d raises of SIZE",
                                  sb.stream[0].size(), sb.block_expect[0].size(), raises));
                break;
            end
            size += 32'h200;
            apb_write(SIZE, size);
            raises++;
        end
        if (sb.stream[1].size() == 0 || sb.stream[2].size() == 0 || sb.stream[3].size() == 0)
            sb.fail("the short draws ran out before lane 0 finished");

        apb_write(SIZE, size + 32'h0010_0000);
        wait_drained(30000);
        check_quiescent();
    endtask

    // remap hazards: back-to-back repeats, same-set pairs, full sets
    task automatic run_remap();
        power_on(50.0);
        configure(40'h00_0200_0000, 32'h0100_0000);
        irq_sources_quiet();
        sb.set_readies(100, 100, 100, 100, 0, 0);
        for (int lane = 0; lane < 4; lane++) sb.push_remap_patterns(lane, 0);
        wait_drained(20000);
        sb.set_readies(100, 100, 100, 100, 2, 35);
        for (int lane = 0; lane < 4; lane++) sb.push_remap_patterns(lane, 1);
        wait_drained(30000);
        check_quiescent();
    endtask

    // close causes, short draws on every lane at once, and block
    // boundaries that must not depend on timing
    function automatic bit same_words(bit [127:0] a [$], bit [127:0] b [$]);
        if (a.size() != b.size()) return 0;
        foreach (a[i]) if (a[i] != b[i]) return 0;
        return 1;
    endfunction

    // Blocks whose vertex records are empty (every vertex equal), so their
    // last word leaves while vertex reads still run, each followed at once
    // by a block of full-width records; and triangle counts of both
    // parities back to back, with short blocks after 128-triangle ones.
    function automatic void push_packer_edges();
        for (int k = 0; k < 3; k++) begin
            for (int lane = 0; lane < 4; lane++) begin
                bit [31:0] v = 32'h0300_0000 + 32'h0100_0000 * lane + 32'h1000 * k;
                int        flat = k == 1 ? 1 + lane : 21;
                for (int t = 0; t < flat; t++) sb.push_triangle(lane, v + 3 * t, v + 3 * t + 1, v + 3 * t + 2, t == flat - 1, 3);
                v += 32'h800;
                for (int t = 0; t < 3 + k; t++) sb.push_triangle(lane, v + 3 * t, v + 3 * t + 1, v + 3 * t + 2, t == 2 + k, 1);
            end
        end
        for (int lane = 1; lane < 3; lane++) begin
            int        counts [10] = '{128, 1, 2, 3, 4, 1, 1, 2, 5, 127};
            bit [31:0] v = 32'h0600_0000 + 32'h0100_0000 * lane;
            foreach (counts[i]) begin
                for (int t = 0; t < counts[i]; t++) sb.push_triangle(lane, v + t % 7, v + (t + 2) % 7, v + (t + 5) % 7, t == counts[i] - 1, 2);
                v += 32'h100;
            end
            sb.push_triangle(lane, v, v + 1, v + 2, 1, 1);
        end
    endfunction

    task automatic run_close();
        corner_t    saved [4][$];
        bit [127:0] first_pass [4][$];

        power_on(50.0);
        configure(40'h00_1000_0000, 32'h0100_0000);
        irq_sources_quiet();
        sb.set_readies(100, 100, 100, 100, 0, 0);
        sb.push_close_causes();
        wait_drained(20000);

        // one-triangle and two-triangle draws on all lanes at once
        for (int draw = 0; draw < 40; draw++) begin
            for (int lane = 0; lane < 4; lane++) begin
                bit [31:0] v = 32'h0100_0000 + 32'h100 * draw;
                sb.push_triangle(lane, v, v + 1, v + 2, draw % 3 != 0, draw % 4);
                if (draw % 3 == 0) sb.push_triangle(lane, v + 2, v + 1, v + 3, 1, draw % 4);
            end
        end
        wait_drained(20000);
        push_packer_edges();
        wait_drained(20000);

        // the same stream back to back and then with gaps and back-pressure
        for (int lane = 0; lane < 4; lane++) begin
            sb.push_random_draws(lane, 100, 32'h0200_0000 + 32'h0010_0000 * lane);
            saved[lane] = sb.stream[lane];
            sb.recorded_words[lane].delete();
        end
        sb.record_blocks = 1;
        wait_drained(20000);
        for (int lane = 0; lane < 4; lane++) begin
            first_pass[lane] = sb.recorded_words[lane];
            sb.recorded_words[lane].delete();
            sb.stream[lane] = saved[lane];
        end
        sb.set_readies(60, 50, 60, 70, 10, 45);
        wait_drained(40000);
        sb.record_blocks = 0;
        for (int lane = 0; lane < 4; lane++) begin
            if (first_pass[lane].size() == 0) sb.fail($sformatf("lane %0d: no blocks recorded", lane));
            if (!same_words(sb.recorded_words[lane], first_pass[lane]))
                sb.fail($sformatf("lane %0d: blocks differ with gaps and back-pressure (%0d words against %0d)", lane,
                               sb.recorded_words[lane].size(), first_pass[lane].size()));
        end
        sb.set_readies(100, 100, 100, 100, 0, 0);
        check_quiescent();
        close_at_limit();
    endtask

    // Lane 1 repeats six indices, so only the triangle count closes its
    // blocks. TRI64 is set while its block holds more than 64 triangles,
    // which closes that block at a later boundary and the next ones at 64,
    // and cleared in the middle of a block, which then runs on to 128. The
    // enable stays 1 all through, so the pointer must carry on.
    task automatic close_at_limit();
        int limit_before = sb.limit_blocks;
        for (int t = 0; t < 600; t++)
            sb.push_triangle(1, 32'h0700_0020 + t % 6, 32'h0700_0020 + (t + 1) % 6, 32'h0700_0020 + (t + 3) % 6, t == 599, 3);
        for (int lane = 0; lane < 4; lane += 2) sb.push_random_draws(lane, 150, 32'h0710_0000 + 32'h0010_0000 * lane);
        sb.push_mesh(3, 32'h0740_0000, 8, 12, 1);
        wait_triangles(1, 72, 3000);
        apb_write(CTRL, 32'd5);
        while (sb.limit_blocks < limit_before + 3 && sb.stream[1].size() != 0) wait_cycles(1);
        wait_triangles(1, 20, 3000);
        apb_write(CTRL, 32'd1);
        wait_drained(20000);
        if (sb.longest_limit_block <= 64) sb.fail("no block held more than 64 triangles when TRI64 rose");
        if (sb.limit_blocks < limit_before + 3) sb.fail($sformatf("%0d blocks closed at the limit", sb.limit_blocks - limit_before));
        check_quiescent();
    endtask

    // region running out, SIZE raised, BASE changes at the next enable rise
    task automatic wait_stopped(int quiet_cycles, int limit);
        longint last_total = sb.corners_total;
        int quiet = 0;
        int waited = 0;
        while (quiet < quiet_cycles) begin
            @(negedge clk);
            waited++;
            if (sb.corners_total != last_total) quiet = 0;
            else quiet++;
            last_total = sb.corners_total;
            if (waited > limit) begin
                sb.fail("lanes did not stop");
                return;
            end
        end
    endtask

    task automatic run_region();
        bit [31:0] value;
        longint    earlier;

        power_on(50.0);
        // starts 256 bytes below a 4 KB boundary, room for a few blocks
        configure(40'h05_0000_0f00, 32'h0000_0600);
        // REGION_FULL masked while the region runs out
        apb_write(IRQ_ENABLE, 32'h2);
        sb.irq_error_known = 0;
        sb.set_readies(100, 100, 100, 100, 4, 0);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 150, 32'h0100_0000 * lane);
        wait_stopped(400, 30000);
        apb_read(STATUS, value);
        if (!value[STATUS_REGION_FULL]) sb.fail($sformatf("STATUS %h with the region full", value));
        if (apb_irq !== 1'b0) sb.fail("apb_irq high with the region full and its enable at 0");

        // enable set and cleared while REGION_FULL is 1, and IRQ_ENABLE
        // written right behind a CTRL write that is still crossing
        sb.irq_region_known = 1;
        irq_enable_step(2'b11, 1);
        irq_enable_step(2'b10, 0);
        irq_enable_step(2'b00, 0);
        irq_enable_step(2'b01, 1);
        apb_back_to_back('{'{1, CTRL, 32'd1, 0}, '{1, IRQ_ENABLE, 32'hffff_fffe, 0}}, value);
        @(negedge pclk);
        if (apb_irq !== 1'b0) sb.fail("apb_irq high after IRQ_ENABLE was written 0xfffffffe");
        apb_read(IRQ_ENABLE, value);
        irq_enable_step(2'b11, 1);
        sb.irq_region_known = -1;
        if (!apb_irq) sb.fail("apb_irq low with the region full");
        if (sb.stream[0].size() + sb.stream[1].size() + sb.stream[2].size() + sb.stream[3].size() == 0)
            sb.fail("region never ran out");

        // more room: the pointer carries on
        earlier = sb.corners_total;
        apb_write(SIZE, 32'h0010_0000);
        wait_cycles(300);
        if (sb.corners_total == earlier) sb.fail("lanes did not restart after SIZE was raised");
        apb_read(STATUS, value);
        if (value[STATUS_REGION_FULL]) sb.fail("REGION_FULL still set after SIZE was raised");
        wait_cycles(20);
        if (apb_irq) sb.fail("apb_irq still high after SIZE was raised");

        // a new BASE while enabled changes nothing until the enable rises
        apb_write(BASE_LO, 32'h0000_0000);
        apb_write(BASE_HI, 32'h0000_0006);
        wait_drained(40000);
        apb_write(CTRL, 32'd0);
        wait_cycles(100);
        apb_write(CTRL, 32'd1);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 20, 32'h0500_0000 * lane);
        wait_drained(20000);

        // BASE, SIZE and the enable written back to back
        apb_write(CTRL, 32'd0);
        wait_cycles(100);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 20, 32'h0700_0000 * lane);
        configure(40'h07_7fff_ff00, 32'h0002_0000);
        wait_drained(20000);
        check_quiescent();

        // BASE_LO, CTRL = 0 and CTRL = 1 back to back reload the pointer
        apb_back_to_back('{'{1, BASE_LO, 32'h0123_4560, 0}, '{1, CTRL, 32'd0, 0}, '{1, CTRL, 32'd1, 0}}, value);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 8, 32'h0800_0000 * lane);
        wait_drained(20000);

        // a second BASE_LO written while the fall of the enable crosses
        apb_back_to_back('{'{1, BASE_LO, 32'h0234_5670, 0}, '{1, CTRL, 32'd0, 0}, '{1, BASE_LO, 32'h0345_6780, 0},
                           '{1, CTRL, 32'd1, 0}}, value);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 8, 32'h0900_0000 * lane);
        wait_drained(20000);
        check_quiescent();
        limit_against_full_region();
        region_at_address_top();
    endtask

    // A region that ends at 2^40 holds exactly three one-triangle blocks of
    // three words. The fourth block waits for room, since a block never
    // passes BASE + SIZE, and goes only to the BASE of the next enable rise.
    task automatic region_at_address_top();
        bit [31:0] value;
        longint    blocks_before;
        apb_write(CTRL, 32'd0);
        wait_cycles(100);
        configure(40'hff_ffff_ff70, 32'h0000_0090);
        wait_cycles(30);
        blocks_before = sb.blocks_total;
        for (int t = 0; t < 4; t++)
            sb.push_triangle(0, 32'h0c00_0000 + 3 * t, 32'h0c00_0001 + 3 * t, 32'h0c00_0002 + 3 * t, 1, 3);
        wait_stopped(300, 20000);
        if (sb.blocks_total - blocks_before != 3)
            sb.fail($sformatf("%0d blocks described in a region of three blocks at the top of the address space", sb.blocks_total - blocks_before));
        apb_read(STATUS, value);
        if (!value[STATUS_REGION_FULL]) sb.fail($sformatf("STATUS %h with a block waiting at the top of the address space", value));
        apb_write(CTRL, 32'd0);
        wait_cycles(100);
        configure(40'h0a_0000_0000, 32'h0001_0000);
        wait_drained(20000);
        if (sb.blocks_total - blocks_before != 4) sb.fail("the waiting block was not written after the enable rose at a new BASE");
        check_quiescent();
    endtask

    // The triangle limit against a staging bank that stays busy. With no
    // room left in the region, each lane's one-triangle block waits in its
    // packer while the lane fills the next block from six indices. In the
    // first round TRI64 rises once those blocks hold more than 64
    // triangles, in the second it is 1 throughout. A lane that let the next
    // triangle in before such a close would write it into the busy bank.
    task automatic limit_against_full_region();
        bit [31:0] size;
        for (int lane = 0; lane < 4; lane++) begin
            sb.gap_pct[lane] = 4 * lane;
            sb.admission_exact[lane] = 1;
        end
        for (int round = 0; round < 2; round++) begin
            size = 32'(sb.expect_pointer - sb.region_base);
            apb_write(SIZE, size);
            // the new SIZE is in the core before the first block closes
            wait_cycles(30);
            for (int lane = 0; lane < 4; lane++) begin
                bit [31:0] v = 32'h0b00_0000 + 32'h0010_0000 * lane + 32'h1000 * round;
                sb.push_triangle(lane, v + 32'h100, v + 32'h101, v + 32'h102, 1, 1);
                for (int t = 0; t < 160; t++) sb.push_triangle(lane, v + t % 6, v + (t + 1) % 6, v + (t + 3) % 6, t == 159, 3);
            end
            if (round == 0) begin
                wait_triangles(0, 76, 5000);
                apb_write(CTRL, 32'd5);
            end
            wait_stopped(300, 20000);
            if (sb.streams_left() == 0) sb.fail("the lanes finished without waiting for room");
            apb_write(SIZE, size + 32'h0001_0000);
            wait_drained(20000);
        end
        if (sb.longest_limit_block <= 64) sb.fail("no block held more than 64 triangles when TRI64 rose");
        limit_change_probe(0);
        limit_change_probe(1);
        if (sb.exact_near_limit == 0) sb.fail("no lane was seen at 60 or 61 triangles against a busy bank");
        for (int lane = 0; lane < 4; lane++) sb.admission_exact[lane] = 0;
        apb_write(CTRL, 32'd1);
        sb.set_readies(100, 100, 100, 100, 0, 0);
        check_quiescent();
    endtask

    // Each lane takes a change of TRI64 at one clk edge. Lane 0 shows that
    // edge at its ready, since its block holds 63 triangles and its other
    // bank waits for room. Lanes 1 to 3 hold 63 triangles and two corners,
    // and their third corners are accepted at three edges in a row around
    // the earliest arrival that the crossing table allows, so that one of
    // them reaches R1 at the edge of the change itself. A fall reaches the
    // close rule at that edge, and a rise three edges later.
    task automatic limit_change_probe(bit value);
        bit [31:0] size;
        bit [31:0] v [4];
        longint    written_ps;
        longint    earliest;
        longint    start;
        longint    change_edge = -1;
        longint    taken [4];
        int        waited = 0;

        size = 32'(sb.expect_pointer - sb.region_base);
        apb_write(SIZE, size);
        wait_cycles(30);
        for (int lane = 0; lane < 4; lane++) begin
            sb.gap_pct[lane] = 0;
            v[lane] = 32'h0c00_0000 + 32'h0010_0000 * lane + 32'h1000 * value;
            if (lane == 0) sb.push_triangle(0, v[0] + 32'h100, v[0] + 32'h101, v[0] + 32'h102, 1, 1);
            for (int t = 0; t < 63; t++) sb.push_triangle(lane, v[lane] + t % 6, v[lane] + (t + 1) % 6, v[lane] + (t + 3) % 6, 0, 3);
            if (lane != 0) begin
                sb.stream[lane].push_back(sb.make_corner(lane, v[lane] + 3, 3, 0));
                sb.stream[lane].push_back(sb.make_corner(lane, v[lane] + 4, 3, 0));
            end
        end
        while (sb.streams_left() != 0 && waited < 3000) begin
            wait_cycles(1);
            waited++;
        end
        wait_cycles(20);
        if (sb.streams_left() != 0 || vtx_ready[0] !== value)
            sb.fail($sformatf("probe of TRI64 = %0d: lanes not in place (%0d corners left, lane 0 ready %b)", value, sb.streams_left(), vtx_ready[0]));

        // third corners held back until the write is done
        for (int lane = 1; lane < 4; lane++) begin
            sb.offer_from[lane] = 64'h7fff_ffff_ffff;
            sb.stream[lane].push_back(sb.make_corner(lane, v[lane], 3, 0));
        end
        start = sb.cycle;
        apb_write(CTRL, {29'd0, value, 2'b01});
        written_ps = sb.write_edge_ps;
        earliest = sb.edge_from(written_ps + sb.pclk_ps + 3 * sb.clk_ps);
        if (sb.cycle >= earliest - 4) sb.fail("probe of TRI64: the write ended too late to place the third corners");
        for (int lane = 1; lane < 4; lane++) sb.offer_from[lane] = earliest + (value ? lane - 1 : lane - 4) - 1;
        wait_cycles(40);
        for (int lane = 1; lane < 4; lane++) taken[lane] = sb.last_accept[lane];

        // the edge of the change, from lane 0's ready, against the crossing table
        for (longint n = start; n < sb.cycle && change_edge < 0; n++)
            if (sb.ready_seen[0].exists(n) && sb.ready_seen[0][n] == !value) change_edge = n - 1;
        if (change_edge < 0) begin
            sb.fail($sformatf("probe of TRI64 = %0d: lane 0's ready did not follow", value));
        end else if (sb.edge_ps(change_edge) < written_ps + sb.pclk_ps + 3 * sb.clk_ps
                     || sb.edge_ps(change_edge) > written_ps + sb.pclk_ps + 5 * sb.clk_ps) begin
            sb.fail($sformatf("probe of TRI64 = %0d: lane 0's admission took it %0d ps after the write, outside 1 pclk and 3 to 5 clk cycles",
                              value, sb.edge_ps(change_edge) - written_ps));
        end

        // the rest of each draw, so that the closes in doubt settle
        for (int lane = 0; lane < 4; lane++) begin
            sb.offer_from[lane] = 0;
            for (int t = 64; t < 70; t++) sb.push_triangle(lane, v[lane] + t % 6, v[lane] + (t + 1) % 6, v[lane] + (t + 3) % 6, t == 69, 3);
        end
        waited = 0;
        while ((sb.model[1].undecided || sb.model[2].undecided || sb.model[3].undecided) && waited < 2000) begin
            wait_cycles(1);
            waited++;
        end

        // each third corner against the edge of the change
        if (change_edge >= 0)
            $display("- probe of TRI64 = %0d: the lanes took it at edge %0d, %0d ps after the write, third corners at edges %0d to %0d",
                     value, change_edge, sb.edge_ps(change_edge) - written_ps, earliest + (value ? 0 : -3), earliest + (value ? 2 : -1));
        for (int lane = 1; lane < 4 && change_edge >= 0; lane++) begin
            longint accepted = earliest + (value ? lane - 1 : lane - 4);
            bit     closed = 0;
            bit     expected = value ? (accepted + 2 >= change_edge + 3) : (accepted + 2 < change_edge);
            for (int i = 0; i < sb.close_marks[lane].size(); i++) if (sb.close_marks[lane][i].accepted == accepted) closed = 1;
            if (taken[lane] != accepted)
                sb.fail($sformatf("probe of TRI64 = %0d: lane %0d's third corner accepted at edge %0d, not %0d", value, lane, taken[lane], accepted));
            else if (closed && !expected)
                sb.fail($sformatf("probe of TRI64 = %0d: lane %0d's block closed at the third corner of edge %0d, the lanes took the change at edge %0d",
                                  value, lane, accepted, change_edge));
            else if (!closed && expected)
                sb.fail($sformatf("probe of TRI64 = %0d: lane %0d's block stayed open at the third corner of edge %0d, the lanes took the change at edge %0d",
                                  value, lane, accepted, change_edge));
        end

        apb_write(SIZE, size + 32'h0001_0000);
        wait_drained(20000);
    endtask

    // SLVERR and DECERR responses
    task automatic run_axi_error();
        bit [31:0] value;

        power_on(50.0);
        configure(40'h00_3000_0000, 32'h0100_0000);
        // AXI_ERROR masked while the errors come in
        apb_write(IRQ_ENABLE, 32'h1);
        sb.irq_region_known = 0;
        sb.set_readies(100, 80, 80, 90, 8, 10);
        sb.error_every = 3;
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 60, 32'h0100_0000 * lane);
        wait_drained(20000);
        sb.error_every = 0;
        check_quiescent(1);

        // enable set and cleared while AXI_ERROR is 1
        sb.irq_error_known = 1;
        irq_enable_step(2'b11, 1);
        irq_enable_step(2'b01, 0);
        irq_enable_step(2'b10, 1);
        irq_enable_step(2'b00, 0);
        irq_enable_step(2'b11, 1);
        wait_cycles(40);
        sb.irq_error_known = -1;

        // sticky until cleared; the clear leaves the enable alone
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 20, 32'h0800_0000 + 32'h0100_0000 * lane);
        wait_drained(20000);
        check_quiescent(1);
        apb_back_to_back('{'{1, CTRL, 32'd3, 0}, '{0, STATUS, 32'd0, 0}}, value);
        if (value[STATUS_AXI_ERROR]) sb.fail($sformatf("STATUS %h straight after CLEAR_ERROR", value));
        apb_read(CTRL, value);
        wait_cycles(40);
        check_quiescent(0);

        // four blocks written and answered, their descriptors held back
        sb.set_readies(100, 0, 100, 100, 2, 0);
        for (int lane = 0; lane < 4; lane++) begin
            bit [31:0] v = 32'h0a00_0000 + 32'h0100_0000 * lane;
            sb.push_triangle(lane, v, v + 1, v + 2, 1, lane);
        end
        wait_cycles(60);
        for (int waited = 0; sb.streams_left() != 0 || sb.aw_addr_q.size() != 0 || sb.w_data_q.size() != 0 || sb.b_queue.size() != 0; waited++) begin
            if (waited == 3000) begin
                sb.fail($sformatf("held blocks not written after 3000 cycles:%s", sb.state_report()));
                break;
            end
            wait_cycles(1);
        end
        wait_cycles(40);
        apb_read(STATUS, value);
        if (value[STATUS_IDLE]) sb.fail($sformatf("STATUS %h reads IDLE with four descriptors held back", value));
        sb.set_readies(100, 80, 80, 90, 8, 10);
        wait_drained(3000);
        check_quiescent(0);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 30, 32'h0900_0000 + 32'h0100_0000 * lane);
        wait_drained(20000);
        check_quiescent(0);
    endtask

    // rst_n alone in mid-traffic, with APB reads all through it
    task automatic core_reset_with_reads(real hold_ns);
        realtime fall_time = 0;
        bit      holding = 1;

        fork
            begin
                @(negedge clk);
                #(real'(sb.rand_range(0, 900)) * 0.001);
                rst_n = 1'b0;
                fall_time = $realtime;
                #(hold_ns);
                rst_n = 1'b1;
                holding = 0;
            end
            begin
                bit [7:0] read_address [4] = '{STATUS, POINTER_LO, BLOCKS, CORNERS};
                int       k = 0;
                @(negedge clk);
                while (holding) begin
                    bit [31:0] value;
                    int        waits;
                    realtime   start = $realtime;
                    apb_access(0, read_address[k % 4], 0, value, waits);
                    // once the fall has had 150 ns to cross, reads answer at once
                    if (!rst_n && start > fall_time + 150.0) begin
                        if (waits != 0) sb.fail($sformatf("read of %h during rst_n waited %0d cycles", read_address[k % 4], waits));
                        if (value != (read_address[k % 4] == STATUS ? 32'h1 : 32'h0))
                            sb.fail($sformatf("read of %h during rst_n gave %h", read_address[k % 4], value));
                    end
                    k++;
                end
            end
        join
    endtask

    task automatic run_core_reset();
        bit [31:0] value;
        int        limit_before;

        power_on(50.0);
        configure(40'h00_4000_0000, 32'h0010_0000);
        // TRI64 and an interrupt enable that rst_n must leave alone
        apb_write(CTRL, 32'd5);
        apb_write(IRQ_ENABLE, 32'h1);
        sb.set_readies(80, 70, 80, 80, 6, 20);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 200, 32'h0100_0000 * lane);
        wait_cycles(1500);

        // The geometry pipes, consumers and AXI slave reset with the core,
        // and offer new corners from the first cycle after the reset.
        fork
            core_reset_with_reads(1500.0);
            begin
                wait (!rst_n);
                wait_cycles(2);
                for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 60, 32'h0a00_0000 + 32'h0100_0000 * lane);
            end
        join
        apb_read(STATUS, value);
        apb_read(CTRL, value);
        if (value != 32'h5) sb.fail($sformatf("CTRL %h after rst_n, written 5", value));
        apb_read(IRQ_ENABLE, value);
        if (value != 32'h1) sb.fail($sformatf("IRQ_ENABLE %h after rst_n, written 1", value));

        // TRI64 still holds in the core: lane 1 repeats six indices
        limit_before = sb.limit_blocks;
        for (int t = 0; t < 200; t++)
            sb.push_triangle(1, 32'h0d00_0020 + t % 6, 32'h0d00_0020 + (t + 1) % 6, 32'h0d00_0020 + (t + 3) % 6, t == 199, 3);
        wait_drained(30000);
        if (sb.limit_blocks < limit_before + 3) sb.fail($sformatf("%0d blocks closed at the limit after rst_n", sb.limit_blocks - limit_before));
        check_quiescent();

        // a second reset with descriptors held back, the enable still 1
        sb.set_readies(100, 0, 100, 100, 0, 0);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 80, 32'h0b00_0000 + 32'h0100_0000 * lane);
        wait_cycles(800);
        fork
            core_reset_with_reads(300.0);
            begin
                wait (!rst_n);
                wait_cycles(2);
                for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 40, 32'h0c00_0000 + 32'h0100_0000 * lane);
            end
        join
        sb.set_readies(100, 100, 100, 100, 0, 0);
        wait_drained(30000);
        check_quiescent();
    endtask

    // presetn alone in mid-traffic: the core finishes open blocks and stops
    task automatic run_apb_reset();
        bit [31:0] value;
        int        waits;
        int        left [4];

        power_on(50.0);
        configure(40'h00_5000_0000, 32'h0100_0000);
        // TRI64 and interrupt enables that presetn must reset
        apb_write(CTRL, 32'd5);
        apb_write(IRQ_ENABLE, 32'h0);
        sb.set_readies(100, 90, 100, 100, 3, 5);
        for (int lane = 0; lane < 4; lane++) begin
            sb.push_mesh(lane, 32'h0100_0000 * (lane + 1), 12, 12, 1);
            sb.push_mesh(lane, 32'h0100_0000 * (lane + 1) + 32'h1000, 12, 12, 1);
        end
        wait_cycles(400 + sb.rand_range(0, 100));

        fork
            begin
                @(negedge pclk);
                #(real'(sb.rand_range(0, 9000)) * 0.001);
                presetn = 1'b0;
                #(100.0);
                presetn = 1'b1;
            end
            begin
                // an access offered during the reset must not complete in it
                wait (!presetn);
                @(negedge pclk);
                @(negedge pclk);
                apb_access(0, CTRL, 0, value, waits, 1);
                if (value != 0) sb.fail($sformatf("CTRL %h after presetn", value));
            end
        join

        // APB access in the first cycle after the reset. The core keeps its
        // region, so the lanes finish without REGION_FULL.
        sb.irq_must_stay_low = 1;
        apb_read(BASE_LO, value);
        apb_read(STATUS, value);
        if (value[STATUS_REGION_FULL]) sb.fail($sformatf("STATUS %h while the lanes finish after presetn", value));
        apb_read(IRQ_ENABLE, value);
        if (value != 32'h3) sb.fail($sformatf("IRQ_ENABLE %h after presetn", value));
        repeat (20) @(negedge pclk);
        sb.start_enable_rule();
        wait_drained(20000, 0);
        sb.irq_must_stay_low = 0;
        wait_cycles(300);
        for (int lane = 0; lane < 4; lane++) left[lane] = sb.stream[lane].size();
        if (left[0] + left[1] + left[2] + left[3] == 0) sb.fail("presetn came too late to stop any lane");
        apb_read(STATUS, value);
        if (!value[STATUS_IDLE]) sb.fail($sformatf("STATUS %h: not idle after presetn", value));

        configure(40'h00_5800_0000, 32'h0100_0000);
        wait_drained(20000);
        check_quiescent();
    endtask

    // both resets at their minimum, alone and together, swept across a
    // configuration write and a status read in flight
    task automatic pulse_resets(bit core, bit apb, real offset_ns);
        #(offset_ns);
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        #(RESET_MIN_NS);
        if (core) rst_n = 1'b1;
        if (apb) presetn = 1'b1;
    endtask

    function automatic void push_small(int tag);
        for (int lane = 0; lane < 4; lane++) begin
            bit [31:0] v = 32'h0100_0000 * lane + 32'h10 * tag;
            sb.push_triangle(lane, v, v + 1, v + 2, 1, tag % 4);
        end
    endfunction

    // One triangle a lane, offered from the first cycle after rst_n ends
    task automatic traffic_after_core_reset(int tag);
        wait (!rst_n);
        wait_cycles(2);
        push_small(tag);
    endtask

    task automatic run_reset_min();
        bit [31:0] value;

        // both resets at 40 ns from the start state
        power_on(RESET_MIN_NS);
        check_reset_values();
        configure(40'h00_6000_0000, 32'h0100_0000);
        sb.set_readies(100, 100, 100, 100, 0, 0);
        push_small(0);
        wait_drained(3000);

        // rst_n alone across a configuration write
        for (int k = 0; k < 40; k++) begin
            @(negedge pclk);
            fork
                apb_write(SIZE, 32'h0100_0000 + 32'h10 * k);
                pulse_resets(1, 0, real'(k) * period_ns);
                traffic_after_core_reset(k);
            join
            wait_drained(3000);
        end

        // rst_n alone across a status read
        for (int k = 0; k < 40; k++) begin
            @(negedge pclk);
            fork
                apb_read(STATUS, value);
                pulse_resets(1, 0, real'(k) * 2.0 * period_ns);
                traffic_after_core_reset(k + 1);
            join
            wait_drained(3000);
        end

        // presetn alone across a status read and a configuration write
        for (int k = 0; k < 40; k++) begin
            @(negedge pclk);
            fork
                if (k % 2 == 0) apb_read(STATUS, value);
                else apb_write(BASE_LO, 32'h6000_0000);
                pulse_resets(0, 1, real'(k) * 3.0 * period_ns);
            join
            // access from the first cycle after the reset, then the enable again
            configure(40'h00_6000_0000 + 40'h0010_0000 * k, 32'h0100_0000);
            push_small(k + 2);
            wait_drained(3000);
        end

        // both together
        for (int k = 0; k < 24; k++) begin
            @(negedge pclk);
            fork
                if (k % 2 == 0) apb_read(STATUS, value);
                else apb_write(SIZE, 32'h0200_0000);
                pulse_resets(1, 1, real'(k) * 4.0 * period_ns);
                traffic_after_core_reset(k + 3);
            join
            configure(40'h00_7000_0000, 32'h0100_0000);
            wait_drained(3000);
        end
        check_quiescent();
    endtask

    // enable cleared with open blocks and open triangles
    task automatic run_enable_drop();
        bit [31:0] value;
        int        left [4];

        int        limit_before;

        power_on(50.0);
        configure(40'h00_9000_0000, 32'h0100_0000);
        irq_sources_quiet();
        sb.set_readies(100, 100, 100, 100, 2, 10);
        sb.push_mesh(0, 32'h0100_0000, 16, 16, 1);
        sb.push_mesh(0, 32'h0110_0000, 8, 8, 1);
        for (int t = 0; t < 200; t++) begin
            bit [31:0] v = 32'h0200_0000 + 3 * t;
            sb.push_triangle(1, v, v + 1, v + 2, t == 199, 1);
        end
        sb.push_random_draws(1, 40, 32'h0210_0000);
        sb.push_random_draws(2, 300, 32'h0300_0000);
        sb.push_mesh(3, 32'h0400_0000, 4, 2, 1);
        wait_cycles(500 + sb.rand_range(0, 60));
        if (sb.stream[3].size() != 0) sb.fail("lane 3 should have finished its short draw");

        // TRI64 set during the draws, cleared with the enable, and set
        // again while the lanes finish their draws
        apb_write(CTRL, 32'd5);
        apb_write(CTRL, 32'd0);
        wait_cycles(40);
        sb.start_enable_rule();
        apb_write(CTRL, 32'd4);
        limit_before = sb.limit_blocks;
        sb.push_mesh(3, 32'h0410_0000, 4, 2, 1);
        wait_drained(30000, 0);
        if (sb.limit_blocks == limit_before) sb.fail("no block closed at the limit with the enable at 0");
        wait_cycles(300);
        for (int lane = 0; lane < 4; lane++) left[lane] = sb.stream[lane].size();
        if (left[3] == 0) sb.fail("lane 3 took a draw with the enable at 0");
        if (left[0] == 0 && left[1] == 0 && left[2] == 0) sb.fail("the enable fell too late to stop any lane");
        check_quiescent();

        apb_write(CTRL, 32'd5);
        wait_drained(30000);
        check_quiescent();
    endtask

    initial begin : watchdog
        longint limit_ns;
        if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 100_000;
        #(real'(limit_ns));
        sb.fail("watchdog: the run did not finish");
        finish_run();
    end

    initial begin : main
        int seed;
        real period;
        if (!$value$plusargs("period_ns=%f", period)) period = 0.909;
        sb.clk_ps = longint'(period * 1000.0);
        sb.clk_high_ps = longint'($floor(period * 500.0));
        sb.pclk_ps = longint'(2000.0 * PCLK_HALF_NS);
        if (!$value$plusargs("test=%s", sb.test_name)) sb.test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        sb.random_state = mix(32'(seed) ^ 32'h5eed_0000) | 32'h1;
        if (!model_self_check()) sb.fail("reference model self-check (packed-format example, remap order, triangle limit)");
        case (sb.test_name)
            "workload": run_workload();
            "random": run_random();
            "remap": run_remap();
            "close": run_close();
            "region": run_region();
            "axi_error": run_axi_error();
            "core_reset": run_core_reset();
            "apb_reset": run_apb_reset();
            "reset_min": run_reset_min();
            "enable_drop": run_enable_drop();
            default: sb.fail($sformatf("unknown test %s", sb.test_name));
        endcase
        finish_run();
    end

endmodule
