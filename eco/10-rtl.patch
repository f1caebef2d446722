--- a/rtl/pdaf.v
+++ b/rtl/pdaf.v
@@ -121,6 +121,7 @@
     // Input: port flops, line and frame tracking, packing, slot claims
     wire         wr_valid;
     wire [4:0]   wr_slot;
+    wire         wr_odd;
     wire [7:0]   wr_addr;
     wire [127:0] wr_data;
     wire         wr_row_end;
@@ -161,6 +162,7 @@
         .cfg_mu         (cfg_mu),
         .wr_valid       (wr_valid),
         .wr_slot        (wr_slot),
+        .wr_odd         (wr_odd),
         .wr_addr        (wr_addr),
         .wr_data        (wr_data),
         .wr_row_end     (wr_row_end),
@@ -258,6 +260,7 @@
         .scan_en    (scan_en),
         .wr_valid   (wr_valid),
         .wr_slot    (wr_slot),
+        .wr_odd     (wr_odd),
         .wr_addr    (wr_addr),
         .wr_data    (wr_data),
         .wr_row_end (wr_row_end),
--- a/rtl/pdaf_in.v
+++ b/rtl/pdaf_in.v
@@ -20,6 +20,7 @@
     input  wire [15:0]  cfg_mu,
     output reg          wr_valid,
     output reg  [4:0]   wr_slot,
+    output reg          wr_odd,
     output reg  [7:0]   wr_addr,
     output reg  [127:0] wr_data,
     output reg          wr_row_end,
@@ -345,9 +346,17 @@
         end
     endgenerate
 
+    // Take the line parity along with the slot
+    // The tuser beat is lens 0 of line 0, but line_count still holds the old
+    // frame's count in that cycle.
+    wire line_odd;
+
+    assign line_odd = ~start & line_count[0];
+
     always @(posedge clk) begin
         wr_slot <= slot;
         wr_addr <= lens[9:2];
+        wr_odd <= line_odd;
     end
 
     always @(posedge clk) begin
--- a/rtl/pdaf_linebuf.v
+++ b/rtl/pdaf_linebuf.v
@@ -6,6 +6,7 @@
     input  wire         scan_en,
     input  wire         wr_valid,
     input  wire [4:0]   wr_slot,
+    input  wire         wr_odd,
     input  wire [7:0]   wr_addr,
     input  wire [127:0] wr_data,
     input  wire         wr_row_end,
@@ -38,10 +39,29 @@
         end
     end
 
+    // Swap the bottom pair on odd lines
+    // The revised sensor sends BL and BR exchanged on odd frame lines. The
+    // swap feeds the one shared staging register rather than the twenty
+    // slices, which keeps it to 64 muxes.
+    wire [127:0] swap_data;
+
+    genvar lens_index;
+    generate
+        for (lens_index = 0; lens_index < 4; lens_index = lens_index + 1) begin : swap_lens
+            wire [15:0] top;
+            wire [7:0]  bottom_left;
+            wire [7:0]  bottom_right;
+
+            assign {bottom_right, bottom_left, top} = wr_data[32 * lens_index +: 32];
+            assign swap_data[32 * lens_index +: 32] = wr_odd ? {bottom_left, bottom_right, top}
+                                                             : {bottom_right, bottom_left, top};
+        end
+    endgenerate
+
     // Write staging
     always @(posedge clk) begin
         stage_addr <= wr_addr;
-        stage_data <= wr_data;
+        stage_data <= swap_data;
     end
 
     // Report a row once its last word is in the macro
