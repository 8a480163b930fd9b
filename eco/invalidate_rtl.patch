diff -ru a/rtl/genista_tex.sv b/rtl/genista_tex.sv
--- a/rtl/genista_tex.sv	2026-12-22 19:20:03.841171789 +0000
+++ b/rtl/genista_tex.sv	2026-12-22 19:20:03.847927423 +0000
@@ -141,6 +141,7 @@
   logic [2:0]        hit_count;
   logic [2:0]        miss_count;
   logic              cache_busy;
+  logic              invalidate;
   logic              l2_req_valid_int;
   logic              l2_fill_ready_int;
 
@@ -165,6 +166,7 @@
     .capture        (capture),
     .hit_count      (hit_count),
     .miss_count     (miss_count),
+    .invalidate     (invalidate),
     .busy           (cache_busy)
   );
 
@@ -212,7 +214,8 @@
     .descriptors (descriptors),
     .hit_count   (hit_count),
     .miss_count  (miss_count),
-    .busy        (busy)
+    .busy        (busy),
+    .invalidate  (invalidate)
   );
 
   // no handshake completes while the core is in reset
diff -ru a/rtl/tex_apb.sv b/rtl/tex_apb.sv
--- a/rtl/tex_apb.sv	2026-12-22 19:20:03.841376090 +0000
+++ b/rtl/tex_apb.sv	2026-12-22 19:20:03.846268068 +0000
@@ -19,7 +19,8 @@
   output descriptor_t [7:0] descriptors,
   input  logic [2:0]        hit_count,
   input  logic [2:0]        miss_count,
-  input  logic              busy
+  input  logic              busy,
+  output logic              invalidate
 );
 
   logic        request;
@@ -65,7 +66,8 @@
     .descriptors (descriptors),
     .hit_count   (hit_count),
     .miss_count  (miss_count),
-    .busy        (busy)
+    .busy        (busy),
+    .invalidate  (invalidate)
   );
 
 endmodule
diff -ru a/rtl/tex_cache.sv b/rtl/tex_cache.sv
--- a/rtl/tex_cache.sv	2026-12-22 19:20:03.841467050 +0000
+++ b/rtl/tex_cache.sv	2026-12-22 19:20:03.846454629 +0000
@@ -25,6 +25,7 @@
   output logic [7:0][63:0]   capture,
   output logic [2:0]         hit_count,
   output logic [2:0]         miss_count,
+  input  logic               invalidate,
   output logic               busy
 );
 
@@ -135,6 +136,7 @@
     .ta_macro_word    (ta_macro_word),
     .ta_candidate     (ta_candidate),
     .held             (held),
+    .invalidate       (invalidate),
     .fill_id          (fill_id),
     .fill_beat        (fill_beat),
     .query_id         (l2_fill_id),
diff -ru a/rtl/tex_registers.sv b/rtl/tex_registers.sv
--- a/rtl/tex_registers.sv	2026-12-22 19:20:03.842323998 +0000
+++ b/rtl/tex_registers.sv	2026-12-22 19:20:03.846568527 +0000
@@ -16,7 +16,8 @@
   output descriptor_t [7:0] descriptors,
   input  logic [2:0]        hit_count,
   input  logic [2:0]        miss_count,
-  input  logic              busy
+  input  logic              busy,
+  output logic              invalidate
 );
 
   localparam logic [4:0]  CONTROL_INDEX    = 5'd16;
@@ -27,6 +28,8 @@
   localparam logic [31:0] ID_VALUE         = 32'h5445_5801;
   localparam logic [3:0]  MAX_SIZE_LOG2    = 4'd10;
 
+  logic busy_flag;
+
   // request detector
   logic request_sync;
   logic request_seen;
@@ -62,6 +65,8 @@
   logic       write_enable;
   logic [7:0] low_write;
   logic [7:0] high_write;
+  logic       control_write;
+  logic       refuse;
   logic       clear;
 
   assign write_enable = perform & write;
@@ -73,7 +78,11 @@
     end
   end
 
-  assign clear = write_enable & (address == CONTROL_INDEX) & write_data[0];
+  // an invalidate is refused while the unit was busy in the cycle before, and a refused
+  // write clears no counter either
+  assign control_write = write_enable & (address == CONTROL_INDEX);
+  assign refuse        = control_write & write_data[1] & busy_flag;
+  assign clear         = control_write & write_data[0] & !refuse;
 
   // high word fields, sizes above 10 stored as 10
   logic [3:0] width_log2;
@@ -178,8 +187,6 @@
   end
 
   // busy flag
-  logic busy_flag;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy_flag <= 1'b0;
@@ -188,6 +195,15 @@
     end
   end
 
+  // invalidate request to the tag array
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      invalidate <= 1'b0;
+    end else begin
+      invalidate <= control_write & write_data[1] & !busy_flag;
+    end
+  end
+
   // read selection
   logic [31:0] read_value;
   logic [2:0]  slot;
@@ -231,7 +247,7 @@
 
   always_ff @(posedge snapshot_clk) begin
     snapshot_data  <= read_value;
-    snapshot_error <= request_seen | !rst_n;
+    snapshot_error <= request_seen | !rst_n | refuse;
   end
 
   assign read_data  = snapshot_data;
diff -ru a/rtl/tex_tag_array.sv b/rtl/tex_tag_array.sv
--- a/rtl/tex_tag_array.sv	2026-12-22 19:20:03.842594411 +0000
+++ b/rtl/tex_tag_array.sv	2026-12-22 19:20:03.847497756 +0000
@@ -20,6 +20,7 @@
   input  logic [7:0][1:0]           ta_macro_word,
   input  logic [TAGS-1:0]           ta_candidate,
   input  logic [TAGS-1:0]           held,
+  input  logic                      invalidate,
 
   input  logic [4:0]                fill_id,
   input  logic [1:0]                fill_beat,
@@ -240,7 +241,7 @@
   // so no tile is evicted while a tag is empty.
   logic [TAGS-1:0] tag_valid_next;
 
-  assign tag_valid_next = tag_valid | write;
+  assign tag_valid_next = (invalidate ? '0 : tag_valid) | write;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
