// Port states while the block powers up, from the first reset pin falling to
// the end of start-up, when the other checkers take over. Each rule counts
// edges of the port's clock from the pins alone, as the interface states them.
module power_up_checker (
  input logic        window,
  input logic        clk_core,
  input logic        clk_rx,
  input logic        clk_mem,
  input logic        clk_cfg,
  input logic        rst_core_n,
  input logic        rst_rx_n,
  input logic        rst_mem_n,
  input logic        rst_cfg_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        m_axi_awvalid,
  input logic        m_axi_wvalid,
  input logic        ring_in_valid,
  input logic [47:0] ring_in_data,
  input logic        ring_out_valid,
  input logic [47:0] ring_out_data
);

  localparam logic [3:0] BLOCK_NODE = 4'd10;

  int errors;
  int ready_closed;
  int ready_open;
  int axi_closed;
  int ring_blocked;
  int ring_passed;
  int ring_taken;

  initial begin
    errors = 0;
    ready_closed = 0;
    ready_open = 0;
    axi_closed = 0;
    ring_blocked = 0;
    ring_passed = 0;
    ring_taken = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR power-up at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // Pins counted in each port's clock
  logic rx_fallen;
  int   rx_low;
  int   rx_high;
  logic core_rx_fallen;
  int   core_rx_low;
  int   core_rx_high;
  logic mem_fallen;
  int   mem_low;
  int   mem_high;
  logic cfg_fallen;
  int   cfg_low;
  int   cfg_high;
  logic core_cfg_fallen;
  int   core_cfg_low;
  int   core_cfg_high;

  pin_edges u_rx_in_rx (
    .clk (clk_rx), .pin_n (rst_rx_n), .fallen (rx_fallen), .low_edges (rx_low), .high_edges (rx_high)
  );

  pin_edges u_core_in_rx (
    .clk (clk_rx), .pin_n (rst_core_n), .fallen (core_rx_fallen), .low_edges (core_rx_low), .high_edges (core_rx_high)
  );

  pin_edges u_mem_in_mem (
    .clk (clk_mem), .pin_n (rst_mem_n), .fallen (mem_fallen), .low_edges (mem_low), .high_edges (mem_high)
  );

  pin_edges u_cfg_in_cfg (
    .clk (clk_cfg), .pin_n (rst_cfg_n), .fallen (cfg_fallen), .low_edges (cfg_low), .high_edges (cfg_high)
  );

  pin_edges u_core_in_cfg (
    .clk (clk_cfg), .pin_n (rst_core_n), .fallen (core_cfg_fallen), .low_edges (core_cfg_low),
    .high_edges (core_cfg_high)
  );

  // A pin closes a port from edge `close` after it falls until edge `open`
  // after it rises (counts include the edge that is judged)
  function automatic bit held(logic fallen, int low, int high, int close, int open);
    return fallen && low >= close && high < open;
  endfunction

  // The same with the edge being taken counted in
  function automatic bit held_now(logic pin_n, logic fallen, int low, int high, int close, int open);
    if (pin_n) begin
      return held(fallen, low, high + 1, close, open);
    end
    return held(1'b1, (high != 0 || !fallen) ? 1 : low + 1, 0, close, open);
  endfunction

  // s_axis_tready, as it stands after each clk_rx edge. The clk_rx reset
  // closes it from the second edge and the core flag from the third, and
  // each keeps it closed until the fourth edge after its pin rises. Once both
  // resets have acted and released, the FIFO is empty and tready is high.
  always @(posedge clk_rx) begin
    if (window) begin
      bit closed;
      bit open;
      closed = held(rx_fallen, rx_low, rx_high, 2, 4) || held(core_rx_fallen, core_rx_low, core_rx_high, 3, 4);
      open = rx_fallen && core_rx_fallen && rx_low >= 7 && core_rx_low >= 3 && rx_high >= 4 && core_rx_high >= 4
             && !s_axis_tvalid;
      if (closed) begin
        ready_closed++;
        if (s_axis_tready) begin
          fail($sformatf("s_axis_tready high %0d clk_rx edges after rst_rx_n %s and %0d after rst_core_n %s",
                         rx_high != 0 ? rx_high : rx_low, rx_high != 0 ? "rose" : "fell",
                         core_rx_high != 0 ? core_rx_high : core_rx_low, core_rx_high != 0 ? "rose" : "fell"));
        end
      end else if (open) begin
        ready_open++;
        if (!s_axis_tready) begin
          fail($sformatf("s_axis_tready low %0d clk_rx edges after rst_rx_n rose and %0d after rst_core_n rose",
                         rx_high, core_rx_high));
        end
      end
    end
  end

  // AXI: AWVALID and WVALID fall with rst_mem_n, and nothing has been
  // decoded at power-up, so no burst starts before start-up ends.
  always @(posedge clk_mem) begin
    if (window && (mem_fallen || !rst_mem_n)) begin
      axi_closed++;
      if (m_axi_awvalid || m_axi_wvalid) begin
        fail($sformatf("AWVALID %0b WVALID %0b at power-up, %s", m_axi_awvalid, m_axi_wvalid,
                       !rst_mem_n || mem_high == 0 ? "with rst_mem_n low"
                                                   : $sformatf("%0d clk_mem edges after rst_mem_n rose", mem_high)));
      end
    end
  end

  // Ring: the pass-through register has no reset, so every packet leaves one
  // clk_cfg cycle later from the first edge on, and a packet for another node
  // or one already done leaves unchanged. A packet for node 10 leaves unmarked
  // from the third edge after rst_cfg_n or rst_core_n falls until the fourth
  // after it rises. Otherwise it may be taken.
  logic        last_valid;
  logic [47:0] last_data;
  bit          last_blocked;
  bit          last_known;
  bit          loaded;

  initial begin
    loaded = 1'b0;
    last_valid = 1'b0;
    last_data = '0;
    last_blocked = 1'b0;
    last_known = 1'b0;
  end

  always @(posedge clk_cfg) begin
    bit blocked;
    if (window && loaded) begin
      if (out_of_step()) begin
        fail($sformatf("ring_out_valid %0b one cycle after ring_in_valid %0b", ring_out_valid, last_valid));
      end else if (last_valid) begin
        judge_packet();
      end
    end

    // State of the node for the packet on ring_in now, from the counts after this edge
    blocked = held_now(rst_cfg_n, cfg_fallen, cfg_low, cfg_high, 3, 4)
              || held_now(rst_core_n, core_cfg_fallen, core_cfg_low, core_cfg_high, 3, 4);
    last_blocked = blocked;
    last_known = (cfg_fallen || !rst_cfg_n) && (core_cfg_fallen || !rst_core_n);
    last_valid = ring_in_valid;
    last_data = ring_in_data;
    loaded = 1'b1;
  end

  function automatic bit out_of_step();
    return ring_out_valid != last_valid;
  endfunction

  function automatic void judge_packet();
    bit for_node;
    for_node = last_data[45:42] == BLOCK_NODE && !last_data[47];
    if (!for_node) begin
      ring_passed++;
      if (ring_out_data != last_data) begin
        fail($sformatf("packet %012h for another node or done left as %012h", last_data, ring_out_data));
      end
    end else if (last_blocked) begin
      ring_blocked++;
      if (ring_out_data != last_data) begin
        fail($sformatf("packet %012h for node 10 left as %012h while the node or the core is in reset", last_data,
                       ring_out_data));
      end
    end else if (last_known && ring_out_data != last_data) begin
      ring_taken++;
      if (!ring_out_data[47] || ring_out_data[45:32] != last_data[45:32]) begin
        fail($sformatf("packet %012h for node 10 left as %012h", last_data, ring_out_data));
      end else if (last_data[41] && (ring_out_data[46] || ring_out_data[31:0] != last_data[31:0])) begin
        fail($sformatf("write %012h left done but altered: %012h", last_data, ring_out_data));
      end else if (!last_data[41] && !ring_out_data[46]) begin
        fail($sformatf("read %012h left done without reply", last_data));
      end
    end
  endfunction

  function automatic void report();
    $display("power-up checks: s_axis_tready %0d closed and %0d open, AXI %0d closed, ring %0d blocked, %0d passed, %0d taken",
             ready_closed, ready_open, axi_closed, ring_blocked, ring_passed, ring_taken);
  endfunction

endmodule
