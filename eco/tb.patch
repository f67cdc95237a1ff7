--- a/tb/dscd_tb.sv
+++ b/tb/dscd_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
   localparam logic [7:0] ADDRESS_DROPS = 8'h03;
   localparam logic [7:0] ADDRESS_WAKE = 8'h04;
+  localparam logic [7:0] ADDRESS_DROPS_RC = 8'h05;
   localparam logic [7:0] ADDRESS_UNMAPPED = 8'h0F;
 
   localparam int CORE = 0;
@@ -512,11 +513,16 @@
     end
   end
 
-  // Watchdog
+  // Watchdog. The malformed run saturates the drop count with one-beat
+  // chunks at two clk_core cycles each, which takes 1.7 ms on its own.
   initial begin
     real limit_us;
+    string run_name;
+    if (!$value$plusargs("test=%s", run_name)) begin
+      run_name = "workload";
+    end
     if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
-      limit_us = 1500.0;
+      limit_us = run_name == "malformed" ? 4000.0 : 1500.0;
     end
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: the run did not finish in %0.0f us of simulated time", limit_us));
@@ -558,7 +564,7 @@
       return 1'b1;
     end
     if (address == ADDRESS_CONFIG) begin
-      value = 32'h0000_0201;
+      value = 32'h0000_0202;
       return 1'b1;
     end
     // The parser pushes a chunk's descriptor before its first payload word,
@@ -566,7 +572,7 @@
     if (address == ADDRESS_WAKE) begin
       return 1'b1;
     end
-    if (address == ADDRESS_STATUS || address == ADDRESS_DROPS) begin
+    if (address == ADDRESS_STATUS || address == ADDRESS_DROPS || address == ADDRESS_DROPS_RC) begin
       return 1'b0;
     end
     if (address >= 8'h10 && address < 8'h30 && address[3:0] == 4'h6) begin
@@ -701,6 +707,10 @@
 
   // Case files
 
+  // SystemVerilog has no \r escape, and a simulator that follows the
+  // standard reads "\r" as the letter r
+  localparam byte CARRIAGE_RETURN = 8'h0D;
+
   function automatic string case_file(string name, string file);
     return {cases, "/", name, "/", file};
   endfunction
@@ -710,7 +720,7 @@
       if (line[i] == "#") begin
         return 1'b1;
       end
-      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
+      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != CARRIAGE_RETURN) begin
         return 1'b0;
       end
     end
@@ -743,7 +753,7 @@
     word = "";
     words.delete();
     for (int i = 0; i < line.len(); i++) begin
-      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
+      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == CARRIAGE_RETURN) begin
         if (word.len() != 0) begin
           words.push_back(word);
         end
@@ -1828,6 +1838,174 @@
     if (data != lines) begin
       fail($sformatf("LINES of decoder 0 reads %08h after the second pass, expected %08h", data, lines));
     end
+    test_read_clear(drops);
+  endtask
+
+  // Read-to-clear of the status counts
+
+  int drops_taken;
+  int tags_taken;
+  bit taking;
+  bit taker_done;
+
+  task automatic take_counts();
+    logic [31:0] data;
+    read_register(ADDRESS_DROPS_RC, data);
+    drops_taken += int'(data[15:0]);
+    tags_taken += int'(data[31:16]);
+  endtask
+
+  task automatic keep_taking(int longest_gap);
+    while (taking) begin
+      take_counts();
+      repeat (pick(0, longest_gap)) @(posedge clk_cfg);
+    end
+    taker_done = 1'b1;
+  endtask
+
+  task automatic start_taking(int longest_gap);
+    taking = 1'b1;
+    taker_done = 1'b0;
+    fork
+      keep_taking(longest_gap);
+    join_none
+  endtask
+
+  task automatic stop_taking();
+    taking = 1'b0;
+    while (!taker_done) begin
+      @(posedge clk_cfg);
+    end
+    take_counts();
+  endtask
+
+  task automatic expect_counts(logic [7:0] address, logic [31:0] expected, string when);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data != expected) begin
+      fail($sformatf("%s reads %08h %s, expected %08h", address == ADDRESS_DROPS ? "STATUS_DROPS" : "STATUS_DROPS_RC",
+                     data, when, expected));
+    end
+  endtask
+
+  function automatic void check_taken(int drops_made, int tags_made, string what);
+    $display("%s: %0d drops and %0d tag errors made, %0d and %0d taken by reads of 0x05", what, drops_made,
+             tags_made, drops_taken, tags_taken);
+    if (drops_taken != drops_made || tags_taken != tags_made) begin
+      fail($sformatf("%s: reads of 0x05 took %0d drops and %0d tag errors, expected %0d and %0d", what,
+                     drops_taken, tags_taken, drops_made, tags_made));
+    end
+  endfunction
+
+  // One-beat chunks of a source that no decoder is bound to. The parser
+  // drops each in two clk_core cycles, the fastest that a legal chunk goes.
+  function automatic void push_short_drops(int count);
+    logic [31:0] bind0;
+    logic [31:0] bind1;
+    bind0 = register_value.exists(8'h10) ? register_value[8'h10] : 32'h0;
+    bind1 = register_value.exists(8'h20) ? register_value[8'h20] : 32'h0;
+    for (int chunk = 0; chunk < count; chunk++) begin
+      logic [3:0] id;
+      logic [127:0] data;
+      id = 4'(next_random());
+      while ((bind0[0] && bind0[4:1] == id) || (bind1[0] && bind1[4:1] == id)) begin
+        id = id + 4'd1;
+      end
+      data = '0;
+      data[31:27] = 5'(next_random());
+      void'(u_stream.push(id, 1'b0, 1'b1, 16'h000F, data));
+    end
+  endfunction
+
+  // counts is what STATUS_DROPS holds when the test starts
+  task automatic test_read_clear(logic [31:0] counts);
+    int ops [$];
+    logic [31:0] data;
+    int case_drops;
+    int case_tags;
+
+    // No write clears, and no read of another address, those one bit away
+    // from 0x05 among them
+    write_register(ADDRESS_DROPS, 32'hFFFF_FFFF);
+    write_register(ADDRESS_DROPS_RC, 32'hFFFF_FFFF);
+    expect_counts(ADDRESS_DROPS, counts, "after writes of all ones to 0x03 and 0x05");
+    for (int address = 0; address < 8'h40; address++) begin
+      if (address != ADDRESS_DROPS_RC) begin
+        read_and_check(8'(address));
+      end
+    end
+    read_and_check(8'h45);
+    read_and_check(8'h85);
+    expect_counts(ADDRESS_DROPS, counts, "after reads of the other addresses");
+
+    // One read returns both counts and zeroes them
+    expect_counts(ADDRESS_DROPS_RC, counts, "at the first read-to-clear");
+    expect_counts(ADDRESS_DROPS, 32'h0, "after a read of 0x05");
+    expect_counts(ADDRESS_DROPS_RC, 32'h0, "at a second read-to-clear");
+
+    // Reads at random moments while the case plays three times more, with
+    // dropped chunks between its own
+    case_drops = int'(info_value("drops"));
+    case_tags = int'(info_value("tag_errors"));
+    drops_taken = 0;
+    tags_taken = 0;
+    injected = 0;
+    for (int pass = 0; pass < 3; pass++) begin
+      inject_percent = pick(10, 50);
+      start_taking(24);
+      replay();
+      stop_taking();
+    end
+    inject_percent = 0;
+    check_taken(3 * case_drops + injected, 3 * case_tags, "replays");
+
+    // Reads of 0x05 queued on the ring across trains of one-beat dropped
+    // chunks. The node performs one read at a time, so they reach the core
+    // at the pace of its round trip while a drop comes every second clk_core
+    // cycle, and each train starts an eighth of a core period later against
+    // clk_cfg.
+    drops_taken = 0;
+    tags_taken = 0;
+    for (int step = 0; step < 8; step++) begin
+      @(posedge clk_cfg);
+      #(real'(step) * period_ns / 8.0);
+      push_short_drops(64);
+      repeat (2) @(posedge clk_cfg);
+      ops.delete();
+      for (int i = 0; i < 16; i++) begin
+        int op;
+        u_ring.post(BLOCK_NODE, 1'b0, ADDRESS_DROPS_RC, 32'h0, op);
+        ops.push_back(op);
+      end
+      foreach (ops[i]) begin
+        u_ring.wait_op(ops[i], data);
+        drops_taken += int'(data[15:0]);
+        tags_taken += int'(data[31:16]);
+      end
+      wait_idle();
+      take_counts();
+    end
+    check_taken(8 * 64, 0, "sweep");
+
+    // The same across a picture of short chunks, each with a wrong line tag
+    drops_taken = 0;
+    tags_taken = 0;
+    start_taking(1);
+    run_case("tags", 1'b0, 1'b0);
+    stop_taking();
+    check_taken(int'(info_value("drops")), int'(info_value("tag_errors")), "line-tag train");
+
+    // A saturated drop count, cleared, with the ring quiet meanwhile. The
+    // line-tag count is saturated only in the unit testbench, because each
+    // tag error costs a decoded chunk.
+    push_short_drops(65535 + 40);
+    wait_idle();
+    expect_counts(ADDRESS_DROPS, 32'h0000_FFFF, "after 65,575 dropped chunks");
+    expect_counts(ADDRESS_DROPS_RC, 32'h0000_FFFF, "after 65,575 dropped chunks");
+    expect_counts(ADDRESS_DROPS, 32'h0, "after the clear of a saturated count");
+    push_short_drops(3);
+    wait_idle();
+    expect_counts(ADDRESS_DROPS_RC, 32'h0000_0003, "after three drops that follow the clear");
   endtask
 
   // Line stores and colour histories, then the cases again with the
