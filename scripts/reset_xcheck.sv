// Control outputs after reset, from an all-unknown start
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CLK_HALF_NS = 0.4545;
    localparam real PCLK_HALF_NS = 5.0;
    localparam real RESET_NS = 40.0;
    localparam int IDLE_CYCLES = 20;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg scan_en = 1'b0;
    reg [15:0] scan_in = '0;

    wire [3:0] vtx_ready;
    wire [3:0] slot_valid;
    wire desc_valid;
    wire axi_awvalid;
    wire axi_wvalid;
    wire axi_wlast;
    wire axi_bready;
    wire apb_pready;
    wire apb_irq;
    wire [15:0] scan_out;

    always #(CLK_HALF_NS) clk = ~clk;
    always #(PCLK_HALF_NS) pclk = ~pclk;

    nechako_vtc dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .vtx0_valid(1'b0),
        .vtx0_ready(vtx_ready[0]),
        .vtx0_index(32'd0),
        .vtx0_x(24'd0),
        .vtx0_y(24'd0),
        .vtx0_z(32'd0),
        .vtx0_w(32'd0),
        .vtx0_last(1'b0),
        .vtx1_valid(1'b0),
        .vtx1_ready(vtx_ready[1]),
        .vtx1_index(32'd0),
        .vtx1_x(24'd0),
        .vtx1_y(24'd0),
        .vtx1_z(32'd0),
        .vtx1_w(32'd0),
        .vtx1_last(1'b0),
        .vtx2_valid(1'b0),
        .vtx2_ready(vtx_ready[2]),
        .vtx2_index(32'd0),
        .vtx2_x(24'd0),
        .vtx2_y(24'd0),
        .vtx2_z(32'd0),
        .vtx2_w(32'd0),
        .vtx2_last(1'b0),
        .vtx3_valid(1'b0),
        .vtx3_ready(vtx_ready[3]),
        .vtx3_index(32'd0),
        .vtx3_x(24'd0),
        .vtx3_y(24'd0),
        .vtx3_z(32'd0),
        .vtx3_w(32'd0),
        .vtx3_last(1'b0),
        .slot0_valid(slot_valid[0]),
        .slot0_ready(1'b1),
        .slot0_id(),
        .slot0_new(),
        .slot0_first(),
        .slot1_valid(slot_valid[1]),
        .slot1_ready(1'b1),
        .slot1_id(),
        .slot1_new(),
        .slot1_first(),
        .slot2_valid(slot_valid[2]),
        .slot2_ready(1'b1),
        .slot2_id(),
        .slot2_new(),
        .slot2_first(),
        .slot3_valid(slot_valid[3]),
        .slot3_ready(1'b1),
        .slot3_id(),
        .slot3_new(),
        .slot3_first(),
        .desc_valid(desc_valid),
        .desc_ready(1'b1),
        .desc_addr(),
        .desc_xmin(),
        .desc_xmax(),
        .desc_ymin(),
        .desc_ymax(),
        .desc_vcount(),
        .desc_tcount(),
        .desc_lane(),
        .desc_error(),
        .axi_awvalid(axi_awvalid),
        .axi_awready(1'b1),
        .axi_awaddr(),
        .axi_awlen(),
        .axi_wvalid(axi_wvalid),
        .axi_wready(1'b1),
        .axi_wdata(),
        .axi_wlast(axi_wlast),
        .axi_bvalid(1'b0),
        .axi_bready(axi_bready),
        .axi_bresp(2'b00),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(8'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(),
        .apb_pready(apb_pready),
        .apb_irq(apb_irq),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Every control output in one vector, with its names in the same order
    localparam int CONTROLS = 4 + 4 + 7 + 16;
    wire [CONTROLS-1:0] controls = {vtx_ready, slot_valid, desc_valid, axi_awvalid, axi_wvalid, axi_wlast,
                                    axi_bready, apb_pready, apb_irq, scan_out};

    function automatic string control_name(int position);
        string names [$] = '{"desc_valid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "apb_pready",
                             "apb_irq"};
        if (position < 16) begin
            return $sformatf("scan_out[%0d]", position);
        end
        if (position < 23) begin
            return names[22 - position];
        end
        if (position < 27) begin
            return $sformatf("slot%0d_valid", position - 23);
        end
        return $sformatf("vtx%0d_ready", position - 27);
    endfunction

    int unknown_cycles [CONTROLS];
    real first_unknown_ns [CONTROLS];

    initial begin
        int failed;

        #(RESET_NS);
        rst_n = 1'b1;
        presetn = 1'b1;

        // Idle after reset, checked at every core clock falling edge for twenty pclk periods
        repeat (IDLE_CYCLES) begin
            repeat (2) @(pclk);
        end
        $display("released at %0.1f ns, idle until %0.1f ns", RESET_NS, $realtime);
        failed = 0;
        for (int position = 0; position < CONTROLS; position++) begin
            if (unknown_cycles[position] != 0) begin
                $display("%s unknown in %0d core cycles, first at %0.3f ns", control_name(position),
                         unknown_cycles[position], first_unknown_ns[position]);
                failed++;
            end
        end
        if (failed != 0) begin
            $error("%0d of %0d control outputs were unknown after reset", failed, CONTROLS);
            $display("RESET XCHECK FAIL");
            $fatal(1);
        end
        $display("%0d control outputs known in every core cycle after reset", CONTROLS);
        $display("RESET XCHECK PASS");
        $finish;
    end

    always @(negedge clk) begin
        if (rst_n) begin
            for (int position = 0; position < CONTROLS; position++) begin
                if (controls[position] !== 1'b0 && controls[position] !== 1'b1) begin
                    if (unknown_cycles[position] == 0) begin
                        first_unknown_ns[position] = $realtime;
                    end
                    unknown_cycles[position]++;
                end
            end
        end
    end

endmodule
