--- a/tests/unit/config_registers_tb.sv
+++ b/tests/unit/config_registers_tb.sv
@@ -82,9 +82,9 @@
   function automatic logic [31:0] expected_value(input logic [7:0] address);
     case (address)
       8'h00: return 32'h44534344;
-      8'h01: return {16'd0, 8'(DECODER_COUNT), 8'd1};
+      8'h01: return {16'd0, 8'(DECODER_COUNT), 8'd2};
       8'h02: return {16'd0, outstanding, 3'd0, axi_error, decoder_clock_on, output_clock_on, parser_clock_on};
-      8'h03: return {16'(tag_model), 16'(drops_model)};
+      8'h03, 8'h05: return {16'(tag_model), 16'(drops_model)};
       8'h04: return {16'd0, wake_delay[1], wake_delay[0]};
       8'h16: return {pictures_started[0], lines_decoded[0]};
       8'h26: return {pictures_started[1], lines_decoded[1]};
@@ -110,7 +110,59 @@
         $display("ERROR read %02h gave %h (valid %b), expected %h at %0t", address, rsp_data, rsp_valid, expected_value(address), $time);
         errors++;
       end
+      if (address == 8'h05) begin
+        drops_model = 0;
+        tag_model = 0;
+      end
+    end
+  endtask
+
+  function automatic int saturating(int count, bit pulse);
+    return (pulse && count < 65535) ? count + 1 : count;
+  endfunction
+
+  // A read of 0x05 with errors in the cycle before it is performed, which
+  // its reply includes, and in the cycle it is performed, which count after
+  // the clear
+  task automatic clear_cycle(bit drop_before, bit tag_before, bit drop_same, bit tag_same);
+    logic [31:0] expected;
+    @(negedge clk_core);
+    req_valid = 1'b1;
+    req_write = 1'b0;
+    req_address = 8'h05;
+    req_data = $urandom;
+    drop_pulse = drop_before;
+    tag_error_pulse = tag_before;
+    drops_model = saturating(drops_model, drop_before);
+    tag_model = saturating(tag_model, tag_before);
+    @(negedge clk_core);
+    req_valid = 1'b0;
+    drop_pulse = drop_same;
+    tag_error_pulse = tag_same;
+    expected = {16'(tag_model), 16'(drops_model)};
+    reads++;
+    if (!rsp_valid || rsp_data != expected) begin
+      $display("ERROR read-to-clear gave %h (valid %b), expected %h at %0t", rsp_data, rsp_valid, expected, $time);
+      errors++;
     end
+    drops_model = int'(drop_same);
+    tag_model = int'(tag_same);
+    @(negedge clk_core);
+    drop_pulse = 1'b0;
+    tag_error_pulse = 1'b0;
+    access(1'b0, 8'h03, 32'd0);
+  endtask
+
+  task automatic saturate_counts();
+    @(negedge clk_core);
+    drop_pulse = 1'b1;
+    tag_error_pulse = 1'b1;
+    repeat (65540) @(negedge clk_core);
+    drop_pulse = 1'b0;
+    tag_error_pulse = 1'b0;
+    drops_model = 65535;
+    tag_model = 65535;
+    access(1'b0, 8'h03, 32'd0);
   endtask
 
   // Outputs against the model, once the last write has landed
@@ -225,6 +277,86 @@
       errors++;
     end
 
+    // Clears of saturated counts, an error of each counter in the clear's
+    // own cycle, and writes of all ones to 0x03 and 0x05
+    clear_cycle(1'b0, 1'b0, 1'b1, 1'b1);
+    access(1'b1, 8'h03, 32'hFFFFFFFF);
+    access(1'b1, 8'h05, 32'hFFFFFFFF);
+    access(1'b0, 8'h03, 32'd0);
+    access(1'b0, 8'h05, 32'd0);
+    access(1'b0, 8'h05, 32'd0);
+    saturate_counts();
+    clear_cycle(1'b1, 1'b1, 1'b1, 1'b0);
+    saturate_counts();
+    clear_cycle(1'b0, 1'b1, 1'b0, 1'b1);
+    saturate_counts();
+    access(1'b1, 8'h05, 32'hFFFFFFFF);
+    access(1'b1, 8'h03, 32'hFFFFFFFF);
+    clear_cycle(1'b0, 1'b0, 1'b0, 1'b0);
+    access(1'b0, 8'h05, 32'd0);
+
+    // The same below saturation, every combination of the four pulses
+    for (int pattern = 0; pattern < 16; pattern++) begin
+      for (int index = 0; index < 2 + $urandom % 6; index++) begin
+        clear_cycle(1'b1, index % 2 == 0, 1'b0, 1'b0);
+      end
+      clear_cycle(pattern[0], pattern[1], pattern[2], pattern[3]);
+    end
+
+    // Requests, clears and errors at random in every cycle against a cycle
+    // model. A request is captured at the end of its cycle and performed in
+    // the next, and errors of that cycle count after its clear.
+    begin
+      bit          performed_valid;
+      bit          performed_write;
+      logic [7:0]  performed_address;
+      logic [31:0] expected;
+      performed_valid = 1'b0;
+      performed_write = 1'b0;
+      performed_address = '0;
+      for (int cycle = 0; cycle < 40000; cycle++) begin
+        bit drop;
+        bit tag;
+        bit clear;
+        int read_odds;
+        read_odds = (cycle / 5000) % 2 == 0 ? 2 : 12;
+        @(negedge clk_core);
+        if (performed_valid && !performed_write) begin
+          expected = {16'(tag_model), 16'(drops_model)};
+          reads++;
+          if (!rsp_valid || rsp_data != expected) begin
+            $display("ERROR read %02h gave %h (valid %b), expected %h at %0t", performed_address, rsp_data,
+                     rsp_valid, expected, $time);
+            errors++;
+          end
+        end
+        drop = ($urandom % 3) != 0;
+        tag = ($urandom % 3) == 0;
+        drop_pulse = drop;
+        tag_error_pulse = tag;
+        clear = performed_valid && !performed_write && performed_address == 8'h05;
+        drops_model = clear ? int'(drop) : saturating(drops_model, drop);
+        tag_model = clear ? int'(tag) : saturating(tag_model, tag);
+        req_valid = ($urandom % read_odds) == 0;
+        req_write = ($urandom % 4) == 0;
+        req_address = ($urandom % 2) == 0 ? 8'h05 : 8'h03;
+        req_data = ($urandom % 2) == 0 ? 32'hFFFFFFFF : $urandom;
+        performed_valid = req_valid;
+        performed_write = req_write;
+        performed_address = req_address;
+      end
+      @(negedge clk_core);
+      req_valid = 1'b0;
+      drop_pulse = 1'b0;
+      tag_error_pulse = 1'b0;
+      if (performed_valid && !performed_write && performed_address == 8'h05) begin
+        drops_model = 0;
+        tag_model = 0;
+      end
+      access(1'b0, 8'h03, 32'd0);
+      access(1'b0, 8'h01, 32'd0);
+    end
+
     // Reset clears the map
     rst_n = 1'b0;
     #30;
