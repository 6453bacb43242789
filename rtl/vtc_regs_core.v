// The clk half of the register file. It takes the configuration bundle when
// the synchronised request rises and answers status and counter reads. While
// the core's own reset flag is up, or while it sees the APB domain's flag,
// both acknowledges are held low and nothing is taken. The APB flag also
// drops cfg_enable at once and keeps base and size, so the lanes can finish
// their open blocks into the region that was set before the APB reset.
module vtc_regs_core (
    input  wire        clk,
    input  wire        rst,
    output reg         cfg_enable,
    output wire [39:0] cfg_base,
    output wire [31:0] cfg_size,
    output reg         cfg_clear_error,
    output reg         cfg_tri64,
    output wire        cfg_tri64_close,
    input  wire        st_region_full,
    input  wire        st_axi_error,
    input  wire        st_idle,
    input  wire [39:0] st_pointer,
    input  wire [31:0] blocks,
    input  wire [31:0] corners,
    input  wire [31:0] vertices,

    // from the pclk half, unsynchronised
    input  wire        apb_hold,
    input  wire        core_hold_ack,
    input  wire        cfg_req,
    input  wire        bundle_enable,
    input  wire [39:4] bundle_base,
    input  wire [31:4] bundle_size,
    input  wire        bundle_clear,
    input  wire        bundle_tri64,
    input  wire        read_req,
    input  wire [3:0]  read_select,

    // to the pclk half
    output reg         core_hold,
    output reg         apb_hold_ack,
    output reg         cfg_ack,
    output reg         read_ack,
    output reg  [31:0] read_data,
    output reg         irq_source,
    output reg         irq_error_source
);

    // synchronisers
    wire apb_hold_sync;
    wire core_hold_ack_sync;
    wire cfg_req_sync;
    wire read_req_sync;

    vtc_sync u_sync_apb_hold (
        .clk (clk),
        .d   (apb_hold),
        .q   (apb_hold_sync)
    );

    vtc_sync u_sync_core_hold_ack (
        .clk (clk),
        .d   (core_hold_ack),
        .q   (core_hold_ack_sync)
    );

    vtc_sync u_sync_cfg_req (
        .clk (clk),
        .d   (cfg_req),
        .q   (cfg_req_sync)
    );

    vtc_sync u_sync_read_req (
        .clk (clk),
        .d   (read_req),
        .q   (read_req_sync)
    );

    // core_hold outlasts rst until the pclk half has seen it and both of its
    // requests are down, because a short rst could otherwise pass between two
    // pclk edges unseen.
    always @(posedge clk) begin
        if (rst) begin
            core_hold <= 1'b1;
            apb_hold_ack <= 1'b0;
        end else begin
            if (core_hold_ack_sync && !cfg_req_sync && !read_req_sync) begin
                core_hold <= 1'b0;
            end
            apb_hold_ack <= apb_hold_sync;
        end
    end

    wire blocked = core_hold || apb_hold_sync;
    wire cfg_take = cfg_req_sync && !cfg_ack && !blocked;
    wire read_take = read_req_sync && !read_ack && !blocked;

    // configuration handshake
    always @(posedge clk) begin
        if (rst) begin
            cfg_ack <= 1'b0;
        end else if (blocked) begin
            cfg_ack <= 1'b0;
        end else if (cfg_take) begin
            cfg_ack <= 1'b1;
        end else if (!cfg_req_sync) begin
            cfg_ack <= 1'b0;
        end
    end

    // held configuration
    reg [39:4] base;
    reg [31:4] size;

    assign cfg_base = {base, 4'd0};
    assign cfg_size = {size, 4'd0};

    always @(posedge clk) begin
        if (rst) begin
            cfg_enable <= 1'b0;
            base <= 36'd0;
            size <= 28'd0;
            cfg_clear_error <= 1'b0;
        end else begin
            if (apb_hold_sync) begin
                cfg_enable <= 1'b0;
            end else if (cfg_take) begin
                cfg_enable <= bundle_enable;
            end

            if (cfg_take) begin
                base <= bundle_base;
                size <= bundle_size;
            end

            cfg_clear_error <= cfg_take && bundle_clear;
        end
    end

    // Triangle limit
    // Admission in the lanes sees cfg_tri64 at once, but a close at 64 needs
    // it high for four cycles in a row, the time from a third corner at the
    // port to its close in R1. So no block closes at 64 unless admission
    // held the next triangle for the other bank.
    reg [3:1] tri64_delay;

    always @(posedge clk) begin
        if (rst) begin
            cfg_tri64 <= 1'b0;
        end else if (apb_hold_sync) begin
            cfg_tri64 <= 1'b0;
        end else if (cfg_take) begin
            cfg_tri64 <= bundle_tri64;
        end
    end

    always @(posedge clk) begin
        tri64_delay <= {tri64_delay[2:1], cfg_tri64};
    end

    assign cfg_tri64_close = cfg_tri64 && (&tri64_delay);

    // status flops and interrupt sources
    reg region_full;
    reg axi_error;
    reg idle;

    always @(posedge clk) begin
        if (rst) begin
            region_full <= 1'b0;
            axi_error <= 1'b0;
            idle <= 1'b0;
            irq_source <= 1'b0;
            irq_error_source <= 1'b0;
        end else begin
            region_full <= st_region_full;
            axi_error <= st_axi_error;
            idle <= st_idle;
            irq_source <= region_full;
            irq_error_source <= axi_error;
        end
    end

    // read handshake
    always @(posedge clk) begin
        if (rst) begin
            read_ack <= 1'b0;
        end else if (blocked) begin
            read_ack <= 1'b0;
        end else if (read_take) begin
            read_ack <= 1'b1;
        end else if (!read_req_sync) begin
            read_ack <= 1'b0;
        end
    end

    localparam [3:0] WORD_STATUS = 4'd1;
    localparam [3:0] WORD_POINTER_LO = 4'd5;
    localparam [3:0] WORD_POINTER_HI = 4'd6;
    localparam [3:0] WORD_BLOCKS = 4'd7;
    localparam [3:0] WORD_CORNERS = 4'd8;
    localparam [3:0] WORD_VERTICES = 4'd9;

    reg [31:0] read_value;

    always @(*) begin
        case (read_select)
            WORD_STATUS: read_value = {28'd0, idle, axi_error, region_full, 1'b0};
            WORD_POINTER_LO: read_value = st_pointer[31:0];
            WORD_POINTER_HI: read_value = {24'd0, st_pointer[39:32]};
            WORD_BLOCKS: read_value = blocks;
            WORD_CORNERS: read_value = corners;
            WORD_VERTICES: read_value = vertices;
            default: read_value = 32'd0;
        endcase
    end

    // read_data has no reset because the pclk half may be sampling it when
    // rst arrives.
    always @(posedge clk) begin
        if (read_take) begin
            read_data <= read_value;
        end
    end

endmodule
