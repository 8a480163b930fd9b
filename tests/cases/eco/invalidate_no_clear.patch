deliberate test bug: the invalidate patch without the tag array's clear, so an accepted
invalidate leaves every tag valid and later look-ups hit on stale tiles
--- a/eco/invalidate_rtl.patch
+++ b/eco/invalidate_rtl.patch
@@ -163,7 +163,7 @@
        rotation  <= '0;
      end else begin
 -      tag_valid <= tag_valid | write;
-+      tag_valid <= (invalidate ? '0 : tag_valid) | write;
++      tag_valid <= tag_valid | write;
        allocated <= write;
        looked_up <= ta_lookup ? match_any : '0;
        if (ta_lookup) begin
