deliberate test bug: the read-to-clear wins over an error in its own cycle, so
that error is lost instead of leaving its count at 1
--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -53,7 +53,7 @@
        drop_count <= '0;
      end else begin
 -      drop_count <= drop_count + 16'd1;
-+      drop_count <= read_clear ? {15'd0, drop_pulse} : drop_count + 16'd1;
++      drop_count <= read_clear ? 16'd0 : drop_count + 16'd1;
      end
    end
  
@@ -62,7 +62,7 @@
        tag_error_count <= '0;
      end else begin
 -      tag_error_count <= tag_error_count + 16'd1;
-+      tag_error_count <= read_clear ? {15'd0, tag_error_pulse} : tag_error_count + 16'd1;
++      tag_error_count <= read_clear ? 16'd0 : tag_error_count + 16'd1;
      end
    end
  
