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

    // The odd start keeps pclk edges walking across the clk edges
    initial begin : apb_clock
        #3.7;
        forever #5.0 pclk = ~pclk;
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

    task automatic finish_run();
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

    always @(negedge rst_n) begin
        core_low_edges = 0;
        core_reset_event = 1'b1;
    end

    always @(posedge rst_n) core_high_edges = 0;

    always @(negedge presetn) begin
        apb_low_edges = 0;
        sb.apb_reset();
    end

    always @(posedge presetn) apb_high_edges = 0;

    always @(posedge clk) begin
        if (!rst_n) core_low_edges++;
        else core_high_edges++;
    end

    always @(posedge pclk) begin
        if (!presetn) apb_low_edges++;
        else apb_high_edges++;
    end

    // Transfers count from the fifth edge after the reset input rises; the
    // outputs still hold their reset values before that.
    wire core_live = rst_n && core_high_edges >= 5;
    wire core_quiet = (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 4);
    wire apb_quiet = (!presetn && apb_low_edges >= 4) || (presetn && apb_high_edges <= 4);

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

        // drive; a valid stays up until its transfer
        for (int lane = 0; lane < 4; lane++) begin
            if (!rst_n) begin
                vtx_valid[lane] = 1'b0;
            end else if (!vtx_valid[lane] || vtx_taken[lane]) begin
                if (sb.stream[lane].size() != 0 && !sb.chance(sb.gap_pct[lane])) begin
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
        axi_awready = rst_n && sb.chance(sb.aw_ready_pct);
        axi_wready = rst_n && sb.chance(sb.w_ready_pct);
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

    initial begin : apb_master
        apb_request_t request;
        bit [31:0]    read_data;
        int           waits;
        bit           done;
        bit           in_window;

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
                if (done) sb.apb_completed(request.write, request.address, request.data, read_data, waits, in_window);
                else waits = -1;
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
        if (apb_irq !== axi_error_expected) sb.fail($sformatf("apb_irq %b when drained", apb_irq));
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

    task automatic configure(bit [39:0] base, bit [31:0] size);
        apb_write(BASE_LO, base[31:0]);
        apb_write(BASE_HI, {24'd0, base[39:32]});
        apb_write(SIZE, size);
        apb_write(CTRL, 32'd1);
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

        power_on(50.0);
        configure(40'h00_8000_0000, 32'h0100_0000);
        sb.set_readies(100, 100, 100, 100, 0, 0);

        // Drain figure: cycles from the handshake edge of the corner that
        // closes a full block to the edge of the block's last W beat, with
        // lane 0 alone and every AXI ready and the descriptor ready high.
        sb.drain_measure_lane = 0;
        sb.push_full_block(0, 32'h0001_0000);
        wait_drained(3000);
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
        $display("FIGURE indices_per_cycle %0.3f", rate);
        $display("FIGURE drain_cycles %0d", sb.drain_cycles);
        if (sb.drain_cycles < 0) sb.fail("drain figure not measured");
        if (rate < 3.96) sb.fail($sformatf("throughput %0.3f indices per cycle, target 3.96", rate));

        wait_drained(20000);
        check_quiescent();
    endtask

    // random traffic with random ready on every output stream
    task automatic run_random();
        power_on(50.0);
        configure(40'h3a_0010_0000, 32'h0400_0000);
        sb.error_every = 0;
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 500, 32'h0200_0000 * lane + sb.rand32() % 32'h0100_0000);
        for (int phase = 0; phase < 24; phase++) begin
            for (int lane = 0; lane < 4; lane++) begin
                sb.slot_ready_pct[lane] = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(10, 95);
                sb.gap_pct[lane] = sb.rand_range(0, 2) == 0 ? 0 : sb.rand_range(5, 70);
            end
            sb.desc_ready_pct = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(5, 90);
            sb.aw_ready_pct = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(10, 90);
            sb.w_ready_pct = sb.rand_range(0, 3) == 0 ? 100 : sb.rand_range(20, 95);
            sb.b_delay_max = sb.rand_range(0, 30);
            wait_cycles(400);
        end
        sb.set_readies(100, 100, 100, 100, 3, 0);
        wait_drained(30000);
        check_quiescent();
    endtask

    // remap hazards: back-to-back repeats, same-set pairs, full sets
    task automatic run_remap();
        power_on(50.0);
        configure(40'h00_0200_0000, 32'h0100_0000);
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

    task automatic run_close();
        corner_t    saved [4][$];
        bit [127:0] first_pass [4][$];

        power_on(50.0);
        configure(40'h00_1000_0000, 32'h0100_0000);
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
        sb.set_readies(100, 100, 100, 100, 4, 0);
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 150, 32'h0100_0000 * lane);
        wait_stopped(400, 30000);
        apb_read(STATUS, value);
        if (!value[STATUS_REGION_FULL]) sb.fail($sformatf("STATUS %h with the region full", value));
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
    endtask

    // SLVERR and DECERR responses
    task automatic run_axi_error();
        bit [31:0] value;

        power_on(50.0);
        configure(40'h00_3000_0000, 32'h0100_0000);
        sb.set_readies(100, 80, 80, 90, 8, 10);
        sb.error_every = 3;
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 60, 32'h0100_0000 * lane);
        wait_drained(20000);
        sb.error_every = 0;
        check_quiescent(1);

        // sticky until cleared; the clear leaves the enable alone
        for (int lane = 0; lane < 4; lane++) sb.push_random_draws(lane, 20, 32'h0800_0000 + 32'h0100_0000 * lane);
        wait_drained(20000);
        check_quiescent(1);
        apb_write(CTRL, 32'd3);
        apb_read(CTRL, value);
        wait_cycles(40);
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

        power_on(50.0);
        configure(40'h00_4000_0000, 32'h0010_0000);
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
        wait_drained(30000);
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

        // APB access in the first cycle after the reset
        apb_read(BASE_LO, value);
        repeat (20) @(negedge pclk);
        sb.start_enable_rule();
        wait_drained(20000, 0);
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

        power_on(50.0);
        configure(40'h00_9000_0000, 32'h0100_0000);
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

        apb_write(CTRL, 32'd0);
        wait_cycles(40);
        sb.start_enable_rule();
        sb.push_mesh(3, 32'h0410_0000, 4, 2, 1);
        wait_drained(30000, 0);
        wait_cycles(300);
        for (int lane = 0; lane < 4; lane++) left[lane] = sb.stream[lane].size();
        if (left[3] == 0) sb.fail("lane 3 took a draw with the enable at 0");
        if (left[0] == 0 && left[1] == 0 && left[2] == 0) sb.fail("the enable fell too late to stop any lane");
        check_quiescent();

        apb_write(CTRL, 32'd1);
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
        if (!$value$plusargs("test=%s", sb.test_name)) sb.test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        sb.random_state = mix(32'(seed) ^ 32'h5eed_0000) | 32'h1;
        if (!model_self_check()) sb.fail("reference model self-check (packed-format example, remap order)");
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
