// Packer and its mutant side by side behind the lane's staging logic
module mutant_proof #(
    parameter LANE = 0,
    parameter PACK_WIDTH = 64,
    parameter RESET_CYCLES = 1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         r2_valid,
    input  wire         r2_write,
    input  wire         r2_way,
    input  wire [5:0]   r2_slot,
    input  wire [5:0]   r2_set,
    input  wire [25:0]  r2_tag,
    input  wire [1:0]   r2_corner,
    input  wire         r2_close,
    input  wire         r2_first,
    input  wire [6:0]   r2_triangle,
    input  wire [6:0]   r2_vcount,
    input  wire [23:0]  r2_x,
    input  wire [23:0]  r2_y,
    input  wire [31:0]  r2_z,
    input  wire [31:0]  r2_w,

    input  wire [63:0]  xy_rd_data,
    input  wire [63:0]  zw_rd_data,
    input  wire [63:0]  tri_rd_data,

    input  wire         res_grant,
    input  wire [6:0]   res_base,
    input  wire         out_ready
);

    // Staging logic of the lane, driven by the design's busy. Both copies
    // see the same inputs for as long as their outputs agree, which is what
    // the assertions below demand. The register files' read data are free,
    // unless the lane's guarantees are included below.
    wire        start;
    wire        start_bank;
    wire [6:0]  start_vcount;
    wire [7:0]  start_tcount;
    wire [23:0] start_xmin;
    wire [23:0] start_xmax;
    wire [23:0] start_ymin;
    wire [23:0] start_ymax;
    wire [31:0] start_zmin;
    wire [31:0] start_zmax;
    wire [31:0] start_wmin;
    wire [31:0] start_wmax;
    wire        design_busy;

    vtc_lane_stage u_stage (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .r2_valid     (r2_valid),
        .r2_write     (r2_write),
        .r2_way       (r2_way),
        .r2_slot      (r2_slot),
        .r2_set       (r2_set),
        .r2_tag       (r2_tag),
        .r2_corner    (r2_corner),
        .r2_close     (r2_close),
        .r2_first     (r2_first),
        .r2_triangle  (r2_triangle),
        .r2_vcount    (r2_vcount),
        .r2_x         (r2_x),
        .r2_y         (r2_y),
        .r2_z         (r2_z),
        .r2_w         (r2_w),
        .map_wr_en    (),
        .map_wr_addr  (),
        .map_wr_data  (),
        .map_wr_mask  (),
        .xy_wr_en     (),
        .xy_wr_addr   (),
        .xy_wr_data   (),
        .zw_wr_en     (),
        .zw_wr_addr   (),
        .zw_wr_data   (),
        .tri_wr_en    (),
        .tri_wr_addr  (),
        .tri_wr_data  (),
        .tri_wr_mask  (),
        .packer_busy  (design_busy),
        .start        (start),
        .start_bank   (start_bank),
        .start_vcount (start_vcount),
        .start_tcount (start_tcount),
        .start_xmin   (start_xmin),
        .start_xmax   (start_xmax),
        .start_ymin   (start_ymin),
        .start_ymax   (start_ymax),
        .start_zmin   (start_zmin),
        .start_zmax   (start_zmax),
        .start_wmin   (start_wmin),
        .start_wmax   (start_wmax),
        .current_free (),
        .other_free   (),
        .waiting      ()
    );

    // Both copies
    wire         design_xy_rd_en;
    wire [6:0]   design_xy_rd_addr;
    wire         design_zw_rd_en;
    wire [6:0]   design_zw_rd_addr;
    wire         design_tri_rd_en;
    wire [6:0]   design_tri_rd_addr;
    wire         design_res_valid;
    wire [6:0]   design_res_words;
    wire [6:0]   design_res_vcount;
    wire [7:0]   design_res_tcount;
    wire [23:0]  design_res_xmin;
    wire [23:0]  design_res_xmax;
    wire [23:0]  design_res_ymin;
    wire [23:0]  design_res_ymax;
    wire         design_out_valid;
    wire [6:0]   design_out_entry;
    wire [127:0] design_out_data;

    wire         mutant_busy;
    wire         mutant_xy_rd_en;
    wire [6:0]   mutant_xy_rd_addr;
    wire         mutant_zw_rd_en;
    wire [6:0]   mutant_zw_rd_addr;
    wire         mutant_tri_rd_en;
    wire [6:0]   mutant_tri_rd_addr;
    wire         mutant_res_valid;
    wire [6:0]   mutant_res_words;
    wire [6:0]   mutant_res_vcount;
    wire [7:0]   mutant_res_tcount;
    wire [23:0]  mutant_res_xmin;
    wire [23:0]  mutant_res_xmax;
    wire [23:0]  mutant_res_ymin;
    wire [23:0]  mutant_res_ymax;
    wire         mutant_out_valid;
    wire [6:0]   mutant_out_entry;
    wire [127:0] mutant_out_data;

    vtc_packer #(
        .LANE       (LANE),
        .PACK_WIDTH (PACK_WIDTH)
    ) u_design (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .start        (start),
        .start_bank   (start_bank),
        .start_vcount (start_vcount),
        .start_tcount (start_tcount),
        .start_xmin   (start_xmin),
        .start_xmax   (start_xmax),
        .start_ymin   (start_ymin),
        .start_ymax   (start_ymax),
        .start_zmin   (start_zmin),
        .start_zmax   (start_zmax),
        .start_wmin   (start_wmin),
        .start_wmax   (start_wmax),
        .busy         (design_busy),
        .xy_rd_en     (design_xy_rd_en),
        .xy_rd_addr   (design_xy_rd_addr),
        .xy_rd_data   (xy_rd_data),
        .zw_rd_en     (design_zw_rd_en),
        .zw_rd_addr   (design_zw_rd_addr),
        .zw_rd_data   (zw_rd_data),
        .tri_rd_en    (design_tri_rd_en),
        .tri_rd_addr  (design_tri_rd_addr),
        .tri_rd_data  (tri_rd_data),
        .res_valid    (design_res_valid),
        .res_words    (design_res_words),
        .res_vcount   (design_res_vcount),
        .res_tcount   (design_res_tcount),
        .res_xmin     (design_res_xmin),
        .res_xmax     (design_res_xmax),
        .res_ymin     (design_res_ymin),
        .res_ymax     (design_res_ymax),
        .res_grant    (res_grant),
        .res_base     (res_base),
        .out_valid    (design_out_valid),
        .out_entry    (design_out_entry),
        .out_data     (design_out_data),
        .out_ready    (out_ready)
    );

    vtc_packer_mutant #(
        .LANE       (LANE),
        .PACK_WIDTH (PACK_WIDTH)
    ) u_mutant (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .start        (start),
        .start_bank   (start_bank),
        .start_vcount (start_vcount),
        .start_tcount (start_tcount),
        .start_xmin   (start_xmin),
        .start_xmax   (start_xmax),
        .start_ymin   (start_ymin),
        .start_ymax   (start_ymax),
        .start_zmin   (start_zmin),
        .start_zmax   (start_zmax),
        .start_wmin   (start_wmin),
        .start_wmax   (start_wmax),
        .busy         (mutant_busy),
        .xy_rd_en     (mutant_xy_rd_en),
        .xy_rd_addr   (mutant_xy_rd_addr),
        .xy_rd_data   (xy_rd_data),
        .zw_rd_en     (mutant_zw_rd_en),
        .zw_rd_addr   (mutant_zw_rd_addr),
        .zw_rd_data   (zw_rd_data),
        .tri_rd_en    (mutant_tri_rd_en),
        .tri_rd_addr  (mutant_tri_rd_addr),
        .tri_rd_data  (tri_rd_data),
        .res_valid    (mutant_res_valid),
        .res_words    (mutant_res_words),
        .res_vcount   (mutant_res_vcount),
        .res_tcount   (mutant_res_tcount),
        .res_xmin     (mutant_res_xmin),
        .res_xmax     (mutant_res_xmax),
        .res_ymin     (mutant_res_ymin),
        .res_ymax     (mutant_res_ymax),
        .res_grant    (res_grant),
        .res_base     (res_base),
        .out_valid    (mutant_out_valid),
        .out_entry    (mutant_out_entry),
        .out_data     (mutant_out_data),
        .out_ready    (out_ready)
    );

    // A reset in the first cycle, and every reset held for at least
    // RESET_CYCLES cycles
    reg       reset_seen = 1'b0;
    reg [5:0] reset_run = 6'd0;

    always @(posedge clk) begin
        reset_seen <= 1'b1;
        if (!rst) begin
            reset_run <= 6'd0;
        end else if (reset_run < RESET_CYCLES) begin
            reset_run <= reset_run + 6'd1;
        end
    end

    always @(*) begin
        if (!reset_seen || (reset_run != 6'd0 && reset_run < RESET_CYCLES)) begin
            assume (rst);
        end
    end

`ifdef LANE_ENVIRONMENT
    `include "environment.svh"
`endif

    // Every output in every cycle
    always @(*) begin
        assert (mutant_busy == design_busy);
        assert (mutant_xy_rd_en == design_xy_rd_en);
        assert (mutant_xy_rd_addr == design_xy_rd_addr);
        assert (mutant_zw_rd_en == design_zw_rd_en);
        assert (mutant_zw_rd_addr == design_zw_rd_addr);
        assert (mutant_tri_rd_en == design_tri_rd_en);
        assert (mutant_tri_rd_addr == design_tri_rd_addr);
        assert (mutant_res_valid == design_res_valid);
        assert (mutant_res_words == design_res_words);
        assert (mutant_res_vcount == design_res_vcount);
        assert (mutant_res_tcount == design_res_tcount);
        assert (mutant_res_xmin == design_res_xmin);
        assert (mutant_res_xmax == design_res_xmax);
        assert (mutant_res_ymin == design_res_ymin);
        assert (mutant_res_ymax == design_res_ymax);
        assert (mutant_out_valid == design_out_valid);
        assert (mutant_out_entry == design_out_entry);
        assert (mutant_out_data == design_out_data);
    end

    // Induction hints: both copies power up alike, the register pairs that
    // stay equal, and what this mutant needs besides
    always @(*) begin
        `include "registers.svh"
    end

    `include "invariants.svh"

endmodule
