// The node forwards every ring packet one clk_cfg cycle later. Packets for
// node 10 are taken only when the request FIFO has room and neither side is
// in reset: a taken write leaves with done set, and a read leaves unmarked
// until a later pass of the same read finds its data returned. Anything
// else for this node passes unmarked, so the ring master sends it again.
module ring_node (
  input  logic        scan_en,

  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        ring_reset_seen,
  input  logic        core_in_reset_cfg,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_hold,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [31:0] req_data,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  localparam logic [3:0] NODE_NUMBER = 4'd10;

  // The clk_cfg halves of both FIFOs, and the record of a read sent to the
  // core, restart only with the core. A ring reset alone leaves queued
  // requests to be performed and lets a late reply be recognised.
  logic fifo_cfg_rst_n;
  logic outstanding_rst_n;

  assign fifo_cfg_rst_n = ~core_in_reset_cfg;
  assign outstanding_rst_n = cfg_rst_n & ~core_in_reset_cfg;

  // Packet fields
  logic       for_node;
  logic       packet_write;
  logic [7:0] packet_address;

  assign for_node = ring_in_valid && (ring_in_data[45:42] == NODE_NUMBER) && !ring_in_data[47];
  assign packet_write = ring_in_data[41];
  assign packet_address = ring_in_data[39:32];

  // Node state
  logic        node_live;
  logic        outstanding;
  logic [7:0]  outstanding_address;
  logic        read_in_flight;
  logic        request_room;
  logic        reply_valid;
  logic [31:0] reply_data;
  logic        take_write;
  logic        start_read;
  logic        deliver_read;
  logic        discard_reply;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      node_live <= 1'b0;
    end else begin
      node_live <= 1'b1;
    end
  end

  // The request FIFO shows no room while the core flag holds its clk_cfg half
  assign take_write = for_node && packet_write && node_live && !ring_reset_seen && request_room;
  assign start_read = for_node && !packet_write && node_live && !ring_reset_seen && request_room
                      && !outstanding && !read_in_flight;
  assign deliver_read = for_node && !packet_write && node_live && !ring_reset_seen
                        && outstanding && (packet_address == outstanding_address) && reply_valid;
  assign discard_reply = reply_valid && !outstanding;

  always_ff @(posedge clk_cfg or negedge outstanding_rst_n) begin
    if (!outstanding_rst_n) begin
      outstanding <= 1'b0;
      outstanding_address <= '0;
    end else if (start_read) begin
      outstanding <= 1'b1;
      outstanding_address <= packet_address;
    end else if (deliver_read) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge fifo_cfg_rst_n) begin
    if (!fifo_cfg_rst_n) begin
      read_in_flight <= 1'b0;
    end else if (start_read) begin
      read_in_flight <= 1'b1;
    end else if (deliver_read || discard_reply) begin
      read_in_flight <= 1'b0;
    end
  end

  // Pass-through register, no reset
  always_ff @(posedge clk_cfg) begin
    ring_out_valid <= ring_in_valid;
    if (deliver_read) begin
      ring_out_data <= {2'b11, ring_in_data[45:32], reply_data};
    end else if (take_write) begin
      ring_out_data <= {1'b1, ring_in_data[46:0]};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Requests to the core. The core side stops once the core has seen its
  // own reset pin, ahead of the clk_cfg flag that restarts the other half.
  logic request_waiting;

  assign req_valid = request_waiting & ~core_hold;

  async_fifo #(.WIDTH(41), .DEPTH_LOG2(2)) u_request_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_cfg),
    .wr_rst_n (fifo_cfg_rst_n),
    .wr_valid (take_write || start_read),
    .wr_ready (request_room),
    .wr_data  ({packet_write, packet_address, ring_in_data[31:0]}),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_valid (request_waiting),
    .rd_ready (req_ready & ~core_hold),
    .rd_data  ({req_write, req_address, req_data})
  );

  // Read data back to the ring. With one read outstanding it never fills.
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) u_response_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_valid (rsp_valid & ~core_hold),
    .wr_ready (),
    .wr_data  (rsp_data),
    .rd_clk   (clk_cfg),
    .rd_rst_n (fifo_cfg_rst_n),
    .rd_valid (reply_valid),
    .rd_ready (deliver_read || discard_reply),
    .rd_data  (reply_data)
  );

endmodule
