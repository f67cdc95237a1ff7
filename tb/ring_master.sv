// Register ring master: sends packets, takes them back and retries those that were not done
module ring_master (
  input  logic        clk,
  input  logic        judging,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        in_valid,
  input  logic [47:0] in_data
);

  localparam logic [3:0] BLOCK_NODE = 4'd10;

  typedef struct {
    logic        valid;
    logic [47:0] data;
    int          op;
  } slot_t;

  // Ring shape, set before the first packet
  int latency = 1;
  logic [15:0] taking_nodes = '0;

  // Operations
  slot_t send_queue[$];
  slot_t flight[$];
  bit operation_done [int];
  logic [31:0] operation_data [int];
  logic [47:0] operation_packet [int];
  bit discarded [int];
  int next_op;
  int retries;
  int errors;

  // Writes to node 10 in the order the node took them
  logic [31:0] taken_value [logic [7:0]];

  // Filler packets while the block powers up, sent in every free slot and
  // never retried or checked here: writes for node 10 to an unmapped
  // address, reads for the other nodes, and packets already done.
  localparam int FILLER = -2;
  bit filler_on = 1'b0;
  int unsigned filler_state = 32'h2545_f491;
  int fillers = 0;

  initial begin
    out_valid = 1'b0;
    out_data = '0;
    next_op = 0;
    retries = 0;
    errors = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR ring master at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string show(logic [47:0] packet);
    return $sformatf("node %0d addr %02h %s%s%s data %08h", packet[45:42], packet[39:32],
                     packet[41] ? "write" : "read", packet[46] ? " reply" : "", packet[47] ? " done" : "",
                     packet[31:0]);
  endfunction

  function automatic void finish_op(int op, logic [31:0] data);
    if (discarded.exists(op)) begin
      discarded.delete(op);
      operation_done.delete(op);
      operation_data.delete(op);
      operation_packet.delete(op);
    end else begin
      operation_done[op] = 1'b1;
      operation_data[op] = data;
    end
  endfunction

  // Returned packet against the one sent
  function automatic void check_return(slot_t sent, logic valid, logic [47:0] back);
    logic [47:0] fields;
    bit for_block;
    bit taker;

    if (!sent.valid) begin
      if (valid) begin
        fail($sformatf("packet from nowhere: %s", show(back)));
      end
      return;
    end

    if (!valid) begin
      fail($sformatf("packet lost on the ring: %s", show(sent.data)));
      return;
    end

    fields = 48'h3FFF_0000_0000;
    fields[46] = 1'b0;
    if ((back & fields) != (sent.data & fields)) begin
      fail($sformatf("packet changed on the ring: sent %s, back %s", show(sent.data), show(back)));
      return;
    end

    for_block = sent.data[45:42] == BLOCK_NODE;
    taker = taking_nodes[sent.data[45:42]];
    if (sent.data[47]) begin
      if (back != sent.data) begin
        fail($sformatf("done packet changed: sent %s, back %s", show(sent.data), show(back)));
      end
      return;
    end

    if (!back[47]) begin
      if (back != sent.data) begin
        fail($sformatf("packet changed without done: sent %s, back %s", show(sent.data), show(back)));
        return;
      end
      if (!for_block && taker) begin
        fail($sformatf("model node did not take %s", show(sent.data)));
        return;
      end
      if (for_block) begin
        retries++;
        send_queue.push_back(sent);
        return;
      end
      finish_op(sent.op, back[31:0]);
      return;
    end

    if (!for_block && !taker) begin
      fail($sformatf("done set for a node that is not on the ring: %s", show(back)));
    end
    if (sent.data[41]) begin
      if (back[46] || back[31:0] != sent.data[31:0]) begin
        fail($sformatf("write came back altered: sent %s, back %s", show(sent.data), show(back)));
      end
      if (for_block) begin
        taken_value[sent.data[39:32]] = sent.data[31:0];
      end
    end else if (!back[46]) begin
      fail($sformatf("read done without reply: %s", show(back)));
    end
    finish_op(sent.op, back[31:0]);
  endfunction

  // One slot per clk_cfg cycle, checked when it comes round. No packet is
  // sent before the first reset has acted, and what comes back then is the
  // nodes' power-up state.
  always @(posedge clk) begin
    slot_t slot;
    if (flight.size() >= latency) begin
      slot = flight.pop_front();
      if (judging && slot.op != FILLER) begin
        check_return(slot, in_valid, in_data);
      end
    end

    slot.valid = 1'b0;
    slot.data = '0;
    slot.op = -1;
    if (send_queue.size() != 0) begin
      slot = send_queue.pop_front();
    end else if (filler_on) begin
      slot = filler_slot();
    end
    flight.push_back(slot);
    out_valid <= slot.valid;
    out_data <= slot.valid ? slot.data : 48'h0;
  end

  function automatic logic [47:0] packet(logic [3:0] node, logic write, logic [7:0] address, logic [31:0] data);
    logic [47:0] result;
    result = '0;
    result[31:0] = data;
    result[39:32] = address;
    result[41] = write;
    result[45:42] = node;
    return result;
  endfunction

  function automatic slot_t filler_slot();
    slot_t slot;
    logic [3:0] node;
    filler_state ^= filler_state << 13;
    filler_state ^= filler_state >> 17;
    filler_state ^= filler_state << 5;
    slot.valid = filler_state[0] || filler_state[1];
    slot.op = FILLER;
    node = filler_state[5:2];
    if (filler_state[7:6] != 2'b00) begin
      slot.data = packet(BLOCK_NODE, 1'b1, 8'h0F, {filler_state[31:8], filler_state[7:0]});
    end else if (node == BLOCK_NODE) begin
      slot.data = packet(BLOCK_NODE, filler_state[8], filler_state[16:9], filler_state);
      slot.data[47] = 1'b1;
    end else begin
      slot.data = packet(node, 1'b0, filler_state[15:8], '0);
    end
    fillers += int'(slot.valid);
    return slot;
  endfunction

  // Retries can reorder packets, so an access waits for any earlier one that
  // it could overtake on the same register.
  function automatic bit pending_on(logic [3:0] node, logic [7:0] address, logic write);
    foreach (operation_done[op]) begin
      if (!operation_done[op] && operation_packet[op][45:42] == node && operation_packet[op][39:32] == address
          && (write || operation_packet[op][41])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic post(input logic [3:0] node, input logic write, input logic [7:0] address,
                      input logic [31:0] data, output int op);
    slot_t slot;
    while (pending_on(node, address, write)) begin
      @(posedge clk);
    end
    op = next_op;
    next_op++;
    slot.valid = 1'b1;
    slot.data = packet(node, write, address, data);
    slot.op = op;
    operation_done[op] = 1'b0;
    operation_data[op] = '0;
    operation_packet[op] = slot.data;
    send_queue.push_back(slot);
  endtask

  function automatic bit finished(int op);
    return operation_done[op];
  endfunction

  function automatic logic [31:0] collect(int op);
    logic [31:0] data;
    data = operation_data[op];
    operation_done.delete(op);
    operation_data.delete(op);
    operation_packet.delete(op);
    return data;
  endfunction

  task automatic wait_op(input int op, output logic [31:0] data);
    while (!operation_done[op]) begin
      @(posedge clk);
    end
    data = operation_data[op];
    operation_done.delete(op);
    operation_data.delete(op);
    operation_packet.delete(op);
  endtask

  task automatic write(input logic [3:0] node, input logic [7:0] address, input logic [31:0] data);
    int op;
    logic [31:0] ignored;
    post(node, 1'b1, address, data, op);
    wait_op(op, ignored);
  endtask

  task automatic read(input logic [3:0] node, input logic [7:0] address, output logic [31:0] data);
    int op;
    post(node, 1'b0, address, '0, op);
    wait_op(op, data);
  endtask

  // Nobody waits for a discarded operation, so its record goes when it completes.
  function automatic void discard(int op);
    if (operation_done[op]) begin
      void'(collect(op));
    end else begin
      discarded[op] = 1'b1;
    end
  endfunction

  function automatic bit busy();
    foreach (operation_done[op]) begin
      if (!operation_done[op]) begin
        return 1'b1;
      end
    end
    return send_queue.size() != 0;
  endfunction

  task automatic wait_quiet();
    while (busy()) begin
      @(posedge clk);
    end
  endtask

endmodule
