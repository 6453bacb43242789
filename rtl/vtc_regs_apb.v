// The pclk half of the register file. It holds CTRL, BASE and SIZE, sends
// them to the core as one bundle over a four-phase request and acknowledge,
// and fetches status and counter values from the core over a second one
// while apb_pready is low. Each domain also raises a hold flag from its own
// reset that stays up until the other side has acknowledged it, so a reset
// of any length is seen across the crossing and both halves of every
// handshake meet again at idle.
module vtc_regs_apb (
    input  wire        pclk,
    input  wire        apb_rst,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    // bits 1:0 of the address are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_irq,

    // to the core
    output reg         apb_hold,
    output reg         core_hold_ack,
    output reg         cfg_req,
    output reg         bundle_enable,
    output reg  [39:4] bundle_base,
    output reg  [31:4] bundle_size,
    output reg         bundle_clear,
    output reg         bundle_tri64,
    output reg         read_req,
    output reg  [3:0]  read_select,

    // from the core, unsynchronised
    input  wire        core_hold,
    input  wire        apb_hold_ack,
    input  wire        cfg_ack,
    input  wire        read_ack,
    input  wire [31:0] read_data,
    input  wire        irq_source,
    input  wire        irq_error_source
);

    localparam [5:0] WORD_CTRL = 6'd0;
    localparam [5:0] WORD_STATUS = 6'd1;
    localparam [5:0] WORD_BASE_LO = 6'd2;
    localparam [5:0] WORD_BASE_HI = 6'd3;
    localparam [5:0] WORD_SIZE = 6'd4;
    localparam [5:0] WORD_POINTER_LO = 6'd5;
    localparam [5:0] WORD_VERTICES = 6'd9;
    localparam [5:0] WORD_IRQ_ENABLE = 6'd10;

    // synchronisers
    wire core_hold_sync;
    wire apb_hold_ack_sync;
    wire cfg_ack_sync;
    wire read_ack_sync;
    wire irq_sync;
    wire irq_error_sync;

    vtc_sync u_sync_core_hold (
        .clk (pclk),
        .d   (core_hold),
        .q   (core_hold_sync)
    );

    vtc_sync u_sync_apb_hold_ack (
        .clk (pclk),
        .d   (apb_hold_ack),
        .q   (apb_hold_ack_sync)
    );

    vtc_sync u_sync_cfg_ack (
        .clk (pclk),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    vtc_sync u_sync_read_ack (
        .clk (pclk),
        .d   (read_ack),
        .q   (read_ack_sync)
    );

    vtc_sync u_sync_irq (
        .clk (pclk),
        .d   (irq_source),
        .q   (irq_sync)
    );

    vtc_sync u_sync_irq_error (
        .clk (pclk),
        .d   (irq_error_source),
        .q   (irq_error_sync)
    );

    // reset flags in both directions
    wire acks_idle = !cfg_ack_sync && !read_ack_sync;

    always @(posedge pclk) begin
        if (apb_rst) begin
            apb_hold <= 1'b1;
            core_hold_ack <= 1'b0;
        end else begin
            if (apb_hold_ack_sync && acks_idle) begin
                apb_hold <= 1'b0;
            end
            core_hold_ack <= core_hold_sync;
        end
    end

    // APB decode
    wire [5:0] word = apb_paddr[7:2];
    // An access is taken up in any cycle in which it waits, not only in its
    // setup cycle, so one held across the end of presetn still completes.
    reg        read_wait;
    wire       setup = apb_psel && !apb_pready && !read_wait;
    wire       write_done = apb_psel && apb_penable && apb_pwrite && apb_pready;
    wire       core_word = (word == WORD_STATUS)
                        || (word >= WORD_POINTER_LO && word <= WORD_VERTICES);

    wire write_ctrl = write_done && word == WORD_CTRL;
    wire write_base_lo = write_done && word == WORD_BASE_LO;
    wire write_base_hi = write_done && word == WORD_BASE_HI;
    wire write_size = write_done && word == WORD_SIZE;
    wire write_irq_enable = write_done && word == WORD_IRQ_ENABLE;
    wire write_config = write_ctrl || write_base_lo || write_base_hi || write_size;
    wire write_clear = write_ctrl && apb_pwdata[1];
    wire config_word = (word == WORD_CTRL) || (word == WORD_BASE_LO)
                    || (word == WORD_BASE_HI) || (word == WORD_SIZE);

    // configuration registers
    reg        ctrl_enable;
    reg        ctrl_tri64;
    reg [39:4] base;
    reg [31:4] size;
    reg [1:0]  irq_enable;

    always @(posedge pclk) begin
        if (apb_rst) begin
            ctrl_enable <= 1'b0;
            ctrl_tri64 <= 1'b0;
            base <= 36'd0;
            size <= 28'd0;
            irq_enable <= 2'b11;
        end else begin
            if (write_ctrl) begin
                ctrl_enable <= apb_pwdata[0];
                ctrl_tri64 <= apb_pwdata[2];
            end
            if (write_irq_enable) begin
                irq_enable <= apb_pwdata[1:0];
            end
            if (write_base_lo) begin
                base[31:4] <= apb_pwdata[31:4];
            end
            if (write_base_hi) begin
                base[39:32] <= apb_pwdata[7:0];
            end
            if (write_size) begin
                size <= apb_pwdata[31:4];
            end
        end
    end

    // configuration handshake
    reg cfg_pending;
    reg clear_pending;

    // Writes are never merged into one bundle, so that the core sees every
    // fall and rise of the enable. A config write therefore waits while a
    // bundle is crossing, except while the core is held in reset, where the
    // bundle is sent again afterwards with the newest values anyway.
    wire cfg_busy = cfg_pending || cfg_req || cfg_ack_sync;
    wire write_allowed = !config_word || core_hold_sync || !cfg_busy;

    wire launch = cfg_pending && !cfg_req && !cfg_ack_sync && !core_hold_sync && !apb_hold;

    always @(posedge pclk) begin
        if (apb_rst) begin
            cfg_req <= 1'b0;
            cfg_pending <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            if (core_hold_sync) begin
                cfg_req <= 1'b0;
            end else if (launch) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack_sync) begin
                cfg_req <= 1'b0;
            end

            // A core in reset loses its copy, so the bundle is marked to go
            // again once the core is back.
            cfg_pending <= core_hold_sync || write_config || (cfg_pending && !launch);
            clear_pending <= write_clear || (clear_pending && !launch);
        end
    end

    // The bundle has no reset because it must not move under a request that
    // the core may still be sampling. It changes only at a launch, when both
    // halves are idle.
    always @(posedge pclk) begin
        if (launch) begin
            bundle_enable <= ctrl_enable;
            bundle_base <= base;
            bundle_size <= size;
            bundle_clear <= clear_pending;
            bundle_tri64 <= ctrl_tri64;
        end
    end

    // local read data
    reg [31:0] local_data;

    always @(*) begin
        case (word)
            WORD_CTRL: local_data = {29'd0, ctrl_tri64, 1'b0, ctrl_enable};
            WORD_BASE_LO: local_data = {base[31:4], 4'd0};
            WORD_BASE_HI: local_data = {24'd0, base[39:32]};
            WORD_SIZE: local_data = {size, 4'd0};
            WORD_IRQ_ENABLE: local_data = {30'd0, irq_enable};
            default: local_data = 32'd0;
        endcase
    end

    // APB access and core reads

    wire read_idle = !read_req && !read_ack_sync && !apb_hold && !cfg_busy;
    wire read_start = setup && !apb_pwrite && core_word && !core_hold_sync;

    always @(posedge pclk) begin
        if (apb_rst) begin
            apb_pready <= 1'b0;
            apb_prdata <= 32'd0;
            read_wait <= 1'b0;
            read_req <= 1'b0;
        end else begin
            apb_pready <= 1'b0;

            if (apb_psel && apb_pwrite && !apb_pready && write_allowed) begin
                apb_pready <= 1'b1;
            end

            if (setup && !apb_pwrite && !core_word) begin
                apb_pready <= 1'b1;
                apb_prdata <= local_data;
            end

            if (setup && !apb_pwrite && core_word && core_hold_sync) begin
                apb_pready <= 1'b1;
                apb_prdata <= {31'd0, word == WORD_STATUS};
            end

            if (read_start) begin
                read_wait <= 1'b1;
                read_req <= read_idle;
            end

            if (read_wait) begin
                if (core_hold_sync) begin
                    apb_pready <= 1'b1;
                    apb_prdata <= {31'd0, read_select == WORD_STATUS[3:0]};
                    read_wait <= 1'b0;
                    read_req <= 1'b0;
                end else if (read_req && read_ack_sync) begin
                    apb_pready <= 1'b1;
                    apb_prdata <= read_data;
                    read_wait <= 1'b0;
                    read_req <= 1'b0;
                end else if (read_idle) begin
                    read_req <= 1'b1;
                end
            end
        end
    end

    // read_select is held data like the bundle and changes only when a read
    // starts, while read_req is low.
    always @(posedge pclk) begin
        if (read_start) begin
            read_select <= word[3:0];
        end
    end

    // interrupt
    // Each source is masked here, on the pclk side, so that clearing its
    // enable takes the interrupt down at the next pclk edge.
    wire irq_masked = (irq_sync && irq_enable[0]) || (irq_error_sync && irq_enable[1]);

    always @(posedge pclk) begin
        if (apb_rst) begin
            apb_irq <= 1'b0;
        end else begin
            apb_irq <= irq_masked && !core_hold_sync;
        end
    end

endmodule
