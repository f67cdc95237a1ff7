--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -47,6 +47,8 @@
   int stall_beat = 0;
   bit stalled;
   int error_burst = -1;
+  logic [1:0] response_code [int];
+  int response_limit = -1;
   int long_stall_percent = 0;
   int aw_hold;
   int w_hold;
@@ -59,6 +61,8 @@
   int bursts_accepted;
   int bursts_written;
   int responses_taken;
+  int error_responses;
+  realtime error_times [$];
   int errors;
   longint cycle;
   realtime last_write_time;
@@ -77,6 +81,7 @@
     bursts_accepted = 0;
     bursts_written = 0;
     responses_taken = 0;
+    error_responses = 0;
     errors = 0;
     cycle = 0;
     last_write_time = 0.0;
@@ -201,15 +206,23 @@
       end
       wready <= !stalled && w_hold == 0 && !stall(w_stall_percent);
 
-      // Response channel, held high until taken
+      // Response channel, held high until taken. With response_limit set,
+      // only that many responses are ever given.
       if (bvalid && bready) begin
         void'(response_queue.pop_front());
         responses_taken++;
+        if (bresp[1]) begin
+          realtime now;
+          now = $realtime;
+          error_responses++;
+          error_times.push_back(now);
+        end
       end
       if (!bvalid || bready) begin
-        if (response_queue.size() != 0 && !hold_responses && b_hold == 0 && response_queue[0].due <= cycle) begin
+        if (response_queue.size() != 0 && !hold_responses && b_hold == 0 && response_queue[0].due <= cycle
+            && (response_limit < 0 || responses_taken < response_limit)) begin
           bvalid <= 1'b1;
-          bresp <= response_queue[0].number == error_burst ? 2'b10 : 2'b00;
+          bresp <= response_answer(response_queue[0].number);
         end else begin
           bvalid <= 1'b0;
         end
@@ -217,6 +230,13 @@
     end
   end
 
+  function automatic logic [1:0] response_answer(int number);
+    if (response_code.exists(number)) begin
+      return response_code[number];
+    end
+    return number == error_burst ? 2'b10 : 2'b00;
+  endfunction
+
   function automatic void clear_frame();
     frame.delete();
   endfunction
--- a/tb/dscd_tb.sv
+++ b/tb/dscd_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [7:0] ADDRESS_DROPS = 8'h03;
   localparam logic [7:0] ADDRESS_WAKE = 8'h04;
   localparam logic [7:0] ADDRESS_DROPS_RC = 8'h05;
+  localparam logic [7:0] ADDRESS_ERROR_RC = 8'h06;
   localparam logic [7:0] ADDRESS_UNMAPPED = 8'h0F;
 
   localparam int CORE = 0;
@@ -564,7 +565,7 @@
       return 1'b1;
     end
     if (address == ADDRESS_CONFIG) begin
-      value = 32'h0000_0202;
+      value = 32'h0000_0203;
       return 1'b1;
     end
     // The parser pushes a chunk's descriptor before its first payload word,
@@ -575,6 +576,10 @@
     if (address == ADDRESS_STATUS || address == ADDRESS_DROPS || address == ADDRESS_DROPS_RC) begin
       return 1'b0;
     end
+    // ERROR_RC reads 0 until the frame buffer has answered with an error
+    if (address == ADDRESS_ERROR_RC && u_memory.error_responses != 0) begin
+      return 1'b0;
+    end
     if (address >= 8'h10 && address < 8'h30 && address[3:0] == 4'h6) begin
       return 1'b0;
     end
@@ -587,6 +592,7 @@
   function automatic logic [31:0] reserved_bits(logic [7:0] address);
     case (address)
       ADDRESS_STATUS: return 32'hFFFF_00E0;
+      ADDRESS_ERROR_RC: return 32'hFFFF_FFEF;
       default: return 32'h0;
     endcase
   endfunction
@@ -1034,7 +1040,11 @@
     end
   endtask
 
-  // Idle: stream sent, every regional clock off, no burst outstanding, twice in a row
+  // Idle: stream sent, every regional clock off, no burst outstanding, twice
+  // in a row. While ring_reads_held is set the STATUS polls wait, so that a
+  // test can time its own reads against the node.
+  bit ring_reads_held;
+
   task automatic wait_idle();
     int quiet_reads;
     logic [31:0] status;
@@ -1044,6 +1054,9 @@
     quiet_reads = 0;
     while (quiet_reads < 2) begin
       repeat (16) @(posedge clk_core);
+      while (ring_reads_held) begin
+        @(posedge clk_cfg);
+      end
       read_register(ADDRESS_STATUS, status);
       last_status = status;
       if (status[3:0] == 4'h0 && status[15:8] == 8'h00 && u_memory.quiet() && u_axi_checker.quiet()) begin
@@ -1562,33 +1575,70 @@
     end
   endtask
 
-  // Responses of bursts from before the reset arrive after it. The first
-  // round runs under the workload, so the stream is busy as well.
+  // One held response let out after the given clk_mem edge from the fall of
+  // rst_core_n, so that it is answered as the write master's clk_mem half
+  // enters its reset
+  task automatic release_in_core_reset(int edge_number);
+    @(negedge rst_core_n);
+    repeat (edge_number) @(posedge clk_mem);
+    #1;
+    u_memory.response_limit = u_memory.responses_taken + 1;
+    u_memory.hold_responses = 1'b0;
+  endtask
+
+  // Responses of bursts from before the reset arrive after it, all of them
+  // errors that the master must drop, and one of them in round r is given
+  // after the r-th clk_mem edge of the reset. The first round runs under the
+  // workload, so the stream is busy as well, and sets the error flag first.
   task automatic test_reset_core();
     u_axi_checker.allow_empty_beats = 1'b1;
     for (int round = 0; round < 4; round++) begin
+      int errors_before;
       load_case(round == 0 ? "workload" : "small");
       u_memory.clear_frame();
       u_memory.check_bytes = 1'b1;
-      u_memory.hold_responses = 1'b1;
+      u_memory.hold_responses = round != 0;
+      errors_before = u_memory.error_responses;
+      if (round == 0) begin
+        u_memory.response_code[u_memory.bursts_accepted] = 2'b11;
+      end
       start_play(1'b0);
+      if (round == 0) begin
+        wait_error_reached(errors_before);
+        u_memory.hold_responses = 1'b1;
+      end
       while (u_memory.response_queue.size() < (round == 0 ? 2 : 1)) begin
         @(posedge clk_mem);
       end
       #(real'(pick(0, 1500)));
       check_outstanding();
+      if (round == 0) begin
+        expect_error_flag(ADDRESS_STATUS, 1'b1, "after a DECERR response");
+      end
       start_chatter(0);
       $display("core reset with %0d responses held", u_memory.response_queue.size());
+      foreach (u_memory.response_queue[i]) begin
+        u_memory.response_code[u_memory.response_queue[i].number] = 2'b10;
+      end
+      foreach (u_memory.address_queue[i]) begin
+        u_memory.response_code[u_memory.address_queue[i].number] = 2'b10;
+      end
+      fork
+        release_in_core_reset(round);
+      join_none
       pulse_reset(CORE);
       forget_registers();
       #(real'(pick(0, 400)));
       u_memory.hold_responses = 1'b0;
+      u_memory.response_limit = -1;
       u_stream.flush_after_packet();
       stop_chatter();
       wait_play();
       forget_registers();
       read_and_check(8'h10);
       read_and_check(8'h20);
+      expect_error_flag(ADDRESS_STATUS, 1'b0, "after rst_core_n and the SLVERR responses of the bursts that it cut");
+      expect_error_flag(ADDRESS_ERROR_RC, 1'b0, "after rst_core_n and the SLVERR responses of the bursts that it cut");
       load_case("small");
       replay();
     end
@@ -1597,10 +1647,14 @@
     end
   endtask
 
+  // The error flag is set in the first round and kept through every reset
   task automatic test_reset_rx();
     for (int round = 0; round < 8; round++) begin
       int cut;
       load_case("small");
+      if (round == 0) begin
+        u_memory.response_code[u_memory.bursts_accepted] = 2'b10;
+      end
       u_memory.clear_frame();
       u_memory.check_bytes = 1'b1;
       u_stream.gap_percent = pick(0, 40);
@@ -1629,32 +1683,70 @@
       wait_play();
       u_memory.check_bytes = 1'b1;
       replay();
+      expect_error_flag(ADDRESS_STATUS, 1'b1, $sformatf("after rx reset %0d", round));
     end
     for (int round = 0; round < 2; round++) begin
       check_reset_edges(RX);
     end
+    take_error_flag("after rst_rx_n alone");
   endtask
 
   // Beat 5 of a burst waits on WREADY when the first reset falls, later
-  // rounds stop at other beats.
+  // rounds stop at other beats. The first burst of each round is answered
+  // with SLVERR, and the error flag must be kept through the reset.
+  //
+  // In the last six rounds the ring is otherwise quiet, the pin falls 4 ns
+  // later each round after a clk_cfg edge, and a read of STATUS is posted
+  // two clk_cfg edges later, so that over the rounds it is performed in the
+  // cycles around the release of the core's flag. The core
+  // drops its count of outstanding bursts in the reset, so only bursts issued
+  // since can be outstanding, and the command FIFO, the address register and
+  // the two length slots hold seven at most.
   task automatic test_reset_mem();
     for (int round = 0; round < 12; round++) begin
+      int errors_before;
       load_case("small");
       u_memory.clear_frame();
       u_memory.check_bytes = 1'b1;
+      u_memory.response_code[u_memory.bursts_accepted] = 2'b10;
       u_memory.stall_burst = u_memory.bursts_accepted + pick(1, 8);
       u_memory.stall_beat = round == 0 ? 5 : pick(1, 6);
+      errors_before = u_memory.error_responses;
       start_play(1'b0);
       while (!u_memory.stalled) begin
         @(posedge clk_mem);
       end
       u_memory.stall_burst = -1;
+      wait_error_reached(errors_before);
       #(real'(pick(0, 100)));
-      start_chatter(0);
       $display("mem reset at beat %0d of burst %0d", u_memory.stall_beat, u_memory.bursts_accepted - 1);
-      pulse_reset(MEM);
-      stop_chatter();
+      if (round < 6) begin
+        start_chatter(0);
+        pulse_reset(MEM);
+        stop_chatter();
+      end else begin
+        logic [31:0] status;
+        ring_reads_held = 1'b1;
+        @(posedge clk_cfg);
+        #(8.0 + 4.0 * real'(round - 6));
+        fork
+          pulse_reset(MEM);
+          begin
+            repeat (2) @(posedge clk_cfg);
+            #1;
+            read_register(ADDRESS_STATUS, status);
+          end
+        join
+        ring_reads_held = 1'b0;
+        if (verbose) begin
+          $display("STATUS %08h at the release", status);
+        end
+        if (status[15:8] > 8'd7) begin
+          fail($sformatf("STATUS %08h after rst_mem_n alone: %0d bursts outstanding", status, status[15:8]));
+        end
+      end
       wait_play();
+      take_error_flag($sformatf("after mem reset %0d", round));
       replay();
     end
   endtask
@@ -1676,6 +1768,7 @@
 
   task automatic test_reset_cfg();
     logic [7:0] targets [8];
+    int errors_before;
 
     // Writes taken before the node stopped are kept
     targets = '{8'h12, 8'h13, 8'h14, 8'h15, 8'h22, 8'h23, 8'h24, 8'h25};
@@ -1694,15 +1787,19 @@
       read_and_check(targets[i]);
     end
 
-    // Resets under traffic, with node 10, then the node after it, then a mix in every slot
+    // Resets under traffic, with node 10, then the node after it, then a
+    // mix in every slot, once the error flag is set
     load_case("small");
     u_memory.clear_frame();
     u_memory.check_bytes = 1'b1;
+    u_memory.response_code[u_memory.bursts_accepted] = 2'b11;
+    errors_before = u_memory.error_responses;
     count_bursts = 1'b1;
     start_play(1'b1);
     while (u_stream.accepted < 4) begin
       @(posedge clk_rx);
     end
+    wait_error_reached(errors_before);
     for (int round = 0; round < 3; round++) begin
       start_chatter(round);
       repeat (pick(2, 9)) @(posedge clk_cfg);
@@ -1727,6 +1824,7 @@
     for (int round = 0; round < 2; round++) begin
       check_reset_edges(CFG);
     end
+    take_error_flag("after rst_cfg_n alone");
   endtask
 
   // All four resets at their minimum lengths from a random moment, with the
@@ -1782,6 +1880,7 @@
 
   task automatic test_axi_backpressure();
     logic [31:0] status;
+    logic [7:0] neighbours [9];
     u_memory.aw_stall_percent = 60;
     u_memory.w_stall_percent = 40;
     u_memory.b_delay_max = 24;
@@ -1793,12 +1892,334 @@
     if (status[4]) begin
       fail("STATUS.axi_error set with every response OKAY");
     end
+
+    // A read of 0x06 or a write to it leaves a clear flag clear
+    expect_error_flag(ADDRESS_ERROR_RC, 1'b0, "with every response OKAY");
+    write_register(ADDRESS_ERROR_RC, 32'hFFFF_FFFF);
+    expect_error_flag(ADDRESS_STATUS, 1'b0, "after a read of 0x06 and a write of all ones to it");
+    expect_error_flag(ADDRESS_ERROR_RC, 1'b0, "after a write of all ones to 0x06");
+
     u_memory.error_burst = u_memory.bursts_accepted + 3;
     run_case("lines", 1'b0, 1'b0);
     read_register(ADDRESS_STATUS, status);
     if (!status[4]) begin
       fail("STATUS.axi_error not set after a SLVERR response");
     end
+
+    // No write and no read of another address clears the flag, those one
+    // bit away from 0x06 among them
+    write_register(ADDRESS_ERROR_RC, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ERROR_RC, 32'h0000_0000);
+    write_register(ADDRESS_STATUS, 32'h0000_0000);
+    neighbours = '{8'h02, 8'h07, 8'h04, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h86, 8'h05};
+    foreach (neighbours[i]) begin
+      read_and_check(neighbours[i]);
+    end
+    take_error_flag("after a SLVERR response");
+
+    test_error_train("narrow");
+    test_error_sweep("narrow", 16.0, 64.0);
+  endtask
+
+  // AXI error flag
+
+  // An error response reaches the flag after the clk_mem pulse and the
+  // two-flop synchronizer, and the synchronized pulse can last two clk_core
+  // cycles, so the flag may be set by it until four core cycles after the
+  // pulse. The earliest bound keeps one core cycle of margin.
+  function automatic real error_reach_ns(bit latest);
+    real mem_ns;
+    real core_ns;
+    mem_ns = period_ps[MEM] / 1000.0;
+    core_ns = period_ps[CORE] / 1000.0;
+    return latest ? mem_ns + 4.0 * core_ns + 1.0 : mem_ns + core_ns;
+  endfunction
+
+  task automatic expect_error_flag(logic [7:0] address, bit expected, string when);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data[4] != expected) begin
+      fail($sformatf("%s reads %08h %s, expected axi_error %0d", address == ADDRESS_STATUS ? "STATUS" : "ERROR_RC",
+                     data, when, expected));
+    end
+    if ((data & reserved_bits(address)) != 0) begin
+      fail($sformatf("register %02h read %08h with reserved bits set %s", address, data, when));
+    end
+  endtask
+
+  // The flag is set, a plain read keeps it, the read of 0x06 returns it and
+  // clears it, and the next read of 0x06 returns 0
+  task automatic take_error_flag(string when);
+    expect_error_flag(ADDRESS_STATUS, 1'b1, when);
+    expect_error_flag(ADDRESS_ERROR_RC, 1'b1, when);
+    expect_error_flag(ADDRESS_STATUS, 1'b0, {when, ", after a read of 0x06"});
+    expect_error_flag(ADDRESS_ERROR_RC, 1'b0, {when, ", after a read of 0x06"});
+  endtask
+
+  // Until the next error response has certainly reached the flag
+  task automatic wait_error_reached(int errors_before);
+    while (u_memory.error_responses == errors_before) begin
+      @(posedge clk_mem);
+    end
+    #(error_reach_ns(1'b1));
+  endtask
+
+  // Reads of 0x02 and 0x06 with the window in which each was performed: from
+  // the first time the node saw a read of that address to the reply. Error
+  // responses come from the frame buffer's record.
+  typedef struct {
+    logic [7:0] address;
+    real        first_ns;
+    real        last_ns;
+    bit         value;
+  } flag_read_t;
+
+  flag_read_t flag_reads [$];
+  int flag_first_error;
+  bit flag_watching;
+  logic [7:0] flag_watch_address;
+  real flag_sighted_ns;
+
+  always @(posedge clk_cfg) begin
+    if (flag_watching && flag_sighted_ns < 0.0 && ring_in_valid && ring_in_data[45:42] == BLOCK_NODE
+        && !ring_in_data[47] && !ring_in_data[41] && ring_in_data[39:32] == flag_watch_address) begin
+      flag_sighted_ns = now_ns();
+    end
+  end
+
+  task automatic read_flag(logic [7:0] address, output logic [31:0] data);
+    flag_read_t entry;
+    flag_watch_address = address;
+    flag_sighted_ns = -1.0;
+    flag_watching = 1'b1;
+    entry.first_ns = now_ns();
+    read_register(address, data);
+    flag_watching = 1'b0;
+    entry.address = address;
+    entry.first_ns = flag_sighted_ns >= 0.0 ? flag_sighted_ns : entry.first_ns;
+    entry.last_ns = now_ns();
+    entry.value = data[4];
+    flag_reads.push_back(entry);
+    if ((data & reserved_bits(address)) != 0) begin
+      fail($sformatf("register %02h read %08h with reserved bits set", address, data));
+    end
+  endtask
+
+  // The record starts with the flag cleared and no response in flight
+  task automatic start_flag_record();
+    logic [31:0] data;
+    wait_idle();
+    read_register(ADDRESS_ERROR_RC, data);
+    flag_reads.delete();
+    flag_first_error = u_memory.error_times.size();
+  endtask
+
+  // Every error must be returned by a read of 0x06 that can have been
+  // performed after it reached the flag, at the latest by the first one
+  // performed after the latest time it can reach it. A read of 0x06 may
+  // return 1 only for an error that can have reached the flag since the
+  // previous read of 0x06, and so may a read of STATUS, which must return 1
+  // after an error that reached the flag since that read.
+  function automatic void check_flag_record(string what);
+    real early;
+    real late;
+    int error_reads [$];
+    int racing;
+    int returned;
+    int status_reads;
+    int previous;
+    returned = 0;
+    status_reads = 0;
+    early = error_reach_ns(1'b0);
+    late = error_reach_ns(1'b1);
+    foreach (flag_reads[i]) begin
+      if (flag_reads[i].address == ADDRESS_ERROR_RC) begin
+        error_reads.push_back(i);
+        returned += int'(flag_reads[i].value);
+      end else begin
+        status_reads++;
+      end
+    end
+    racing = 0;
+    for (int error = flag_first_error; error < u_memory.error_times.size(); error++) begin
+      real at;
+      int first;
+      int last;
+      bit seen;
+      at = u_memory.error_times[error];
+      first = -1;
+      last = -1;
+      foreach (error_reads[k]) begin
+        if (first < 0 && flag_reads[error_reads[k]].last_ns >= at + early) begin
+          first = k;
+        end
+        if (last < 0 && flag_reads[error_reads[k]].first_ns > at + late) begin
+          last = k;
+        end
+      end
+      if (last < 0) begin
+        fail($sformatf("%s: no read of 0x06 after the error response at %0.1f ns", what, at));
+        continue;
+      end
+      seen = 1'b0;
+      for (int k = first; k <= last; k++) begin
+        seen |= flag_reads[error_reads[k]].value;
+      end
+      if (!seen) begin
+        fail($sformatf("%s: the error response at %0.1f ns is lost, every read of 0x06 from %0.1f to %0.1f ns returned 0",
+                       what, at, flag_reads[error_reads[first]].first_ns, flag_reads[error_reads[last]].last_ns));
+      end
+      racing += int'(last != first);
+    end
+    previous = -1;
+    foreach (flag_reads[i]) begin
+      real after_ns;
+      real before_ns;
+      bit must;
+      bit may;
+      after_ns = previous < 0 ? -1.0e9 : flag_reads[previous].first_ns;
+      before_ns = previous < 0 ? -1.0e9 : flag_reads[previous].last_ns;
+      must = 1'b0;
+      may = 1'b0;
+      for (int error = flag_first_error; error < u_memory.error_times.size(); error++) begin
+        real at;
+        at = u_memory.error_times[error];
+        if (at + early <= flag_reads[i].last_ns && at + late >= after_ns) begin
+          may = 1'b1;
+        end
+        if (at + late < flag_reads[i].first_ns && at + early > before_ns) begin
+          must = 1'b1;
+        end
+      end
+      if (flag_reads[i].value && !may) begin
+        fail($sformatf("%s: %s returned axi_error 1 between %0.1f and %0.1f ns with no error since the read of 0x06 before",
+                       what, flag_reads[i].address == ADDRESS_STATUS ? "STATUS" : "ERROR_RC",
+                       flag_reads[i].first_ns, flag_reads[i].last_ns));
+      end
+      if (!flag_reads[i].value && must && flag_reads[i].address == ADDRESS_STATUS) begin
+        fail($sformatf("%s: STATUS returned axi_error 0 between %0.1f and %0.1f ns after an error that no read of 0x06 took",
+                       what, flag_reads[i].first_ns, flag_reads[i].last_ns));
+      end
+      if (flag_reads[i].address == ADDRESS_ERROR_RC) begin
+        previous = i;
+      end
+    end
+    $display("%s: %0d error responses, %0d reads of 0x06 (%0d returned the flag), %0d reads of STATUS, %0d errors raced a read",
+             what, u_memory.error_times.size() - flag_first_error, error_reads.size(), returned, status_reads, racing);
+  endfunction
+
+  // Reads of 0x02 and 0x06 at random gaps in the background
+  bit flag_reading;
+  bit flag_reader_done;
+
+  task automatic keep_reading_flag(int longest_gap);
+    while (flag_reading) begin
+      logic [31:0] data;
+      read_flag(pick(0, 2) == 0 ? ADDRESS_STATUS : ADDRESS_ERROR_RC, data);
+      repeat (pick(0, longest_gap)) @(posedge clk_cfg);
+    end
+    flag_reader_done = 1'b1;
+  endtask
+
+  // A train of error responses of both kinds among OKAY and EXOKAY ones,
+  // some in consecutive bursts, under the run's back-pressure
+  task automatic test_error_train(string name);
+    logic [31:0] data;
+    int first_burst;
+    load_case(name);
+    first_burst = u_memory.bursts_accepted;
+    for (int burst = 0; burst < u_memory.bursts_left(); burst++) begin
+      int draw;
+      draw = pick(0, 99);
+      u_memory.response_code[first_burst + burst] = draw < 20 ? 2'b10 : draw < 40 ? 2'b11 : draw < 50 ? 2'b01 : 2'b00;
+    end
+    start_flag_record();
+    flag_reading = 1'b1;
+    flag_reader_done = 1'b0;
+    fork
+      keep_reading_flag(12);
+    join_none
+    u_memory.clear_frame();
+    u_memory.check_bytes = 1'b1;
+    play_case(1'b0, 1'b0);
+    check_frame();
+    flag_reading = 1'b0;
+    while (!flag_reader_done) begin
+      @(posedge clk_cfg);
+    end
+    read_flag(ADDRESS_ERROR_RC, data);
+    read_flag(ADDRESS_ERROR_RC, data);
+    read_flag(ADDRESS_STATUS, data);
+    check_flag_record({"error train on ", name});
+  endtask
+
+  // Single errors released one at a time against a read of 0x06 posted just
+  // after a clk_cfg edge, each a little later than the last, so that some
+  // reach the flag before the read is performed, some after it and some in
+  // its cycle. The STATUS polls of the play wait meanwhile, so that no other
+  // read holds up the node. Each burst of the case's first section gives one
+  // step, since the play goes on to the next section only when they are all
+  // answered.
+  task automatic test_error_sweep(string name, real start_ns, real span_ns);
+    int outcome [4];
+    int steps;
+    int held_delay;
+    int held_stalls;
+    logic [31:0] data;
+    held_delay = u_memory.b_delay_max;
+    held_stalls = u_memory.long_stall_percent;
+    u_memory.b_delay_max = 0;
+    u_memory.long_stall_percent = 0;
+    load_case(name);
+    steps = int'(info_value("section_bursts", 0));
+    start_flag_record();
+    u_memory.clear_frame();
+    u_memory.check_bytes = 1'b1;
+    u_memory.response_limit = u_memory.responses_taken;
+    ring_reads_held = 1'b1;
+    start_play(1'b0);
+    outcome = '{0, 0, 0, 0};
+    for (int step = 0; step < steps; step++) begin
+      logic [31:0] first;
+      logic [31:0] second;
+      int errors_before;
+      real offset;
+      while (u_memory.response_queue.size() == 0) begin
+        @(posedge clk_mem);
+      end
+      u_memory.response_code[u_memory.response_queue[0].number] = step % 2 == 0 ? 2'b10 : 2'b11;
+      errors_before = u_memory.error_responses;
+      offset = start_ns + real'(step) * span_ns / real'(steps);
+      @(posedge clk_cfg);
+      #1;
+      fork
+        read_flag(ADDRESS_ERROR_RC, first);
+        begin
+          #(offset);
+          u_memory.response_limit++;
+        end
+      join
+      wait_error_reached(errors_before);
+      read_flag(ADDRESS_ERROR_RC, second);
+      read_flag(ADDRESS_ERROR_RC, data);
+      outcome[{first[4], second[4]}]++;
+      if (verbose) begin
+        $display("sweep step %0d, release %0.1f ns after the post: reads of 0x06 return %0d then %0d", step, offset,
+                 first[4], second[4]);
+      end
+    end
+    u_memory.response_limit = -1;
+    ring_reads_held = 1'b0;
+    wait_play();
+    check_frame();
+    u_memory.b_delay_max = held_delay;
+    u_memory.long_stall_percent = held_stalls;
+    check_flag_record({"error sweep on ", name});
+    $display("error sweep: %0d errors taken by the racing read, %0d by the next, %0d by both, %0d lost", outcome[2],
+             outcome[1], outcome[3], outcome[0]);
+    if (outcome[2] == 0 || outcome[1] == 0) begin
+      fail("the error sweep never put an error on both sides of a read of 0x06");
+    end
   endtask
 
   task automatic test_rebind();
@@ -2077,6 +2498,11 @@
     swap_decoders = 1'b0;
     inject_percent = 0;
     injected = 0;
+    ring_reads_held = 1'b0;
+    flag_watching = 1'b0;
+    flag_reading = 1'b0;
+    flag_reader_done = 1'b1;
+    flag_first_error = 0;
     cfg_edges_since_release = 1000;
     edge_record = 1'b0;
     power_up_window = 1'b1;
