--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -14,6 +14,7 @@
   chunk_parser)     sources="rtl/chunk_parser.sv" ;;
   ring_node)        sources="$wrappers rtl/async_fifo.sv rtl/ring_node.sv" ;;
   config_registers) sources="$wrappers rtl/config_registers.sv" ;;
+  axi_write_master) sources="$wrappers rtl/async_fifo.sv rtl/axi_write_master.sv" ;;
   clock_control)    sources="$wrappers rtl/clock_control.sv" ;;
   *) echo "unknown unit $name" >&2; exit 2 ;;
 esac
--- a/tests/unit/config_registers_tb.sv
+++ b/tests/unit/config_registers_tb.sv
@@ -33,6 +33,7 @@
   logic                           output_clock_on;
   logic [DECODER_COUNT-1:0]       decoder_clock_on;
   logic                           axi_error;
+  logic                           error_clear;
   logic [7:0]                     outstanding;
   logic [DECODER_COUNT-1:0][7:0]  wake_delay;
   logic [DECODER_COUNT-1:0][15:0] lines_decoded;
@@ -64,6 +65,7 @@
     .output_clock_on  (output_clock_on),
     .decoder_clock_on (decoder_clock_on),
     .axi_error        (axi_error),
+    .error_clear      (error_clear),
     .outstanding      (outstanding),
     .wake_delay       (wake_delay),
     .lines_decoded    (lines_decoded),
@@ -82,10 +84,11 @@
   function automatic logic [31:0] expected_value(input logic [7:0] address);
     case (address)
       8'h00: return 32'h44534344;
-      8'h01: return {16'd0, 8'(DECODER_COUNT), 8'd2};
+      8'h01: return {16'd0, 8'(DECODER_COUNT), 8'd3};
       8'h02: return {16'd0, outstanding, 3'd0, axi_error, decoder_clock_on, output_clock_on, parser_clock_on};
       8'h03, 8'h05: return {16'(tag_model), 16'(drops_model)};
       8'h04: return {16'd0, wake_delay[1], wake_delay[0]};
+      8'h06: return {27'd0, axi_error, 4'd0};
       8'h16: return {pictures_started[0], lines_decoded[0]};
       8'h26: return {pictures_started[1], lines_decoded[1]};
       default: return model[address];
@@ -191,6 +194,29 @@
     tag_model = 0;
   endtask
 
+  // The flag's clear is high exactly in the cycle that a read of 0x06 is
+  // performed, the cycle after the request
+  logic clear_due = 1'b0;
+  int   clears = 0;
+  int   error_reads = 0;
+
+  always @(posedge clk_core) begin
+    clear_due <= rst_n && req_valid && !req_write && req_address == 8'h06;
+    if (rst_n && req_valid && !req_write && req_address == 8'h06) begin
+      error_reads++;
+    end
+  end
+
+  always @(negedge clk_core) begin
+    if (error_clear !== (clear_due && rst_n)) begin
+      $display("ERROR error_clear is %b, expected %b at %0t", error_clear, clear_due && rst_n, $time);
+      errors++;
+    end
+    if (error_clear === 1'b1) begin
+      clears++;
+    end
+  end
+
   // Status inputs move at random
   always @(posedge clk_core) begin
     parser_clock_on <= $urandom;
@@ -303,6 +329,22 @@
       clear_cycle(pattern[0], pattern[1], pattern[2], pattern[3]);
     end
 
+    // The flag's alias: reads with the flag high and low, writes of all ones,
+    // and reads of its neighbours back to back with it
+    for (int index = 0; index < 200; index++) begin
+      logic [7:0] address;
+      address = 8'h02 + 8'($urandom % 5);
+      access(($urandom % 3) == 0, address, ($urandom % 2) == 0 ? 32'hFFFFFFFF : $urandom);
+      @(negedge clk_core);
+      req_valid = 1'b1;
+      req_write = ($urandom % 3) == 0;
+      req_address = 8'h06;
+      req_data = 32'hFFFFFFFF;
+      access(1'b0, address, 32'd0);
+    end
+    access(1'b1, 8'h06, 32'hFFFFFFFF);
+    access(1'b0, 8'h06, 32'd0);
+
     // Requests, clears and errors at random in every cycle against a cycle
     // model. A request is captured at the end of its cycle and performed in
     // the next, and errors of that cycle count after its clear.
@@ -322,7 +364,7 @@
         read_odds = (cycle / 5000) % 2 == 0 ? 2 : 12;
         @(negedge clk_core);
         if (performed_valid && !performed_write) begin
-          expected = {16'(tag_model), 16'(drops_model)};
+          expected = expected_value(performed_address);
           reads++;
           if (!rsp_valid || rsp_data != expected) begin
             $display("ERROR read %02h gave %h (valid %b), expected %h at %0t", performed_address, rsp_data,
@@ -339,7 +381,12 @@
         tag_model = clear ? int'(tag) : saturating(tag_model, tag);
         req_valid = ($urandom % read_odds) == 0;
         req_write = ($urandom % 4) == 0;
-        req_address = ($urandom % 2) == 0 ? 8'h05 : 8'h03;
+        case ($urandom % 8)
+          0, 1, 2, 3: req_address = 8'h05;
+          4, 5: req_address = 8'h03;
+          6: req_address = 8'h06;
+          default: req_address = 8'h02;
+        endcase
         req_data = ($urandom % 2) == 0 ? 32'hFFFFFFFF : $urandom;
         performed_valid = req_valid;
         performed_write = req_write;
@@ -367,7 +414,12 @@
     end
     check_outputs();
 
-    $display("config_registers: %0d reads checked, %0d errors", reads, errors);
+    if (clears != error_reads || clears < 500) begin
+      $display("ERROR %0d clears of the AXI error flag for %0d reads of 0x06", clears, error_reads);
+      errors++;
+    end
+
+    $display("config_registers: %0d reads checked, %0d of them of 0x06, %0d errors", reads, error_reads, errors);
     if (errors != 0) begin
       $fatal(1, "config_registers FAIL");
     end
--- a/tests/unit/axi_write_master_tb.sv
+++ b/tests/unit/axi_write_master_tb.sv
@@ -1,6 +1,7 @@
 // Unit testbench of the AXI write master: back-pressure on every channel with
-// protocol checks, then a clk_core reset alone mid-burst and a clk_mem reset
-// alone at beat 5 with WREADY low
+// protocol checks, then a clk_core reset alone mid-burst, clears of the error
+// flag in each cycle around an error, and a clk_mem reset alone at beat 5
+// with WREADY low
 `timescale 1ns/1ps
 module axi_write_master_tb;
 
@@ -61,6 +62,7 @@
   logic         wd_last;
   logic [7:0]   completed_count;
   logic         axi_error;
+  logic         error_clear = 1'b0;
   logic         awvalid;
   logic         awready;
   logic [31:0]  awaddr;
@@ -78,6 +80,7 @@
     .scan_en           (1'b0),
     .clk_output        (clk_core),
     .core_rst_n        (core_rst_n),
+    .error_rst_n       (core_int_n),
     .core_reset_seen   (core_reset_seen),
     .clk_core          (clk_core),
     .cmd_valid         (cmd_valid),
@@ -91,6 +94,7 @@
     .wd_last           (wd_last),
     .completed_count   (completed_count),
     .axi_error         (axi_error),
+    .error_clear       (error_clear),
     .clk_mem           (clk_mem),
     .mem_rst_n         (mem_int_n),
     .mem_port_rst_n    (mem_port_n),
@@ -118,7 +122,7 @@
 
   // Bursts: one per 256-byte block, in order, from a random 16-byte offset
   // to at most the block's end, with a random tail
-  localparam int BURSTS = 600;
+  localparam int BURSTS = 720;
 
   int unsigned burst_address [BURSTS];
   int          burst_beats [BURSTS];
@@ -227,6 +231,8 @@
   int          responses_sent = 0;
   bit          hold_wready = 1'b0;
   bit          hold_awready = 1'b0;
+  bit          hold_bvalid = 1'b0;
+  bit          send_bvalid = 1'b0;
 
   // Previous cycle, for the stability rules
   logic         last_awvalid = 1'b0;
@@ -331,7 +337,8 @@
         responses_sent++;
       end
 
-      if ((!bvalid || bready) && responses.size() > 0 && response_due[0] <= $time && ($urandom % 4) != 0) begin
+      if ((!bvalid || bready) && responses.size() > 0 && response_due[0] <= $time && !hold_bvalid
+          && (send_bvalid || ($urandom % 4) != 0)) begin
         bvalid <= 1'b1;
         bresp <= burst_response[responses[0]];
       end else if (bready) begin
@@ -368,6 +375,52 @@
     end
   end
 
+  // The flag against its cycle rule: set by the synchronized pulse, kept
+  // until a clear, and reset by the core reset alone
+  logic flag_model = 1'b0;
+  int   same_cycle_clears = 0;
+
+  always @(posedge clk_core or negedge core_int_n) begin
+    if (!core_int_n) begin
+      flag_model <= 1'b0;
+    end else begin
+      flag_model <= u_dut.error_synced | (flag_model & ~error_clear);
+      if (error_clear && u_dut.error_synced) begin
+        same_cycle_clears++;
+      end
+    end
+  end
+
+  always @(negedge clk_core) begin
+    if (core_int_n !== 1'bx && axi_error !== flag_model) begin
+      $display("ERROR axi_error is %b, expected %b at %0t", axi_error, flag_model, $time);
+      errors++;
+    end
+  end
+
+  // The clk_mem pulse is high for one cycle, two edges after each error
+  // response, while no reset or drain is under way
+  logic [1:0] error_due = 2'b00;
+  bit         pulse_check = 1'b0;
+  int         pulses_checked = 0;
+  int         dropped_errors = 0;
+
+  always @(posedge clk_mem) begin
+    if (pulse_check) begin
+      if (u_dut.error_seen !== error_due[1]) begin
+        $display("ERROR clk_mem error pulse is %b, expected %b at %0t", u_dut.error_seen, error_due[1], $time);
+        errors++;
+      end
+      if (error_due[1]) begin
+        pulses_checked++;
+      end
+    end
+    error_due <= {error_due[0], bvalid && bready && bresp[1]};
+    if (bvalid && bready && bresp[1] && core_int_n && u_dut.draining) begin
+      dropped_errors++;
+    end
+  end
+
   // Helpers
   task automatic wait_core(input int cycles);
     repeat (cycles) @(posedge clk_core);
@@ -403,6 +456,7 @@
     int start;
     int tries;
     int after_reset;
+    int dropped_start;
 
     aw_percent = address_only ? 20 : 90;
     w_percent = address_only ? 60 : 15;
@@ -424,6 +478,15 @@
     rst_core_n = 1'b0;
     mark_touched();
     first_new = next_burst + 1;
+
+    // The bursts cut by the reset are answered with SLVERR, and their
+    // responses are dropped, so none may set the flag after the reset
+    for (int i = 0; i < BURSTS; i++) begin
+      if (burst_touched[i] && !burst_answered[i]) begin
+        burst_response[i] = 2'b10;
+      end
+    end
+    dropped_start = dropped_errors;
     if (tries >= 100000) begin
       $display("ERROR no traffic for the clk_core reset (address only %b)", address_only);
       errors++;
@@ -450,11 +513,95 @@
       errors++;
     end
     wait_done("clk_core reset", limit - after_reset);
+    if (axi_error || dropped_errors == dropped_start) begin
+      $display("ERROR clk_core reset: flag %b after %0d SLVERR responses of cut bursts", axi_error,
+               dropped_errors - dropped_start);
+      errors++;
+    end
     if (zero_beats == start || old_open != 0) begin
       $display("ERROR clk_core reset: %0d beats without strobes, %0d old bursts open", zero_beats - start, old_open);
       errors++;
     end
-    $display("axi_write_master_tb: a clk_core reset drained %0d beats without strobes", zero_beats - start);
+    $display("axi_write_master_tb: a clk_core reset drained %0d beats without strobes and dropped %0d SLVERR responses",
+             zero_beats - start, dropped_errors - dropped_start);
+  endtask
+
+  // One clear, then bursts answered OKAY and EXOKAY, which must leave the
+  // flag clear
+  int count_start;
+  int burst_start;
+  int error_bursts = 0;
+
+  task automatic quiet_clear();
+    @(negedge clk_core);
+    error_clear = 1'b1;
+    @(negedge clk_core);
+    error_clear = 1'b0;
+    burst_response[limit] = 2'b00;
+    burst_response[limit + 1] = 2'b01;
+    limit += 2;
+    wait_done("clear", count_start + limit - burst_start);
+    if (axi_error) begin
+      $display("ERROR axi_error set after a clear with no error at %0t", $time);
+      errors++;
+    end
+  endtask
+
+  // One burst answered OKAY and one with SLVERR, and a clear held for the
+  // given number of cycles from the given cycle after the synchronizer's
+  // first stage shows the error. Offset 0 clears in the cycle before the
+  // error reaches the flag, offset 1 in the cycle in which it does.
+  task automatic error_with_clear(input int offset, input int length);
+    int  cycles;
+    bit  flag_before;
+    bit  same_cycle;
+    bit  error_late;
+    bit  expected;
+    flag_before = axi_error;
+    burst_response[limit] = 2'b00;
+    burst_response[limit + 1] = 2'b10;
+    limit += 2;
+    error_bursts++;
+    cycles = 0;
+    @(negedge clk_core);
+    while (!(u_dut.u_error_sync.stage1 && !u_dut.error_synced) && cycles < 20000) begin
+      @(negedge clk_core);
+      cycles++;
+    end
+    if (cycles >= 20000) begin
+      $display("ERROR no error pulse for burst %0d", limit - 1);
+      errors++;
+    end
+    same_cycle = 1'b0;
+    error_late = 1'b0;
+    if (length > 0) begin
+      repeat (offset) @(negedge clk_core);
+      error_clear = 1'b1;
+      repeat (length) begin
+        same_cycle = u_dut.error_synced;
+        @(negedge clk_core);
+      end
+      error_clear = 1'b0;
+    end
+    repeat (4) begin
+      error_late |= u_dut.error_synced;
+      @(negedge clk_core);
+    end
+    wait_done("error and clear", count_start + limit - burst_start);
+
+    // The flag ends set when the error reached it in the last clear's cycle
+    // or after it. The synchronized pulse lasts one or two cycles, so a
+    // single clear at offset 1 always meets it and one at offset 3 never.
+    expected = length == 0 || same_cycle || error_late;
+    if (axi_error != expected) begin
+      $display("ERROR flag %b after burst %0d with a clear from offset %0d for %0d cycles (flag before %b)",
+               axi_error, limit - 1, offset, length, flag_before);
+      errors++;
+    end
+    if (length == 1 && ((offset == 1 && !same_cycle) || (offset == 3 && expected))) begin
+      $display("ERROR synchronized error not in the cycles expected around offset %0d", offset);
+      errors++;
+    end
   endtask
 
   initial begin
@@ -488,8 +635,74 @@
     // The same with only an address waiting, so the drain must outlast the flag
     core_reset_alone(1'b1, 360);
 
+    // Clears around single errors, from a clear flag and from a set one, then
+    // clears held across an error as back-to-back reads give them
+    count_start = completed_count;
+    burst_start = limit;
+    pulse_check = 1'b1;
+    quiet_clear();
+    quiet_clear();
+    for (int round = 0; round < 3; round++) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        quiet_clear();
+        error_with_clear(offset, 1);
+        error_with_clear(0, 0);
+        error_with_clear(offset, 1);
+      end
+    end
+    error_with_clear(0, 4);
+    error_with_clear(1, 3);
+    error_with_clear(0, 0);
+    wait_core(20);
+    pulse_check = 1'b0;
+    if (same_cycle_clears < 6 || pulses_checked != error_bursts) begin
+      $display("ERROR %0d clears met the error in their own cycle, %0d pulses checked for %0d errors",
+               same_cycle_clears, pulses_checked, error_bursts);
+      errors++;
+    end
+    $display("axi_write_master_tb: %0d errors among %0d bursts against clears, %0d of them in the clear's own cycle",
+             error_bursts, limit - burst_start, same_cycle_clears);
+
+    // A clk_core reset with one SLVERR response held back and then given in
+    // each clk_mem cycle from the reset on, so that in one of them the pulse
+    // rises as the burst FIFO's clk_mem half enters its reset. No error may
+    // be left to set the flag once the reset is over.
+    for (int edge_count = 0; edge_count < 8; edge_count++) begin
+      hold_bvalid = 1'b1;
+      burst_response[limit] = 2'b10;
+      limit++;
+      while (!(responses.size() > 0 && response_due[0] <= $time)) begin
+        @(posedge clk_mem);
+      end
+      @(negedge clk_core);
+      rst_core_n = 1'b0;
+      mark_touched();
+      repeat (edge_count) @(posedge clk_mem);
+      @(negedge clk_mem);
+      hold_bvalid = 1'b0;
+      send_bvalid = 1'b1;
+      while (responses.size() > 0) begin
+        @(posedge clk_mem);
+      end
+      send_bvalid = 1'b0;
+      wait_core(16 - edge_count);
+      @(negedge clk_core);
+      rst_core_n = 1'b1;
+      wait (core_rst_n);
+      wait_core(40);
+      if (axi_error) begin
+        $display("ERROR axi_error set after a clk_core reset with SLVERR given %0d clk_mem edges into it", edge_count);
+        errors++;
+      end
+    end
+
+    // The flag set for the clk_mem reset
+    count_start = completed_count;
+    burst_start = limit;
+    error_with_clear(0, 0);
+
     // clk_mem reset alone, for its minimum of 8 periods, at beat 5 with WREADY low
-    limit = 480;
+    limit += 120;
     start = 0;
     do begin
       @(negedge clk_mem);
@@ -514,6 +727,10 @@
     mark_touched();
     after_reset = next_burst;
     wait_done("clk_mem reset", limit - after_reset);
+    if (!axi_error) begin
+      $display("ERROR axi_error lost to a clk_mem reset alone");
+      errors++;
+    end
 
     // Every burst that no reset touched is answered and in memory
     touched = 0;
@@ -535,6 +752,23 @@
       end
     end
 
+    // The core reset clears the flag
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    wait_core(16);
+    if (axi_error) begin
+      $display("ERROR axi_error kept in a clk_core reset");
+      errors++;
+    end
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    wait (core_rst_n);
+    wait_core(8);
+    if (axi_error) begin
+      $display("ERROR axi_error set after a clk_core reset");
+      errors++;
+    end
+
     if (errors != 0) begin
       $fatal(1, "FAIL axi_write_master_tb: %0d errors", errors);
     end
--- a/tests/cover_check.py
+++ b/tests/cover_check.py
@@ -1,12 +1,13 @@
 #!/usr/bin/env python3
-"""Cover points of the register file in one bench run.
+"""Cover points of the read-to-clear registers in one bench run.
 
-Usage: cover_check.py DESIGN_FILE RUN BUILD_DIR
+Usage: cover_check.py DESIGN_FILE RUN BUILD_DIR [POINTS_FILE]
 
 RUN names the run by its test (malformed). The simulator command comes from
-the environment (COVER_SIM). The check fails unless the run passes and a
-read-to-clear met a drop, and another a line-tag error, in its own cycle at
-least once.
+the environment (COVER_SIM). The check fails unless the run passes and every
+cover point is hit at least once. POINTS_FILE names the points, one a line
+(# starts a comment); without it they are the register file's, a read-to-clear
+meeting a drop and a line-tag error in its own cycle.
 """
 import json
 import os
@@ -23,10 +24,18 @@
 
 
 def main():
-    if len(sys.argv) != 4:
+    if len(sys.argv) not in (4, 5):
         print(__doc__)
         return 2
-    design_path, run, build = sys.argv[1:]
+    design_path, run, build = sys.argv[1:4]
+    points = COVER_POINTS
+    if len(sys.argv) == 5:
+        if not os.path.isfile(sys.argv[4]):
+            return fail(f"no cover point list {sys.argv[4]}")
+        lines = [line.split("#", 1)[0].strip() for line in open(sys.argv[4])]
+        points = [line for line in lines if line]
+        if not points or any(len(line.split()) != 1 for line in points):
+            return fail(f"{sys.argv[4]} does not list one cover point a line")
     simulator = os.environ.get("COVER_SIM")
     if not simulator:
         return fail("COVER_SIM is not set")
@@ -67,7 +76,7 @@
 
     print(f"run {' '.join(plusargs)}: log {log}")
     if hits:
-        for name in COVER_POINTS:
+        for name in points:
             print(f"cover {name}: {hits[name] if name in hits else 'not in the design'}")
     else:
         print("no cover point reported")
@@ -79,10 +88,10 @@
             if "ERROR" in line or "Assertion failed" in line or "%Error" in line:
                 print(line)
         return fail(f"the run did not pass (status {result.returncode}, last line: {last})")
-    missing = [name for name in COVER_POINTS if name not in hits]
+    missing = [name for name in points if name not in hits]
     if missing:
         return fail(f"no cover point {', '.join(missing)} in the design")
-    never = [name for name in COVER_POINTS if hits[name] < 1]
+    never = [name for name in points if hits[name] < 1]
     if never:
         return fail(f"{', '.join(never)} never hit")
     print("COVER PASS")
