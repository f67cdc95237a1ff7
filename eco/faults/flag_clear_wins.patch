deliberate test bug: the read-to-clear of the AXI error flag wins over an error
that reaches the flag in its own cycle, so that error is lost
--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -110,7 +110,7 @@
 +    if (!error_rst_n) begin
 +      axi_error <= 1'b0;
 +    end else begin
-+      axi_error <= error_synced | (axi_error & ~error_clear);
++      axi_error <= (error_synced | axi_error) & ~error_clear;
 +    end
 +  end
 +
