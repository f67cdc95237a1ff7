--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -3,7 +3,9 @@
 // clock gate of its register, and a read pushes the register's value back
 // to the ring node. Every register written by the ring, and each status
 // counter, sits behind its own gate, so the file draws no clock power while
-// the ring is quiet.
+// the ring is quiet. A read of STATUS_DROPS_RC (0x05) returns the status
+// counts and zeroes them in the cycle that it is performed; an error counted
+// in that same cycle sets its field to 1.
 module config_registers #(
   parameter int DECODER_COUNT = 2
 ) (
@@ -42,7 +44,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h44534344;
-  localparam logic [7:0]  VERSION = 8'd1;
+  localparam logic [7:0]  VERSION = 8'd2;
 
   assign req_ready = 1'b1;
 
@@ -77,6 +79,10 @@
 
   assign write_valid = access_valid && access_write;
 
+  // Read-to-clear of the status counts, decoded from the captured read
+  logic read_clear;
+  assign read_clear = access_valid && !access_write && (access_address == 8'h05);
+
   // Status counters
   logic        drop_clk;
   logic        tag_clk;
@@ -85,14 +91,14 @@
 
   clock_gate u_drop_gate (
     .clk         (clk_core),
-    .enable      (drop_pulse && (drop_count != 16'hFFFF)),
+    .enable      ((drop_pulse && (drop_count != 16'hFFFF)) || read_clear),
     .test_enable (scan_en),
     .gated_clk   (drop_clk)
   );
 
   clock_gate u_tag_gate (
     .clk         (clk_core),
-    .enable      (tag_error_pulse && (tag_error_count != 16'hFFFF)),
+    .enable      ((tag_error_pulse && (tag_error_count != 16'hFFFF)) || read_clear),
     .test_enable (scan_en),
     .gated_clk   (tag_clk)
   );
@@ -101,7 +107,7 @@
     if (!rst_n) begin
       drop_count <= '0;
     end else begin
-      drop_count <= drop_count + 16'd1;
+      drop_count <= read_clear ? {15'd0, drop_pulse} : drop_count + 16'd1;
     end
   end
 
@@ -109,10 +115,22 @@
     if (!rst_n) begin
       tag_error_count <= '0;
     end else begin
-      tag_error_count <= tag_error_count + 16'd1;
+      tag_error_count <= read_clear ? {15'd0, tag_error_pulse} : tag_error_count + 16'd1;
     end
   end
 
+  // A clear and an error in the same cycle leave the field at 1. The ports
+  // cannot aim an error at the clear's cycle, so the cover points show that
+  // a sweep of reads across a train of errors reached it.
+  clear_drop_rule : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
+                                     read_clear && drop_pulse |=> drop_count == 16'd1);
+  clear_tag_rule : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
+                                    read_clear && tag_error_pulse |=> tag_error_count == 16'd1);
+  clear_drop_same_cycle : cover property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
+                                          read_clear && drop_pulse);
+  clear_tag_same_cycle : cover property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
+                                         read_clear && tag_error_pulse);
+
   // Global registers
   logic [31:0] global_read;
   logic [7:0]  status_clocks;
@@ -135,7 +153,7 @@
       8'h00: global_read = ID_VALUE;
       8'h01: global_read = {16'd0, 8'(DECODER_COUNT), VERSION};
       8'h02: global_read = {16'd0, outstanding, status_clocks};
-      8'h03: global_read = {tag_error_count, drop_count};
+      8'h03, 8'h05: global_read = {tag_error_count, drop_count};
       8'h04: global_read = {16'd0, wake_field};
       default: global_read = '0;
     endcase
