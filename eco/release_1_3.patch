diff -ruN a/rtl/nechako_vtc.v b/rtl/nechako_vtc.v
--- a/rtl/nechako_vtc.v	2026-12-25 01:39:54.575694038 +0000
+++ b/rtl/nechako_vtc.v	2026-12-25 01:40:04.634151078 +0000
@@ -130,6 +130,8 @@
     wire [39:0] cfg_base;
     wire [31:0] cfg_size;
     wire        cfg_clear_error;
+    wire        cfg_tri64;
+    wire        cfg_tri64_close;
     wire        region_full;
     wire        axi_error;
     wire        writer_idle;
@@ -223,6 +225,8 @@
                 .vtx_w           (vtx_w[lane*32 +: 32]),
                 .vtx_last        (vtx_last[lane]),
                 .enable          (cfg_enable),
+                .tri64           (cfg_tri64),
+                .tri64_close     (cfg_tri64_close),
                 .region_full     (region_full),
                 .slot_valid      (lane_slot_valid[lane]),
                 .slot_data       (lane_slot_data[lane*8 +: 8]),
@@ -334,6 +338,8 @@
         .cfg_base        (cfg_base),
         .cfg_size        (cfg_size),
         .cfg_clear_error (cfg_clear_error),
+        .cfg_tri64       (cfg_tri64),
+        .cfg_tri64_close (cfg_tri64_close),
         .st_region_full  (region_full),
         .st_axi_error    (axi_error),
         .st_idle         (writer_idle & (&lane_idle)),
diff -ruN a/rtl/vtc_lane.v b/rtl/vtc_lane.v
--- a/rtl/vtc_lane.v	2026-12-25 01:39:54.575758609 +0000
+++ b/rtl/vtc_lane.v	2026-12-25 01:57:06.277820859 +0000
@@ -20,6 +20,8 @@
     input  wire         vtx_last,
 
     input  wire         enable,
+    input  wire         tri64,
+    input  wire         tri64_close,
     // The writer's region stall reaches admission through the busy packer.
     // verilator lint_off UNUSEDSIGNAL
     input  wire         region_full,
@@ -53,6 +55,18 @@
     output wire         count_vertex
 );
 
+    // Triangle limit from the register file
+    // Both bits are registered here, one cycle after the core's copies, because
+    // the wires from the register file are long. The delay is the same for
+    // both, so the close window still covers every admission that it needs.
+    reg tri64_lane;
+    reg tri64_close_lane;
+
+    always @(posedge clk) begin
+        tri64_lane <= tri64;
+        tri64_close_lane <= tri64_close;
+    end
+
     // input stage
     wire        in_valid;
     wire [31:0] in_index;
@@ -146,6 +160,7 @@
         .vtx_w         (vtx_w),
         .vtx_last      (vtx_last),
         .enable        (enable),
+        .tri64         (tri64_lane),
         .slot_credit   (slot_credit),
         .r0_valid      (r0_valid),
         .r0_third      (r0_third),
@@ -178,6 +193,7 @@
         .in_index    (in_index),
         .in_corner   (in_corner),
         .in_last     (in_last),
+        .tri64_close (tri64_close_lane),
         .map_rd_en   (map_rd_en),
         .map_rd_addr (map_rd_addr),
         .map_rd_data (map_rd_data),
diff -ruN a/rtl/vtc_lane_input.v b/rtl/vtc_lane_input.v
--- a/rtl/vtc_lane_input.v	2026-12-25 01:39:54.575823010 +0000
+++ b/rtl/vtc_lane_input.v	2026-12-25 01:51:36.098317446 +0000
@@ -18,6 +18,7 @@
     input  wire        vtx_last,
 
     input  wire        enable,
+    input  wire        tri64,
     input  wire        slot_credit,
 
     input  wire        r0_valid,
@@ -178,11 +179,16 @@
     wire ready_draw_end = ready_for(1'b1, 1'b1);
     wire ready_next = accept ? (vtx_last ? ready_draw_end : ready_corner) : ready_idle;
 
+    // With TRI64 set, a block of 62 triangles or more may close at any
+    // triangle boundary. Until the other bank is free, the lane then takes
+    // neither a first corner, which may open a triangle, nor a third one.
+    wire limit64_wait = tri64 & (tris >= 7'd62) & !corner[0] & !other_free;
+
     always @(posedge clk) begin
         if (rst) begin
             vtx_ready <= 1'b0;
         end else begin
-            vtx_ready <= ready_next;
+            vtx_ready <= ready_next & !limit64_wait;
         end
     end
 
diff -ruN a/rtl/vtc_lane_remap.v b/rtl/vtc_lane_remap.v
--- a/rtl/vtc_lane_remap.v	2026-12-25 01:39:54.576295494 +0000
+++ b/rtl/vtc_lane_remap.v	2026-12-25 01:40:04.635709395 +0000
@@ -13,6 +13,7 @@
     input  wire [31:0] in_index,
     input  wire [1:0]  in_corner,
     input  wire        in_last,
+    input  wire        tri64_close,
 
     output wire        map_rd_en,
     output wire [5:0]  map_rd_addr,
@@ -89,7 +90,9 @@
 
     // Close decision of the corner in R1. It needs only flops, so R0 can use
     // it to drop bypass copies and valid bits of a block that is closing.
-    assign r1_close = r1_valid & r1_third & ((used > 7'd60) | (tris == 7'd127) | r1_last);
+    wire limit64 = tri64_close & (tris >= 7'd63);
+
+    assign r1_close = r1_valid & r1_third & ((used > 7'd60) | (tris == 7'd127) | r1_last | limit64);
 
     wire far_live = r2_valid & r2_write & !r2_close & !r1_close & (r2_set == r0_set);
 
diff -ruN a/rtl/vtc_regs.v b/rtl/vtc_regs.v
--- a/rtl/vtc_regs.v	2026-12-25 01:39:54.576641882 +0000
+++ b/rtl/vtc_regs.v	2026-12-25 01:40:04.633118615 +0000
@@ -17,6 +17,8 @@
     output wire [39:0] cfg_base,
     output wire [31:0] cfg_size,
     output wire        cfg_clear_error,
+    output wire        cfg_tri64,
+    output wire        cfg_tri64_close,
     input  wire        st_region_full,
     input  wire        st_axi_error,
     input  wire        st_idle,
@@ -34,6 +36,7 @@
     wire [39:4] bundle_base;
     wire [31:4] bundle_size;
     wire        bundle_clear;
+    wire        bundle_tri64;
     wire        read_req;
     wire [3:0]  read_select;
 
@@ -44,6 +47,7 @@
     wire        read_ack;
     wire [31:0] read_data;
     wire        irq_source;
+    wire        irq_error_source;
 
     // core counters
     wire [31:0] blocks;
@@ -68,6 +72,7 @@
         .bundle_base   (bundle_base),
         .bundle_size   (bundle_size),
         .bundle_clear  (bundle_clear),
+        .bundle_tri64  (bundle_tri64),
         .read_req      (read_req),
         .read_select   (read_select),
         .core_hold     (core_hold),
@@ -75,7 +80,8 @@
         .cfg_ack       (cfg_ack),
         .read_ack      (read_ack),
         .read_data     (read_data),
-        .irq_source    (irq_source)
+        .irq_source       (irq_source),
+        .irq_error_source (irq_error_source)
     );
 
     vtc_regs_core u_core (
@@ -85,6 +91,8 @@
         .cfg_base        (cfg_base),
         .cfg_size        (cfg_size),
         .cfg_clear_error (cfg_clear_error),
+        .cfg_tri64       (cfg_tri64),
+        .cfg_tri64_close (cfg_tri64_close),
         .st_region_full  (st_region_full),
         .st_axi_error    (st_axi_error),
         .st_idle         (st_idle),
@@ -99,6 +107,7 @@
         .bundle_base     (bundle_base),
         .bundle_size     (bundle_size),
         .bundle_clear    (bundle_clear),
+        .bundle_tri64    (bundle_tri64),
         .read_req        (read_req),
         .read_select     (read_select),
         .core_hold       (core_hold),
@@ -106,7 +115,8 @@
         .cfg_ack         (cfg_ack),
         .read_ack        (read_ack),
         .read_data       (read_data),
-        .irq_source      (irq_source)
+        .irq_source       (irq_source),
+        .irq_error_source (irq_error_source)
     );
 
     vtc_regs_counters u_counters (
diff -ruN a/rtl/vtc_regs_apb.v b/rtl/vtc_regs_apb.v
--- a/rtl/vtc_regs_apb.v	2026-12-25 01:39:54.576694962 +0000
+++ b/rtl/vtc_regs_apb.v	2026-12-25 01:39:54.755778027 +0000
@@ -28,6 +28,7 @@
     output reg  [39:4] bundle_base,
     output reg  [31:4] bundle_size,
     output reg         bundle_clear,
+    output reg         bundle_tri64,
     output reg         read_req,
     output reg  [3:0]  read_select,
 
@@ -37,7 +38,8 @@
     input  wire        cfg_ack,
     input  wire        read_ack,
     input  wire [31:0] read_data,
-    input  wire        irq_source
+    input  wire        irq_source,
+    input  wire        irq_error_source
 );
 
     localparam [5:0] WORD_CTRL = 6'd0;
@@ -47,6 +49,7 @@
     localparam [5:0] WORD_SIZE = 6'd4;
     localparam [5:0] WORD_POINTER_LO = 6'd5;
     localparam [5:0] WORD_VERTICES = 6'd9;
+    localparam [5:0] WORD_IRQ_ENABLE = 6'd10;
 
     // synchronisers
     wire core_hold_sync;
@@ -54,6 +57,7 @@
     wire cfg_ack_sync;
     wire read_ack_sync;
     wire irq_sync;
+    wire irq_error_sync;
 
     vtc_sync u_sync_core_hold (
         .clk (pclk),
@@ -85,6 +89,12 @@
         .q   (irq_sync)
     );
 
+    vtc_sync u_sync_irq_error (
+        .clk (pclk),
+        .d   (irq_error_source),
+        .q   (irq_error_sync)
+    );
+
     // reset flags in both directions
     wire acks_idle = !cfg_ack_sync && !read_ack_sync;
 
@@ -114,6 +124,7 @@
     wire write_base_lo = write_done && word == WORD_BASE_LO;
     wire write_base_hi = write_done && word == WORD_BASE_HI;
     wire write_size = write_done && word == WORD_SIZE;
+    wire write_irq_enable = write_done && word == WORD_IRQ_ENABLE;
     wire write_config = write_ctrl || write_base_lo || write_base_hi || write_size;
     wire write_clear = write_ctrl && apb_pwdata[1];
     wire config_word = (word == WORD_CTRL) || (word == WORD_BASE_LO)
@@ -121,17 +132,25 @@
 
     // configuration registers
     reg        ctrl_enable;
+    reg        ctrl_tri64;
     reg [39:4] base;
     reg [31:4] size;
+    reg [1:0]  irq_enable;
 
     always @(posedge pclk) begin
         if (apb_rst) begin
             ctrl_enable <= 1'b0;
+            ctrl_tri64 <= 1'b0;
             base <= 36'd0;
             size <= 28'd0;
+            irq_enable <= 2'b11;
         end else begin
             if (write_ctrl) begin
                 ctrl_enable <= apb_pwdata[0];
+                ctrl_tri64 <= apb_pwdata[2];
+            end
+            if (write_irq_enable) begin
+                irq_enable <= apb_pwdata[1:0];
             end
             if (write_base_lo) begin
                 base[31:4] <= apb_pwdata[31:4];
@@ -188,6 +207,7 @@
             bundle_base <= base;
             bundle_size <= size;
             bundle_clear <= clear_pending;
+            bundle_tri64 <= ctrl_tri64;
         end
     end
 
@@ -196,10 +216,11 @@
 
     always @(*) begin
         case (word)
-            WORD_CTRL: local_data = {31'd0, ctrl_enable};
+            WORD_CTRL: local_data = {29'd0, ctrl_tri64, 1'b0, ctrl_enable};
             WORD_BASE_LO: local_data = {base[31:4], 4'd0};
             WORD_BASE_HI: local_data = {24'd0, base[39:32]};
             WORD_SIZE: local_data = {size, 4'd0};
+            WORD_IRQ_ENABLE: local_data = {30'd0, irq_enable};
             default: local_data = 32'd0;
         endcase
     end
@@ -264,11 +285,15 @@
     end
 
     // interrupt
+    // Each source is masked here, on the pclk side, so that clearing its
+    // enable takes the interrupt down at the next pclk edge.
+    wire irq_masked = (irq_sync && irq_enable[0]) || (irq_error_sync && irq_enable[1]);
+
     always @(posedge pclk) begin
         if (apb_rst) begin
             apb_irq <= 1'b0;
         end else begin
-            apb_irq <= irq_sync && !core_hold_sync;
+            apb_irq <= irq_masked && !core_hold_sync;
         end
     end
 
diff -ruN a/rtl/vtc_regs_core.v b/rtl/vtc_regs_core.v
--- a/rtl/vtc_regs_core.v	2026-12-25 01:39:54.576759282 +0000
+++ b/rtl/vtc_regs_core.v	2026-12-25 01:40:04.630351276 +0000
@@ -11,6 +11,8 @@
     output wire [39:0] cfg_base,
     output wire [31:0] cfg_size,
     output reg         cfg_clear_error,
+    output reg         cfg_tri64,
+    output wire        cfg_tri64_close,
     input  wire        st_region_full,
     input  wire        st_axi_error,
     input  wire        st_idle,
@@ -27,6 +29,7 @@
     input  wire [39:4] bundle_base,
     input  wire [31:4] bundle_size,
     input  wire        bundle_clear,
+    input  wire        bundle_tri64,
     input  wire        read_req,
     input  wire [3:0]  read_select,
 
@@ -36,7 +39,8 @@
     output reg         cfg_ack,
     output reg         read_ack,
     output reg  [31:0] read_data,
-    output reg         irq_source
+    output reg         irq_source,
+    output reg         irq_error_source
 );
 
     // synchronisers
@@ -130,7 +134,30 @@
         end
     end
 
-    // status flops and interrupt source
+    // Triangle limit
+    // Admission in the lanes sees cfg_tri64 at once, but a close at 64 needs
+    // it high for four cycles in a row, the time from a third corner at the
+    // port to its close in R1. So no block closes at 64 unless admission
+    // held the next triangle for the other bank.
+    reg [3:1] tri64_delay;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            cfg_tri64 <= 1'b0;
+        end else if (apb_hold_sync) begin
+            cfg_tri64 <= 1'b0;
+        end else if (cfg_take) begin
+            cfg_tri64 <= bundle_tri64;
+        end
+    end
+
+    always @(posedge clk) begin
+        tri64_delay <= {tri64_delay[2:1], cfg_tri64};
+    end
+
+    assign cfg_tri64_close = cfg_tri64 && (&tri64_delay);
+
+    // status flops and interrupt sources
     reg region_full;
     reg axi_error;
     reg idle;
@@ -141,11 +168,13 @@
             axi_error <= 1'b0;
             idle <= 1'b0;
             irq_source <= 1'b0;
+            irq_error_source <= 1'b0;
         end else begin
             region_full <= st_region_full;
             axi_error <= st_axi_error;
             idle <= st_idle;
-            irq_source <= region_full || axi_error;
+            irq_source <= region_full;
+            irq_error_source <= axi_error;
         end
     end
 
