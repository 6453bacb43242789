// Scan flush of the netlist: a pseudo-random stream through each of the 16 chains
`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 32;
    localparam real SHIFT_HALF_NS = 5.0;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b1;
    reg presetn = 1'b1;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    always #(SHIFT_HALF_NS) clk = ~clk;
    always #(SHIFT_HALF_NS) pclk = ~pclk;

    nechako_vtc dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .vtx0_valid(1'b0),
        .vtx0_ready(),
        .vtx0_index(32'd0),
        .vtx0_x(24'd0),
        .vtx0_y(24'd0),
        .vtx0_z(32'd0),
        .vtx0_w(32'd0),
        .vtx0_last(1'b0),
        .vtx1_valid(1'b0),
        .vtx1_ready(),
        .vtx1_index(32'd0),
        .vtx1_x(24'd0),
        .vtx1_y(24'd0),
        .vtx1_z(32'd0),
        .vtx1_w(32'd0),
        .vtx1_last(1'b0),
        .vtx2_valid(1'b0),
        .vtx2_ready(),
        .vtx2_index(32'd0),
        .vtx2_x(24'd0),
        .vtx2_y(24'd0),
        .vtx2_z(32'd0),
        .vtx2_w(32'd0),
        .vtx2_last(1'b0),
        .vtx3_valid(1'b0),
        .vtx3_ready(),
        .vtx3_index(32'd0),
        .vtx3_x(24'd0),
        .vtx3_y(24'd0),
        .vtx3_z(32'd0),
        .vtx3_w(32'd0),
        .vtx3_last(1'b0),
        .slot0_valid(),
        .slot0_ready(1'b0),
        .slot0_id(),
        .slot0_new(),
        .slot0_first(),
        .slot1_valid(),
        .slot1_ready(1'b0),
        .slot1_id(),
        .slot1_new(),
        .slot1_first(),
        .slot2_valid(),
        .slot2_ready(1'b0),
        .slot2_id(),
        .slot2_new(),
        .slot2_first(),
        .slot3_valid(),
        .slot3_ready(1'b0),
        .slot3_id(),
        .slot3_new(),
        .slot3_first(),
        .desc_valid(),
        .desc_ready(1'b0),
        .desc_addr(),
        .desc_xmin(),
        .desc_xmax(),
        .desc_ymin(),
        .desc_ymax(),
        .desc_vcount(),
        .desc_tcount(),
        .desc_lane(),
        .desc_error(),
        .axi_awvalid(),
        .axi_awready(1'b0),
        .axi_awaddr(),
        .axi_awlen(),
        .axi_wvalid(),
        .axi_wready(1'b0),
        .axi_wdata(),
        .axi_wlast(),
        .axi_bvalid(1'b0),
        .axi_bready(),
        .axi_bresp(2'b00),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(8'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(),
        .apb_pready(),
        .apb_irq(),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    int chain_length [CHAINS];
    bit chain_invert [CHAINS];
    bit pattern [CHAINS][];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];

    // One 32-bit Galois LFSR a chain, each from its own seed, so swapped chains differ
    function automatic void make_pattern(int chain, int length);
        bit [31:0] state;
        state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
        pattern[chain] = new[length];
        for (int bit_index = 0; bit_index < length; bit_index++) begin
            pattern[chain][bit_index] = state[0];
            state = state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
        end
    endfunction

    initial begin
        int chains;
        int cycles;
        int failed;
        bit expected;
        int index;

        // Chain lengths and parities from the trace of the netlist
        failed = 0;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $fatal(1, "SCAN FLUSH FAIL: the trace gave no chain count of %0d", CHAINS);
        end
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string length_arg;
            string invert_arg;
            int invert;
            length_arg = $sformatf("chain_length_%0d=%%d", chain);
            invert_arg = $sformatf("chain_invert_%0d=%%d", chain);
            if (!$value$plusargs(length_arg, chain_length[chain]) || !$value$plusargs(invert_arg, invert)) begin
                $fatal(1, "SCAN FLUSH FAIL: no length or parity for chain %0d", chain);
            end
            if (chain_length[chain] < 1) begin
                $fatal(1, "SCAN FLUSH FAIL: chain %0d has length %0d", chain, chain_length[chain]);
            end
            chain_invert[chain] = invert[0];
            make_pattern(chain, 2 * chain_length[chain] + MARGIN);
            if (2 * chain_length[chain] + MARGIN > cycles) begin
                cycles = 2 * chain_length[chain] + MARGIN;
            end
        end

        // Shift
        // Bit c enters at edge c and leaves a chain of length L after edge c + L - 1.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
            end
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                index = cycle - chain_length[chain] + 1;
                if (index < 0 || index >= chain_length[chain] + MARGIN) begin
                    continue;
                end
                expected = pattern[chain][index] ^ chain_invert[chain];
                compared[chain]++;
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                    unknown[chain]++;
                end else if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                end
            end
        end

        // Report
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d: length %4d, %s, %4d bits compared, %4d wrong, %4d unknown", chain,
                     chain_length[chain], chain_invert[chain] ? "inverting" : "non-inverting",
                     compared[chain], mismatches[chain], unknown[chain]);
            if (compared[chain] != chain_length[chain] + MARGIN || mismatches[chain] != 0 || unknown[chain] != 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("%0d chains failed the flush", failed);
            $display("SCAN FLUSH FAIL");
            $fatal(1);
        end
        $display("SCAN FLUSH PASS");
        $finish;
    end

endmodule
