// Unit testbench of ring_node: a retrying ring master, a register model on clk_core, resets
`timescale 1ns/1ps
module ring_node_tb;

  int seed = 1;
  int operation_count = 3000;

  logic clk_cfg = 1'b0;
  logic clk_core = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic rst_core_n = 1'b1;

  always #20.0 clk_cfg = ~clk_cfg;
  always #6.349 clk_core = ~clk_core;

  // Resets and flags as at the top level
  logic rst_cfg_int_n;
  logic rst_core_int_n;
  logic ring_pin_seen_n;
  logic core_pin_seen_n;

  reset_sync #(.DELAY(4)) u_cfg_reset (.clk(clk_cfg), .rst_pin_n(rst_cfg_n), .scan_mode(1'b0), .rst_n(rst_cfg_int_n));
  reset_sync #(.DELAY(12)) u_core_reset (.clk(clk_core), .rst_pin_n(rst_core_n), .scan_mode(1'b0), .rst_n(rst_core_int_n));
  reset_sync #(.DELAY(1)) u_ring_flag (.clk(clk_cfg), .rst_pin_n(rst_cfg_n), .scan_mode(1'b0), .rst_n(ring_pin_seen_n));
  reset_sync #(.DELAY(1)) u_core_flag (.clk(clk_cfg), .rst_pin_n(rst_core_n), .scan_mode(1'b0), .rst_n(core_pin_seen_n));

  // Device under test
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [7:0]  req_address;
  logic [31:0] req_data;
  logic        rsp_valid;
  logic [31:0] rsp_data;

  ring_node u_dut (
    .scan_en           (1'b0),
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (rst_cfg_int_n),
    .ring_reset_seen   (~ring_pin_seen_n),
    .core_in_reset_cfg (~core_pin_seen_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk_core          (clk_core),
    .core_rst_n        (rst_core_int_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_write         (req_write),
    .req_address       (req_address),
    .req_data          (req_data),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

  int errors = 0;

  // Register model on clk_core, cleared by the core reset
  logic [31:0] registers [256];
  logic [39:0] performed_writes[$];
  logic [7:0]  last_read_address;
  logic [31:0] last_read_data;
  int          reads_performed = 0;
  int          stall_cycles = 0;
  bit          hold_core = 1'b0;

  always @(posedge clk_core or negedge rst_core_int_n) begin
    if (!rst_core_int_n) begin
      for (int index = 0; index < 256; index++) begin
        registers[index] <= 32'd0;
      end
      rsp_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      if (req_valid && req_ready) begin
        if (req_write) begin
          registers[req_address] <= req_data;
          if (rst_core_n) begin
            performed_writes.push_back({req_address, req_data});
          end
        end else begin
          rsp_valid <= 1'b1;
          rsp_data <= registers[req_address];
          if (rst_core_n) begin
            last_read_address <= req_address;
            last_read_data <= registers[req_address];
          end
          reads_performed++;
        end
      end
      // Long stalls now and then, so that replies can arrive after a ring
      // reset has made the node forget its read
      if (hold_core) begin
        req_ready <= 1'b0;
      end else if (stall_cycles != 0) begin
        stall_cycles <= stall_cycles - 1;
        req_ready <= 1'b0;
      end else begin
        stall_cycles <= (($urandom % 64) == 0) ? 20 + $urandom % 40 : 0;
        req_ready <= ($urandom % 4) != 0;
      end
    end
  end

  // Ring master. It keeps up to four accesses pending and sends the oldest
  // that is not on the ring, now and then a packet for another node or one
  // already done. Each packet comes back two clk_cfg edges after it is sent.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          on_ring;
    int          epoch;
    int          id;
  } access_t;

  access_t     pending[$];
  access_t     script[$];
  logic [39:0] done_writes[$];
  logic [31:0] model [256];
  int          epoch = 0;
  int          sent_id [2];
  int          next_id = 0;
  logic [47:0] sent_packet [2];
  logic        sent_valid [2];
  bit          node_stopped [2];
  int          writes_done = 0;
  int          replies = 0;
  int          retries = 0;
  bit          model_valid = 1'b1;

  function automatic logic [47:0] packet(input bit write, input logic [7:0] address, input logic [31:0] data);
    return {2'b00, 4'd10, write, 1'b0, address, data};
  endfunction

  function automatic bit conflicts(input access_t access);
    foreach (pending[index]) begin
      if (pending[index].address == access.address && (pending[index].write != access.write || !access.write)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Returns are handled at the falling edge, half a ring cycle after the
  // node, and before the core can have performed a write taken at that edge
  always @(negedge clk_cfg) begin
    logic [47:0] returned;
    int          index;

    // Packet sent one edge ago
    returned = ring_out_data;
    if (ring_out_valid !== sent_valid[1]) begin
      $display("ERROR ring_out_valid %b, sent %b at %0t", ring_out_valid, sent_valid[1], $time);
      errors++;
    end
    if (sent_valid[1]) begin
      index = -1;
      foreach (pending[candidate]) begin
        if (sent_id[1] >= 0 && pending[candidate].id == sent_id[1]) begin
          index = candidate;
        end
      end
      if (index < 0 || node_stopped[1]) begin
        if (returned !== sent_packet[1]) begin
          $display("ERROR packet %h changed to %h at %0t (stopped %b)", sent_packet[1], returned, $time, node_stopped[1]);
          errors++;
        end
        if (index >= 0) begin
          pending[index].on_ring = 1'b0;
          retries++;
        end
      end else if (returned[47] && pending[index].write) begin
        if (returned != {1'b1, sent_packet[1][46:0]}) begin
          $display("ERROR write came back as %h at %0t", returned, $time);
          errors++;
        end
        if (rst_core_n && core_pin_seen_n) begin
          done_writes.push_back({pending[index].address, pending[index].data});
          model[pending[index].address] = pending[index].data;
        end
        writes_done++;
        pending.delete(index);
      end else if (returned[47] && !pending[index].write) begin
        if (returned[46:32] != {1'b1, sent_packet[1][45:32]}) begin
          $display("ERROR reply %h for read %h at %0t", returned, sent_packet[1], $time);
          errors++;
        end
        if (returned[39:32] != last_read_address || returned[31:0] != last_read_data) begin
          $display("ERROR reply %h, last read at the core %h:%h at %0t", returned, last_read_address, last_read_data, $time);
          errors++;
        end
        if (pending[index].epoch == epoch && model_valid && returned[31:0] != model[returned[39:32]]) begin
          $display("ERROR reply %h, expected data %h at %0t", returned, model[returned[39:32]], $time);
          errors++;
        end
        replies++;
        pending.delete(index);
      end else begin
        if (returned !== sent_packet[1]) begin
          $display("ERROR untaken packet %h changed to %h at %0t", sent_packet[1], returned, $time);
          errors++;
        end
        pending[index].on_ring = 1'b0;
        retries++;
      end
    end

  end

  always @(posedge clk_cfg) begin
    int index;

    sent_id[1] = sent_id[0];
    sent_packet[1] = sent_packet[0];
    sent_valid[1] = sent_valid[0];
    node_stopped[1] = !ring_pin_seen_n || !core_pin_seen_n || !u_dut.node_live;

    // Take new accesses from the script
    while (script.size() != 0 && pending.size() < 4 && !conflicts(script[0])) begin
      access_t access;
      access = script.pop_front();
      access.on_ring = 1'b0;
      access.epoch = epoch;
      access.id = next_id;
      next_id++;
      pending.push_back(access);
    end

    // Send
    sent_id[0] = -1;
    sent_valid[0] = 1'b0;
    index = -1;
    foreach (pending[candidate]) begin
      if (index < 0 && !pending[candidate].on_ring) begin
        index = candidate;
      end
    end
    case ($urandom % 8)
      0: begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom};
      end
      1: begin
        sent_packet[0] = {$urandom, $urandom};
        if (sent_packet[0][45:42] == 4'd10) begin
          sent_packet[0][47] = 1'b1;
        end
        sent_valid[0] = 1'b1;
      end
      default: begin
        if (index >= 0) begin
          sent_packet[0] = packet(pending[index].write, pending[index].address, pending[index].data);
          sent_valid[0] = 1'b1;
          sent_id[0] = pending[index].id;
          pending[index].on_ring = 1'b1;
        end else begin
          ring_in_valid <= 1'b0;
        end
      end
    endcase
    if (sent_valid[0]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= sent_packet[0];
    end
  end

  // Reset of the ring, the core or both
  task automatic pulse_reset(input int which);
    epoch++;
    fork
      if (which != 1) begin
        rst_cfg_n = 1'b0;
        #(320 + ($urandom % 300));
        rst_cfg_n = 1'b1;
      end
      if (which != 0) begin
        #($urandom % 200);
        rst_core_n = 1'b0;
        model_valid = 1'b0;
        #(204 + ($urandom % 300));
        rst_core_n = 1'b1;
      end
    join
  endtask

  always @(posedge rst_core_int_n) begin
    for (int index = 0; index < 256; index++) begin
      model[index] = 32'd0;
    end
    model_valid = 1'b1;
  end

  // A core reset clears what the registers saw: what was performed must
  // have been a prefix of what the master saw done
  always @(negedge rst_core_n) begin
    check_writes(1'b0);
  end

  task automatic check_writes(input bit complete);
    if (performed_writes.size() > done_writes.size() || (complete && performed_writes.size() != done_writes.size())) begin
      $display("ERROR %0d writes performed, %0d done at %0t", performed_writes.size(), done_writes.size(), $time);
      errors++;
    end
    foreach (performed_writes[index]) begin
      if (index < done_writes.size() && performed_writes[index] != done_writes[index]) begin
        $display("ERROR write %0d performed as %h, done as %h", index, performed_writes[index], done_writes[index]);
        errors++;
      end
    end
    performed_writes = {};
    done_writes = {};
  endtask

  task automatic wait_drained();
    while (script.size() != 0 || pending.size() != 0) begin
      @(posedge clk_cfg);
    end
    repeat (20) @(posedge clk_cfg);
  endtask

  initial begin
    access_t access;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("operations=%d", operation_count));
    void'($urandom(seed));
    for (int index = 0; index < 256; index++) begin
      model[index] = 32'd0;
    end
    for (int index = 0; index < 2; index++) begin
      sent_valid[index] = 1'b0;
      sent_id[index] = -1;
      node_stopped[index] = 1'b1;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #1;
    rst_cfg_n = 1'b0;
    rst_core_n = 1'b0;
    #400;
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    #600;

    // Sixteen writes on consecutive ring cycles, then back-to-back reads
    for (int index = 0; index < 16; index++) begin
      access.write = 1'b1;
      access.address = 8'(16 + index);
      access.data = $urandom;
      script.push_back(access);
    end
    for (int index = 0; index < 16; index++) begin
      access.write = 1'b0;
      access.address = 8'(16 + index);
      script.push_back(access);
    end
    wait_drained();
    if (replies != 16 || writes_done != 16) begin
      $display("ERROR %0d writes and %0d reads completed", writes_done, replies);
      errors++;
    end

    // A read forgotten by a ring reset while the core holds it: its late
    // reply must not answer the next read
    for (int index = 0; index < 4; index++) begin
      access.write = 1'b0;
      access.address = 8'(16 + index);
      hold_core = 1'b1;
      script.push_back(access);
      wait (u_dut.outstanding);
      pulse_reset(0);
      pending = {};
      access.address = 8'(20 + index);
      script.push_back(access);
      repeat (10) @(posedge clk_cfg);
      hold_core = 1'b0;
      wait_drained();
    end

    // Random accesses with resets of either side
    fork
      begin
        for (int index = 0; index < operation_count; index++) begin
          access.write = ($urandom % 2) != 0;
          access.address = 8'($urandom % 24);
          access.data = $urandom;
          script.push_back(access);
        end
      end
      begin
        for (int index = 0; index < 100; index++) begin
          #(1000 + ($urandom % 2000));
          pulse_reset($urandom % 3);
        end
      end
    join
    wait_drained();
    check_writes(1'b1);

    $display("ring_node: %0d writes done, %0d replies, %0d retries, %0d reads at the core, %0d errors",
             writes_done, replies, retries, reads_performed, errors);
    if (errors != 0) begin
      $fatal(1, "ring_node FAIL");
    end
    $display("ring_node PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "ring_node FAIL: timeout");
  end

endmodule
