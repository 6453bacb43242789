// APB register file with its pclk and clk halves and the core counters
module vtc_regs (
    input  wire        pclk,
    input  wire        apb_rst,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [7:0]  apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_irq,

    input  wire        clk,
    input  wire        core_rst,
    output wire        cfg_enable,
    output wire [39:0] cfg_base,
    output wire [31:0] cfg_size,
    output wire        cfg_clear_error,
    output wire        cfg_tri64,
    output wire        cfg_tri64_close,
    input  wire        st_region_full,
    input  wire        st_axi_error,
    input  wire        st_idle,
    input  wire [39:0] st_pointer,
    input  wire        count_block,
    input  wire [3:0]  count_corner,
    input  wire [3:0]  count_vertex
);

    // pclk to clk
    wire        apb_hold;
    wire        core_hold_ack;
    wire        cfg_req;
    wire        bundle_enable;
    wire [39:4] bundle_base;
    wire [31:4] bundle_size;
    wire        bundle_clear;
    wire        bundle_tri64;
    wire        read_req;
    wire [3:0]  read_select;

    // clk to pclk
    wire        core_hold;
    wire        apb_hold_ack;
    wire        cfg_ack;
    wire        read_ack;
    wire [31:0] read_data;
    wire        irq_source;
    wire        irq_error_source;

    // core counters
    wire [31:0] blocks;
    wire [31:0] corners;
    wire [31:0] vertices;

    vtc_regs_apb u_apb (
        .pclk          (pclk),
        .apb_rst       (apb_rst),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_irq       (apb_irq),
        .apb_hold      (apb_hold),
        .core_hold_ack (core_hold_ack),
        .cfg_req       (cfg_req),
        .bundle_enable (bundle_enable),
        .bundle_base   (bundle_base),
        .bundle_size   (bundle_size),
        .bundle_clear  (bundle_clear),
        .bundle_tri64  (bundle_tri64),
        .read_req      (read_req),
        .read_select   (read_select),
        .core_hold     (core_hold),
        .apb_hold_ack  (apb_hold_ack),
        .cfg_ack       (cfg_ack),
        .read_ack      (read_ack),
        .read_data     (read_data),
        .irq_source       (irq_source),
        .irq_error_source (irq_error_source)
    );

    vtc_regs_core u_core (
        .clk             (clk),
        .rst             (core_rst),
        .cfg_enable      (cfg_enable),
        .cfg_base        (cfg_base),
        .cfg_size        (cfg_size),
        .cfg_clear_error (cfg_clear_error),
        .cfg_tri64       (cfg_tri64),
        .cfg_tri64_close (cfg_tri64_close),
        .st_region_full  (st_region_full),
        .st_axi_error    (st_axi_error),
        .st_idle         (st_idle),
        .st_pointer      (st_pointer),
        .blocks          (blocks),
        .corners         (corners),
        .vertices        (vertices),
        .apb_hold        (apb_hold),
        .core_hold_ack   (core_hold_ack),
        .cfg_req         (cfg_req),
        .bundle_enable   (bundle_enable),
        .bundle_base     (bundle_base),
        .bundle_size     (bundle_size),
        .bundle_clear    (bundle_clear),
        .bundle_tri64    (bundle_tri64),
        .read_req        (read_req),
        .read_select     (read_select),
        .core_hold       (core_hold),
        .apb_hold_ack    (apb_hold_ack),
        .cfg_ack         (cfg_ack),
        .read_ack        (read_ack),
        .read_data       (read_data),
        .irq_source       (irq_source),
        .irq_error_source (irq_error_source)
    );

    vtc_regs_counters u_counters (
        .clk          (clk),
        .rst          (core_rst),
        .count_block  (count_block),
        .count_corner (count_corner),
        .count_vertex (count_vertex),
        .blocks       (blocks),
        .corners      (corners),
        .vertices     (vertices)
    );

endmodule
