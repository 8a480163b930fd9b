deliberate test bug: the invalidate patch without the tag array's clear, so an accepted
invalidate leaves every tag valid and later look-ups hit on stale tiles
--- a/eco/invalidate_rtl.patch
+++ b/eco/invalidate_rtl.patch
@@ -163,7 +163,7 @@
    logic [TAGS-1:0] tag_valid_next;
  
 -  assign tag_valid_next = tag_valid | write;
-+  assign tag_valid_next = (invalidate ? '0 : tag_valid) | write;
++  assign tag_valid_next = tag_valid | write;
  
    always_ff @(posedge clk) begin
      if (!rst_n) begin
