--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -5,7 +5,8 @@
 // counter, sits behind its own gate, so the file draws no clock power while
 // the ring is quiet. A read of STATUS_DROPS_RC (0x05) returns the status
 // counts and zeroes them in the cycle that it is performed; an error counted
-// in that same cycle sets its field to 1.
+// in that same cycle sets its field to 1. A read of ERROR_RC (0x06) returns
+// the AXI error flag and clears it in the same way, through error_clear.
 module config_registers #(
   parameter int DECODER_COUNT = 2
 ) (
@@ -37,6 +38,7 @@
   input  logic                           output_clock_on,
   input  logic [DECODER_COUNT-1:0]       decoder_clock_on,
   input  logic                           axi_error,
+  output logic                           error_clear,
   input  logic [7:0]                     outstanding,
   input  logic [DECODER_COUNT-1:0][7:0]  wake_delay,
   input  logic [DECODER_COUNT-1:0][15:0] lines_decoded,
@@ -44,7 +46,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h44534344;
-  localparam logic [7:0]  VERSION = 8'd2;
+  localparam logic [7:0]  VERSION = 8'd3;
 
   assign req_ready = 1'b1;
 
@@ -83,6 +85,9 @@
   logic read_clear;
   assign read_clear = access_valid && !access_write && (access_address == 8'h05);
 
+  // Read-to-clear of the AXI error flag, which the write master holds
+  assign error_clear = access_valid && !access_write && (access_address == 8'h06);
+
   // Status counters
   logic        drop_clk;
   logic        tag_clk;
@@ -155,6 +160,7 @@
       8'h02: global_read = {16'd0, outstanding, status_clocks};
       8'h03, 8'h05: global_read = {tag_error_count, drop_count};
       8'h04: global_read = {16'd0, wake_field};
+      8'h06: global_read = {27'd0, axi_error, 4'd0};
       default: global_read = '0;
     endcase
   end
--- a/rtl/axi_write_master.sv
+++ b/rtl/axi_write_master.sv
@@ -5,11 +5,14 @@
 // goes back to clk_core. Once clk_core is seen in reset, and until every
 // burst already addressed has its response, beats are sent with zero strobes
 // in place of the lost data, responses are dropped and no command is taken.
+// A counted response with an error sends a one-cycle pulse to clk_core, where
+// it sets axi_error until the core reset or a clear from the register file.
 module axi_write_master (
   input  logic         scan_en,
 
   input  logic         clk_output,
   input  logic         core_rst_n,
+  input  logic         error_rst_n,
   input  logic         core_reset_seen,
   input  logic         clk_core,
   input  logic         cmd_valid,
@@ -23,6 +26,7 @@
   input  logic         wd_last,
   output logic [7:0]   completed_count,
   output logic         axi_error,
+  input  logic         error_clear,
 
   input  logic         clk_mem,
   input  logic         mem_rst_n,
@@ -247,11 +251,20 @@
     if (!mem_fifo_rst_n) begin
       completed_binary <= 8'd0;
       completed_gray <= 8'd0;
-      error_seen <= 1'b0;
     end else if (response_seen && !draining && !mem_reset_seen) begin
       completed_binary <= completed_binary + 8'd1;
       completed_gray <= (completed_binary + 8'd1) ^ ((completed_binary + 8'd1) >> 1);
-      error_seen <= error_seen | response_error;
+    end
+  end
+
+  // Error pulse, one clk_mem cycle per counted response with an error. The
+  // flop keeps its release 1.3 name, because the change reuses it on the
+  // routed netlist and the equivalence proofs match registers by name.
+  always_ff @(posedge clk_mem or negedge mem_fifo_rst_n) begin
+    if (!mem_fifo_rst_n) begin
+      error_seen <= 1'b0;
+    end else begin
+      error_seen <= response_seen && !draining && !mem_reset_seen && response_error;
     end
   end
 
@@ -285,11 +298,24 @@
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       completed_count <= 8'd0;
-      axi_error <= 1'b0;
     end else begin
       completed_count <= binary_synced;
-      axi_error <= axi_error | error_synced;
     end
   end
 
+  // The flag is reset by the core reset alone, so it is kept through a
+  // memory-port reset. An error that reaches it in a clear's cycle wins.
+  always_ff @(posedge clk_core or negedge error_rst_n) begin
+    if (!error_rst_n) begin
+      axi_error <= 1'b0;
+    end else begin
+      axi_error <= error_synced | (axi_error & ~error_clear);
+    end
+  end
+
+  clear_error_rule : assert property (@(posedge clk_core) disable iff (error_rst_n !== 1'b1)
+                                      error_clear && error_synced |=> axi_error);
+  clear_error_same_cycle : cover property (@(posedge clk_core) disable iff (error_rst_n !== 1'b1)
+                                           error_clear && error_synced);
+
 endmodule
--- a/rtl/dscd.sv
+++ b/rtl/dscd.sv
@@ -394,6 +394,7 @@
   logic [7:0]   outstanding;
   logic         writer_busy;
   logic         axi_error;
+  logic         error_clear;
 
   mosaic_writer #(.DECODER_COUNT(DECODER_COUNT)) u_mosaic_writer (
     .clk_output      (clk_output),
@@ -425,6 +426,7 @@
     .scan_en           (scan_en),
     .clk_output        (clk_output),
     .core_rst_n        (burst_core_rst_n),
+    .error_rst_n       (rst_core_int_n),
     .core_reset_seen   (core_reset_seen),
     .clk_core          (clk_core),
     .cmd_valid         (cmd_valid),
@@ -438,6 +440,7 @@
     .wd_last           (wd_last),
     .completed_count   (completed_count),
     .axi_error         (axi_error),
+    .error_clear       (error_clear),
     .clk_mem           (clk_mem),
     .mem_rst_n         (rst_mem_int_n),
     .mem_port_rst_n    (rst_mem_port_n),
@@ -540,6 +543,7 @@
     .output_clock_on  (output_clock_on),
     .decoder_clock_on (decoder_clock_on),
     .axi_error        (axi_error),
+    .error_clear      (error_clear),
     .outstanding      (outstanding),
     .wake_delay       (wake_delay),
     .lines_decoded    (lines_decoded),
