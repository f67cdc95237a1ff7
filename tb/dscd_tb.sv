// Top-level testbench of the dscd block
module dscd_tb;

  localparam logic [3:0] BLOCK_NODE = 4'd10;
  localparam logic [3:0] NODE_BEFORE = 4'd2;
  localparam logic [3:0] NODE_AFTER = 4'd11;
  localparam logic [3:0] NODE_LAST = 4'd12;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_DROPS = 8'h03;
  localparam logic [7:0] ADDRESS_WAKE = 8'h04;
  localparam logic [7:0] ADDRESS_DROPS_RC = 8'h05;
  localparam logic [7:0] ADDRESS_ERROR_RC = 8'h06;
  localparam logic [7:0] ADDRESS_UNMAPPED = 8'h0F;

  localparam int CORE = 0;
  localparam int RX = 1;
  localparam int MEM = 2;
  localparam int CFG = 3;

  // Run settings
  string test_name;
  string cases;
  int unsigned seed;
  real period_ns;
  int unsigned random_state;
  int local_errors;
  bit finished;

  // Clocks
  logic clk_core;
  logic clk_rx;
  logic clk_mem;
  logic clk_cfg;
  int period_ps [4];
  int phase_ps [4];

  // Resets
  logic rst_core_n;
  logic rst_rx_n;
  logic rst_mem_n;
  logic rst_cfg_n;

  // Ports of the block
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [3:0]   s_axis_tid;
  logic [0:0]   s_axis_tuser;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_out;

  // Ring around the block
  logic        master_valid;
  logic [47:0] master_data;
  logic        before_valid;
  logic [47:0] before_data;
  logic        after_valid;
  logic [47:0] after_data;
  logic        last_valid;
  logic [47:0] last_data;
  logic        node_before_present;
  logic        node_after_present;
  logic        node_last_present;
  logic        ring_live;

  // Expected reset state, from the pins
  logic judging;
  logic rx_in_reset;
  logic core_flag_rx;
  logic mem_in_reset;
  logic cfg_in_reset;
  logic core_flag_cfg;
  logic power_up_window;

  // The case being played
  typedef struct {
    bit          pause;
    logic [7:0]  address;
    logic [31:0] data;
  } config_entry_t;

  typedef struct {
    bit           pause;
    logic [3:0]   id;
    logic         user;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } stream_entry_t;

  config_entry_t case_config[$];
  stream_entry_t case_stream[$];
  typedef string word_list_t [$];
  word_list_t case_info [string];
  string case_name;
  logic [31:0] register_value [logic [7:0]];
  int second_picture_beat;
  bit swap_decoders;
  bit verbose;
  logic [31:0] last_status;
  bit count_bursts;

  dscd dut (
    .clk_core       (clk_core),
    .clk_rx         (clk_rx),
    .clk_mem        (clk_mem),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_rx_n       (rst_rx_n),
    .rst_mem_n      (rst_mem_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  stream_source u_stream (
    .clk    (clk_rx),
    .rst_n  (rst_rx_n),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tid    (s_axis_tid),
    .tuser  (s_axis_tuser)
  );

  axi_memory u_memory (
    .clk     (clk_mem),
    .rst_n   (rst_mem_n),
    .judging (judging),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp)
  );

  axi_write_checker u_axi_checker (
    .clk             (clk_mem),
    .rst_n           (rst_mem_n),
    .judging         (judging),
    .master_in_reset (mem_in_reset),
    .awvalid         (m_axi_awvalid),
    .awready         (m_axi_awready),
    .awaddr          (m_axi_awaddr),
    .awlen           (m_axi_awlen),
    .wvalid          (m_axi_wvalid),
    .wready          (m_axi_wready),
    .wdata           (m_axi_wdata),
    .wstrb           (m_axi_wstrb),
    .wlast           (m_axi_wlast),
    .bvalid          (m_axi_bvalid),
    .bready          (m_axi_bready)
  );

  ring_master u_ring (
    .clk       (clk_cfg),
    .judging   (judging),
    .out_valid (master_valid),
    .out_data  (master_data),
    .in_valid  (last_valid),
    .in_data   (last_data)
  );

  // The ring's nodes take packets from the ring's first reset on
  initial begin
    ring_live = 1'b0;
    @(negedge rst_cfg_n);
    ring_live = 1'b1;
  end

  ring_model_node #(.NODE(NODE_BEFORE)) u_node_before (
    .clk       (clk_cfg),
    .present   (node_before_present),
    .live      (ring_live),
    .in_valid  (master_valid),
    .in_data   (master_data),
    .out_valid (before_valid),
    .out_data  (before_data)
  );

  assign ring_in_valid = before_valid;
  assign ring_in_data = before_data;

  ring_model_node #(.NODE(NODE_AFTER)) u_node_after (
    .clk       (clk_cfg),
    .present   (node_after_present),
    .live      (ring_live),
    .in_valid  (ring_out_valid),
    .in_data   (ring_out_data),
    .out_valid (after_valid),
    .out_data  (after_data)
  );

  ring_model_node #(.NODE(NODE_LAST)) u_node_last (
    .clk       (clk_cfg),
    .present   (node_last_present),
    .live      (ring_live),
    .in_valid  (after_valid),
    .in_data   (after_data),
    .out_valid (last_valid),
    .out_data  (last_data)
  );

  ring_node_checker u_ring_checker (
    .clk           (clk_cfg),
    .judging       (judging),
    .node_in_reset (cfg_in_reset),
    .core_in_reset (core_flag_cfg),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data)
  );

  // Regional clocks and the ports at power-up
  clock_monitor u_clocks (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .judging    (judging)
  );

  power_up_checker u_power_up (
    .window         (power_up_window),
    .clk_core       (clk_core),
    .clk_rx         (clk_rx),
    .clk_mem        (clk_mem),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_rx_n       (rst_rx_n),
    .rst_mem_n      (rst_mem_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_wvalid   (m_axi_wvalid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Internal resets and flags as the pins imply
  reset_monitor #(.ASSERT_EDGE(7), .RELEASE_EDGE(3)) u_rx_reset (
    .clk (clk_rx), .pin_n (rst_rx_n), .in_reset (rx_in_reset)
  );

  // s_axis_tready is registered, so it falls one edge after the core flag.
  reset_monitor #(.ASSERT_EDGE(4), .RELEASE_EDGE(3)) u_core_flag_rx (
    .clk (clk_rx), .pin_n (rst_core_n), .in_reset (core_flag_rx)
  );

  reset_monitor #(.ASSERT_EDGE(0), .RELEASE_EDGE(2)) u_mem_reset (
    .clk (clk_mem), .pin_n (rst_mem_n), .in_reset (mem_in_reset)
  );

  reset_monitor #(.ASSERT_EDGE(2), .RELEASE_EDGE(3)) u_cfg_reset (
    .clk (clk_cfg), .pin_n (rst_cfg_n), .in_reset (cfg_in_reset)
  );

  reset_monitor #(.ASSERT_EDGE(2), .RELEASE_EDGE(3)) u_core_flag_cfg (
    .clk (clk_cfg), .pin_n (rst_core_n), .in_reset (core_flag_cfg)
  );

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    local_errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int error_count();
    return local_errors + u_ring.errors + u_memory.errors + u_axi_checker.errors + u_ring_checker.errors
           + u_clocks.errors + u_power_up.errors;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (!judging) begin
      fail("no check ran, because the resets never reached their minimum length");
    end
    u_clocks.wake_report();
    if (error_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_clock(int clock);
    int high_ps;
    high_ps = period_ps[clock] / 2;
    #(phase_ps[clock] / 1000.0);
    forever begin
      case (clock)
        CORE: clk_core = 1'b1;
        RX: clk_rx = 1'b1;
        MEM: clk_mem = 1'b1;
        default: clk_cfg = 1'b1;
      endcase
      #(high_ps / 1000.0);
      case (clock)
        CORE: clk_core = 1'b0;
        RX: clk_rx = 1'b0;
        MEM: clk_mem = 1'b0;
        default: clk_cfg = 1'b0;
      endcase
      #((period_ps[clock] - high_ps) / 1000.0);
    end
  endtask

  // Each run moves the phases, and odd seeds also move the periods by up to 0.8%
  task automatic start_clocks();
    period_ps[CORE] = int'(period_ns * 1000.0);
    period_ps[RX] = 20000;
    period_ps[MEM] = 16000;
    period_ps[CFG] = 40000;
    if (seed % 2 == 1 && test_name != "workload") begin
      for (int clock = 0; clock < 4; clock++) begin
        period_ps[clock] = period_ps[clock] + period_ps[clock] * pick(-80, 80) / 10000;
      end
    end
    for (int clock = 0; clock < 4; clock++) begin
      phase_ps[clock] = pick(1, period_ps[clock] - 1);
    end
    $display("test %s seed %0d: periods %0d %0d %0d %0d ps, phases %0d %0d %0d %0d ps", test_name, seed,
             period_ps[CORE], period_ps[RX], period_ps[MEM], period_ps[CFG],
             phase_ps[CORE], phase_ps[RX], phase_ps[MEM], phase_ps[CFG]);
    clk_core = 1'b0;
    clk_rx = 1'b0;
    clk_mem = 1'b0;
    clk_cfg = 1'b0;
    fork
      run_clock(CORE);
      run_clock(RX);
      run_clock(MEM);
      run_clock(CFG);
    join_none
  endtask

  // Reading $realtime into a variable first keeps its fraction, which Verilator
  // drops when $realtime stands inside a wider expression.
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  // Reset pins move only where no clock has a rising edge within 0.5 ns, so
  // that the edge counts of the checks are exact.
  function automatic bit near_edge();
    longint now;
    real time_ns;
    time_ns = now_ns();
    now = longint'(time_ns * 1000.0);
    for (int clock = 0; clock < 4; clock++) begin
      longint offset;
      offset = (now - phase_ps[clock]) % period_ps[clock];
      if (offset < 0) begin
        offset += period_ps[clock];
      end
      if (offset < 500 || period_ps[clock] - offset < 500) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_clear_of_edges();
    while (near_edge()) begin
      #0.25;
    end
  endtask

  function automatic real minimum_reset_ns(int domain);
    case (domain)
      CORE: return 16 * period_ps[CORE] / 1000.0;
      RX: return 8 * period_ps[RX] / 1000.0;
      MEM: return 8 * period_ps[MEM] / 1000.0;
      default: return 8 * period_ps[CFG] / 1000.0;
    endcase
  endfunction

  function automatic void set_pin(int domain, logic value);
    case (domain)
      CORE: rst_core_n = value;
      RX: rst_rx_n = value;
      MEM: rst_mem_n = value;
      default: rst_cfg_n = value;
    endcase
  endfunction

  function automatic logic pin_value(int domain);
    case (domain)
      CORE: return rst_core_n;
      RX: return rst_rx_n;
      MEM: return rst_mem_n;
      default: return rst_cfg_n;
    endcase
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      CORE: return "rst_core_n";
      RX: return "rst_rx_n";
      MEM: return "rst_mem_n";
      default: return "rst_cfg_n";
    endcase
  endfunction

  // Each pin in mask low for its minimum length from its own start time
  task automatic pulse_resets(bit [3:0] mask, real start_ns [4]);
    real fall_ns [4];
    real rise_ns [4];
    bit [3:0] low;
    bit [3:0] done;
    real origin;
    origin = now_ns();
    low = '0;
    done = ~mask;
    for (int domain = 0; domain < 4; domain++) begin
      fall_ns[domain] = origin + start_ns[domain];
      rise_ns[domain] = 0.0;
    end
    while (done != 4'hF) begin
      for (int domain = 0; domain < 4; domain++) begin
        if (mask[domain] && !low[domain] && !done[domain] && now_ns() >= fall_ns[domain]) begin
          wait_clear_of_edges();
          set_pin(domain, 1'b0);
          low[domain] = 1'b1;
          fall_ns[domain] = now_ns();
          rise_ns[domain] = fall_ns[domain] + minimum_reset_ns(domain);
        end
        if (low[domain] && now_ns() >= rise_ns[domain]) begin
          wait_clear_of_edges();
          set_pin(domain, 1'b1);
          low[domain] = 1'b0;
          done[domain] = 1'b1;
          $display("%s low from %0.3f to %0.3f ns", domain_name(domain), fall_ns[domain], $realtime);
        end
      end
      #0.25;
    end
  endtask

  task automatic pulse_reset(int domain);
    real start_ns [4];
    for (int i = 0; i < 4; i++) begin
      start_ns[i] = 0.0;
    end
    pulse_resets(4'b0001 << domain, start_ns);
  endtask

  // The port stays closed while the logic behind it is in reset
  always @(posedge clk_rx) begin
    if (judging && (rx_in_reset || core_flag_rx) && s_axis_tready) begin
      fail($sformatf("s_axis_tready high while %s", rx_in_reset ? "clk_rx logic is in reset" : "the core is in reset"));
    end
  end

  // Watchdog. The malformed run saturates the drop count with one-beat
  // chunks at two clk_core cycles each, which takes 1.7 ms on its own.
  initial begin
    real limit_us;
    string run_name;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = run_name == "malformed" ? 4000.0 : 1500.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0.0f us of simulated time", limit_us));
    $display("beats %0d of %0d taken, %0d bursts issued, %0d written, %0d answered, last STATUS %08h",
             u_stream.accepted, u_stream.pushed, u_memory.bursts_accepted, u_memory.bursts_written,
             u_memory.responses_taken, last_status);
    finish_run();
  end

  always @(posedge clk_cfg) begin
    if (error_count() > 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // Register map

  function automatic logic [31:0] writable_bits(logic [7:0] address);
    if (address >= 8'h10 && address < 8'h30) begin
      case (address[3:0])
        4'h0: return 32'h0000_003F;
        4'h1: return 32'h0000_07FF;
        4'h2: return 32'h0000_0F3F;
        4'h3: return 32'h0000_0003;
        4'h4: return 32'hFFFF_FFF0;
        4'h5: return 32'h00FF_FFF0;
        default: return 32'h0000_0000;
      endcase
    end
    return 32'h0000_0000;
  endfunction

  // Value a read must return, or mask of bits that must read 0 for live registers
  function automatic bit fixed_value(logic [7:0] address, output logic [31:0] value);
    value = 32'h0;
    if (address == ADDRESS_ID) begin
      value = 32'h4453_4344;
      return 1'b1;
    end
    if (address == ADDRESS_CONFIG) begin
      value = 32'h0000_0203;
      return 1'b1;
    end
    // The parser pushes a chunk's descriptor before its first payload word,
    // so a decoder's clock already runs at that write and WAKE stays 0.
    if (address == ADDRESS_WAKE) begin
      return 1'b1;
    end
    if (address == ADDRESS_STATUS || address == ADDRESS_DROPS || address == ADDRESS_DROPS_RC) begin
      return 1'b0;
    end
    // ERROR_RC reads 0 until the frame buffer has answered with an error
    if (address == ADDRESS_ERROR_RC && u_memory.error_responses != 0) begin
      return 1'b0;
    end
    if (address >= 8'h10 && address < 8'h30 && address[3:0] == 4'h6) begin
      return 1'b0;
    end
    if (writable_bits(address) != 0) begin
      value = register_value.exists(address) ? register_value[address] & writable_bits(address) : 32'h0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] reserved_bits(logic [7:0] address);
    case (address)
      ADDRESS_STATUS: return 32'hFFFF_00E0;
      ADDRESS_ERROR_RC: return 32'hFFFF_FFEF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    if (fixed_value(address, value)) begin
      if (data != value) begin
        fail($sformatf("register %02h read %08h, expected %08h", address, data, value));
      end
    end else if ((data & reserved_bits(address)) != 0) begin
      fail($sformatf("register %02h read %08h with reserved bits set", address, data));
    end
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    u_ring.write(BLOCK_NODE, address, data);
    register_value[address] = data;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    u_ring.read(BLOCK_NODE, address, data);
  endtask

  task automatic read_and_check(logic [7:0] address);
    logic [31:0] data;
    read_register(address, data);
    check_read(address, data);
  endtask

  // Configuration is cleared by a core reset
  function automatic void forget_registers();
    register_value.delete();
  endfunction

  // Background ring traffic

  bit chatter_on;
  int chatter_mode;
  logic [7:0] chatter_targets [8];

  task automatic chatter();
    int ops[$];
    logic [7:0] addresses[$];
    logic [3:0] nodes[$];
    int rotation;
    rotation = 0;
    while (chatter_on || ops.size() != 0) begin
      for (int i = 0; i < ops.size();) begin
        if (u_ring.finished(ops[i])) begin
          logic [31:0] data;
          data = u_ring.collect(ops[i]);
          if (nodes[i] == BLOCK_NODE) begin
            check_read(addresses[i], data);
          end else if (data != {nodes[i], 4'h0, 16'h0000, addresses[i]}) begin
            fail($sformatf("node %0d register %02h read %08h", nodes[i], addresses[i], data));
          end
          ops.delete(i);
          addresses.delete(i);
          nodes.delete(i);
        end else begin
          i++;
        end
      end
      while (chatter_on && u_ring.send_queue.size() < 4) begin
        int op;
        logic [3:0] node;
        logic [7:0] address;
        logic write;
        write = 1'b0;
        case (chatter_mode)
          0: begin
            node = BLOCK_NODE;
            write = rotation % 4 == 3;
          end
          1: node = NODE_AFTER;
          2: node = (rotation % 3 == 0) ? NODE_BEFORE : (rotation % 3 == 1) ? BLOCK_NODE : NODE_AFTER;
          default: begin
            node = rotation % 2 == 0 ? BLOCK_NODE : NODE_AFTER;
            write = node == BLOCK_NODE;
          end
        endcase
        if (write && chatter_mode == 0) begin
          address = ADDRESS_UNMAPPED;
        end else if (write) begin
          address = chatter_targets[(rotation / 2) % 8];
        end else if (node == BLOCK_NODE) begin
          address = rotation % 2 == 0 ? ADDRESS_ID : ADDRESS_CONFIG;
        end else begin
          address = 8'(rotation + 8'h40);
        end
        rotation++;
        u_ring.post(node, write, address, write ? next_random() : 32'h0, op);
        if (write) begin
          u_ring.discard(op);
        end else begin
          ops.push_back(op);
          addresses.push_back(address);
          nodes.push_back(node);
        end
      end
      @(posedge clk_cfg);
    end
  endtask

  task automatic start_chatter(int mode);
    chatter_mode = mode;
    chatter_on = 1'b1;
    fork
      chatter();
    join_none
  endtask

  task automatic stop_chatter();
    chatter_on = 1'b0;
    u_ring.wait_quiet();
  endtask

  // Case files

  // SystemVerilog has no \r escape, and a simulator that follows the
  // standard reads "\r" as the letter r
  localparam byte CARRIAGE_RETURN = 8'h0D;

  function automatic string case_file(string name, string file);
    return {cases, "/", name, "/", file};
  endfunction

  function automatic bit comment_or_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") begin
        return 1'b1;
      end
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != CARRIAGE_RETURN) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pause_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "P") begin
        return 1'b1;
      end
      if (line[i] != " " && line[i] != "\t") begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic int open_case_file(string name, string file, bit required);
    int handle;
    handle = $fopen(case_file(name, file), "r");
    if (handle == 0 && required) begin
      fail($sformatf("cannot read %s", case_file(name, file)));
    end
    return handle;
  endfunction

  function automatic void split_words(string line, output string words [$]);
    string word;
    word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == CARRIAGE_RETURN) begin
        if (word.len() != 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) begin
      words.push_back(word);
    end
  endfunction

  // A figure from info.txt: decimal unless the key is one of the hexadecimal ones
  function automatic longint info_value(string key, int index = 0);
    longint value;
    if (!case_info.exists(key) || case_info[key].size() <= index) begin
      fail($sformatf("case %s: info.txt has no %s", case_name, key));
      return -1;
    end
    if (key == "status_drops" || key == "lines0" || key == "lines1") begin
      value = case_info[key][index].atohex();
    end else begin
      value = case_info[key][index].atoi();
    end
    return value;
  endfunction

  function automatic int info_count(string key);
    return case_info.exists(key) ? case_info[key].size() : 0;
  endfunction

  function automatic string swap_note();
    string note;
    note = "";
    if (swap_decoders) begin
      note = " on swapped decoders";
    end
    return note;
  endfunction

  task automatic load_case(string name);
    int handle;
    string line;
    int count;

    case_name = name;
    case_config.delete();
    case_stream.delete();
    case_info.delete();
    u_memory.expected.delete();
    u_memory.lane_address.delete();
    u_memory.lane_beats.delete();

    handle = open_case_file(name, "config.hex", 1'b1);
    while (handle != 0 && $fgets(line, handle) != 0) begin
      config_entry_t entry;
      if (comment_or_blank(line)) begin
        continue;
      end
      entry.pause = pause_line(line);
      entry.address = '0;
      entry.data = '0;
      if (!entry.pause && $sscanf(line, "%h %h", entry.address, entry.data) != 2) begin
        fail($sformatf("%s config.hex: cannot read '%s'", name, line));
      end
      if (swap_decoders && entry.address[7:4] inside {4'h1, 4'h2}) begin
        entry.address[7:4] = entry.address[7:4] == 4'h1 ? 4'h2 : 4'h1;
      end
      case_config.push_back(entry);
    end
    if (handle != 0) begin
      $fclose(handle);
    end

    handle = open_case_file(name, "stream.hex", 1'b1);
    while (handle != 0 && $fgets(line, handle) != 0) begin
      stream_entry_t entry;
      if (comment_or_blank(line)) begin
        continue;
      end
      entry.pause = pause_line(line);
      entry.id = '0;
      entry.user = '0;
      entry.last = '0;
      entry.keep = '0;
      entry.data = '0;
      if (!entry.pause && $sscanf(line, "%h %h %h %h %h", entry.id, entry.user, entry.last, entry.keep, entry.data) != 5) begin
        fail($sformatf("%s stream.hex: cannot read '%s'", name, line));
      end
      case_stream.push_back(entry);
    end
    if (handle != 0) begin
      $fclose(handle);
    end

    count = 0;
    handle = open_case_file(name, "expect.hex", 1'b1);
    while (handle != 0 && $fgets(line, handle) != 0) begin
      logic [31:0] address;
      logic [7:0] value;
      if (comment_or_blank(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h", address, value) != 2) begin
        fail($sformatf("%s expect.hex: cannot read '%s'", name, line));
      end else begin
        u_memory.expected[address] = value;
        count++;
      end
    end
    if (handle != 0) begin
      $fclose(handle);
    end

    handle = open_case_file(name, "bursts.hex", 1'b0);
    while (handle != 0 && $fgets(line, handle) != 0) begin
      int lane;
      logic [31:0] address;
      int beats;
      if (comment_or_blank(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", lane, address, beats) != 3) begin
        fail($sformatf("%s bursts.hex: cannot read '%s'", name, line));
      end else begin
        lane = swap_decoders ? 1 - lane : lane;
        u_memory.lane_address[lane].push_back(address);
        u_memory.lane_beats[lane].push_back(beats);
      end
    end
    if (handle != 0) begin
      $fclose(handle);
    end

    handle = open_case_file(name, "info.txt", 1'b1);
    while (handle != 0 && $fgets(line, handle) != 0) begin
      string words [$];
      if (comment_or_blank(line)) begin
        continue;
      end
      split_words(line, words);
      if (words.size() >= 2) begin
        string key;
        key = words.pop_front();
        case_info[key] = words;
      end
    end
    if (handle != 0) begin
      $fclose(handle);
    end

    if (swap_decoders && case_info.exists("lines0") && case_info.exists("lines1")) begin
      word_list_t lines0;
      lines0 = case_info["lines0"];
      case_info["lines0"] = case_info["lines1"];
      case_info["lines1"] = lines0;
    end

    $display("case %s%s: %0d register writes, %0d beats, %0d bytes expected, %0d bursts expected", name,
             swap_note(),
             case_config.size(), case_stream.size(), count, u_memory.bursts_left());
    if (case_stream.size() == 0 || count == 0) begin
      fail($sformatf("case %s is empty", name));
    end
  endtask

  // Packets that the parser must drop whole: a bound source with a declared
  // payload over 480 words, or a source that no decoder is bound to.
  int inject_percent;
  int injected;

  function automatic void push_dropped_packet();
    logic [31:0] header;
    logic [3:0] id;
    int beats;
    bit oversize;
    logic [31:0] bind0;
    logic [31:0] bind1;
    bind0 = register_value.exists(8'h10) ? register_value[8'h10] : 32'h0;
    bind1 = register_value.exists(8'h20) ? register_value[8'h20] : 32'h0;
    oversize = next_random() % 2 == 0 && (bind0[0] || bind1[0]);
    header = next_random();
    if (oversize) begin
      id = bind0[0] ? bind0[4:1] : bind1[4:1];
      header[27] = bind0[0] ? bind0[5] : bind1[5];
      header[8:0] = 9'(pick(161, 511));
      header[17:9] = 9'(pick(161, 511));
      header[26:18] = 9'(pick(161, 511));
    end else begin
      id = 4'(next_random());
      while ((bind0[0] && bind0[4:1] == id) || (bind1[0] && bind1[4:1] == id)) begin
        id = id + 4'd1;
      end
      header[8:0] = 9'(pick(0, 8));
      header[17:9] = 9'(pick(0, 8));
      header[26:18] = 9'(pick(0, 8));
    end
    beats = pick(1, 4);
    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] data;
      data = {next_random(), next_random(), next_random(), next_random()};
      if (beat == 0) begin
        data[31:0] = header;
      end
      void'(u_stream.push(id, 1'b0, beat == beats - 1, 16'hFFFF, data));
    end
    injected++;
  endfunction

  // Sections: register writes, then beats, then wait until everything is written
  task automatic play_case(bit read_back, bit measure);
    int config_index;
    int stream_index;
    int section;
    int first_chunks;
    int columns;
    int bursts_before;
    bit in_packet;
    config_index = 0;
    stream_index = 0;
    section = 0;
    first_chunks = 0;
    in_packet = 1'b0;
    second_picture_beat = -1;
    bursts_before = u_memory.bursts_accepted;
    while (config_index < case_config.size() || stream_index < case_stream.size()) begin
      int written [$];

      while (config_index < case_config.size() && !case_config[config_index].pause) begin
        write_register(case_config[config_index].address, case_config[config_index].data);
        written.push_back(config_index);
        config_index++;
      end
      config_index++;
      if (read_back) begin
        foreach (written[i]) begin
          read_and_check(case_config[written[i]].address);
        end
      end

      if (verbose) begin
        $display("%0.1f ns: %s section %0d, beats from %0d", now_ns(), case_name, section, u_stream.pushed);
      end
      columns = 0;
      for (int decoder = 0; decoder < 2; decoder++) begin
        logic [7:0] base;
        base = 8'h10 + 8'(decoder * 16);
        columns += register_value.exists(base) && register_value[base][0] ? 1 : 0;
      end
      while (stream_index < case_stream.size() && !case_stream[stream_index].pause) begin
        stream_entry_t beat;
        int index;
        beat = case_stream[stream_index];
        if (!in_packet && inject_percent != 0 && pick(0, 99) < inject_percent) begin
          push_dropped_packet();
        end
        index = u_stream.push(beat.id, beat.user, beat.last, beat.keep, beat.data);
        if (!in_packet && beat.user) begin
          first_chunks++;
          if (measure && first_chunks == columns + 1) begin
            second_picture_beat = index;
            u_stream.mark(index);
          end
        end
        in_packet = !beat.last;
        stream_index++;
      end
      stream_index++;

      wait_idle();
      if (count_bursts && section < info_count("section_bursts")
          && u_memory.bursts_accepted - bursts_before != info_value("section_bursts", section)) begin
        fail($sformatf("case %s section %0d: %0d bursts, expected %0d", case_name, section,
                       u_memory.bursts_accepted - bursts_before, info_value("section_bursts", section)));
      end
      section++;
    end
  endtask

  // Idle: stream sent, every regional clock off, no burst outstanding, twice
  // in a row. While ring_reads_held is set the STATUS polls wait, so that a
  // test can time its own reads against the node.
  bit ring_reads_held;

  task automatic wait_idle();
    int quiet_reads;
    logic [31:0] status;
    while (!u_stream.empty()) begin
      @(posedge clk_rx);
    end
    quiet_reads = 0;
    while (quiet_reads < 2) begin
      repeat (16) @(posedge clk_core);
      while (ring_reads_held) begin
        @(posedge clk_cfg);
      end
      read_register(ADDRESS_STATUS, status);
      last_status = status;
      if (status[3:0] == 4'h0 && status[15:8] == 8'h00 && u_memory.quiet() && u_axi_checker.quiet()) begin
        quiet_reads++;
      end else begin
        quiet_reads = 0;
      end
    end
  endtask

  task automatic check_frame();
    void'(u_memory.compare_frame(case_name));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    for (int decoder = 0; decoder < 2; decoder++) begin
      logic [31:0] expected;
      read_register(8'h16 + 8'(decoder * 16), data);
      expected = 32'(info_value(decoder == 0 ? "lines0" : "lines1"));
      if (data != expected) begin
        fail($sformatf("LINES of decoder %0d reads %08h, expected %08h", decoder, data, expected));
      end
    end
    read_register(ADDRESS_DROPS, data);
    if (data != 32'(info_value("status_drops"))) begin
      fail($sformatf("STATUS_DROPS reads %08h, expected %08h", data, 32'(info_value("status_drops"))));
    end
  endtask

  task automatic check_wake();
    logic [31:0] data;
    read_register(ADDRESS_WAKE, data);
    $display("WAKE %08h", data);
    for (int decoder = 0; decoder < 2; decoder++) begin
      if (data[8 * decoder +: 8] != 8'd0) begin
        fail($sformatf("decoder %0d woke %0d cycles after its first rate-buffer write, though its descriptor came first",
                       decoder, data[8 * decoder +: 8]));
      end
    end
  endtask

  task automatic run_case(string name, bit read_back, bit measure);
    load_case(name);
    u_memory.clear_frame();
    u_memory.check_bytes = 1'b1;
    play_case(read_back, measure);
    check_frame();
  endtask

  // Play the loaded case again from its start, registers included
  task automatic replay();
    u_memory.clear_frame();
    play_case(1'b0, 1'b0);
    check_frame();
  endtask

  // Playing a case alongside a reset
  bit play_done;

  task automatic start_play(bit read_back);
    play_done = 1'b0;
    fork
      begin
        play_case(read_back, 1'b0);
        play_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_play();
    while (!play_done) begin
      @(posedge clk_core);
    end
  endtask

  // Ring shape for the run, fixed before the first packet
  function automatic void ring_shape(bit upstream, bit downstream, bit far);
    node_before_present = upstream;
    node_after_present = downstream;
    node_last_present = far;
    u_ring.latency = 2 + int'(upstream) + int'(downstream) + int'(far);
    u_ring.taking_nodes = '0;
    u_ring.taking_nodes[NODE_BEFORE] = upstream;
    u_ring.taking_nodes[NODE_AFTER] = downstream;
    u_ring.taking_nodes[NODE_LAST] = far;
  endfunction

  // The idle run holds every pin low from power-on. The other runs let the
  // clocks run from an unreset state for a while first, then take all four
  // pins low together. The pins start high because a two-state simulator has
  // no falling edge at time zero, and asynchronous resets behind gated clocks
  // need one. The releases come in a random order, close together, spread
  // out, or with one pin long after the others, by seed. Filler packets run
  // on the ring throughout, and the power-up checker judges the ports until
  // the end.
  int unsigned spacing_state;

  function automatic int spacing_pick(int low, int high);
    spacing_state ^= spacing_state << 13;
    spacing_state ^= spacing_state >> 17;
    spacing_state ^= spacing_state << 5;
    return low + int'(spacing_state % 32'(high - low + 1));
  endfunction

  task automatic start_up();
    real release_ns [4];
    int sort_key [4];
    int order [4];
    real fall_ns;
    real at_ns;
    int style;
    int late_gap;
    string style_name;
    string release_list;
    bit [3:0] released;

    u_ring.filler_on = 1'b1;
    fall_ns = test_name == "idle" ? 0.3 : real'(pick(100000, 400000)) / 1000.0;
    #(fall_ns);
    wait_clear_of_edges();
    fall_ns = now_ns();
    for (int domain = 0; domain < 4; domain++) begin
      set_pin(domain, 1'b0);
    end

    // Release order and spacing
    for (int domain = 0; domain < 4; domain++) begin
      sort_key[domain] = pick(0, 200000);
      order[domain] = domain;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (sort_key[order[j]] < sort_key[order[i]]) begin
          int swap;
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
    end
    spacing_state = 32'h6c07_8965 ^ (seed * 32'h2c1b_3c6d);
    void'(spacing_pick(0, 1));
    style = int'(seed % 3);
    late_gap = int'((seed / 3) % 3) + 1;
    style_name = style == 0 ? "close" : style == 1 ? "spread" : "one late";
    at_ns = fall_ns + 100.0 + minimum_reset_ns(CFG) + real'(spacing_pick(0, 200000)) / 1000.0;
    release_list = "";
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        case (style)
          0: at_ns += real'(spacing_pick(0, 100000)) / 1000.0;
          1: at_ns += real'(spacing_pick(200000, 1500000)) / 1000.0;
          default: at_ns += real'(i == late_gap ? spacing_pick(1500000, 3000000) : spacing_pick(0, 100000)) / 1000.0;
        endcase
      end
      release_ns[order[i]] = at_ns;
      release_list = {release_list, i > 0 ? ", " : "", domain_name(order[i])};
    end

    released = '0;
    while (released != 4'hF) begin
      for (int domain = 0; domain < 4; domain++) begin
        if (!released[domain] && now_ns() >= release_ns[domain]) begin
          wait_clear_of_edges();
          set_pin(domain, 1'b1);
          released[domain] = 1'b1;
          release_ns[domain] = now_ns();
        end
      end
      #0.25;
    end
    $display("power-up (%s): pins fell at %0.3f ns, released %s at %0.3f, %0.3f, %0.3f, %0.3f ns", style_name,
             fall_ns, release_list, release_ns[order[0]], release_ns[order[1]], release_ns[order[2]], release_ns[order[3]]);
    repeat (8) @(posedge clk_cfg);

    // Filler packets still on the ring come back before the checker stops
    u_ring.filler_on = 1'b0;
    repeat (u_ring.latency + 2) @(posedge clk_cfg);
    power_up_window = 1'b0;
    u_power_up.report();
    if (u_power_up.ready_closed == 0 || u_power_up.ready_open == 0 || u_power_up.axi_closed == 0
        || u_power_up.ring_blocked == 0 || u_power_up.ring_passed == 0) begin
      fail("a power-up check never met its case");
    end
    u_ring_checker.refused_in_reset = 0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      seen_after_release[edge_number] = '0;
    end
  endtask

  // The block powers up in an unknown state, so its ports and assertions are
  // judged only once every pin has been low for its minimum length and
  // released. A pin that goes low for less does not count.
  task automatic watch_first_resets();
    real fall_ns [4];
    bit [3:0] low;
    bit [3:0] acted;
    low = '0;
    acted = '0;
    while (acted != 4'hF) begin
      @(rst_core_n or rst_rx_n or rst_mem_n or rst_cfg_n);
      for (int domain = 0; domain < 4; domain++) begin
        if (!pin_value(domain) && !low[domain]) begin
          low[domain] = 1'b1;
          fall_ns[domain] = now_ns();
        end else if (pin_value(domain) && low[domain]) begin
          low[domain] = 1'b0;
          if (now_ns() - fall_ns[domain] >= minimum_reset_ns(domain) - 0.001) begin
            acted[domain] = 1'b1;
          end
        end
      end
    end
    judging = 1'b1;
    $asserton;
    $display("%0.1f ns: every domain has been reset, checks start", now_ns());
  endtask

  // Runs

  task automatic test_workload();
    real start_ns;
    real end_ns;
    longint cycles;
    longint pixels;
    u_memory.check_bursts = 1'b1;
    count_bursts = 1'b1;
    run_case("workload", 1'b0, 1'b1);
    check_counters();
    check_wake();
    if (u_memory.bursts_left() != 0) begin
      fail($sformatf("%0d expected bursts never issued", u_memory.bursts_left()));
    end
    if (second_picture_beat < 0 || !u_stream.mark_time.exists(second_picture_beat)) begin
      fail("the second picture was not found in the stream");
      return;
    end
    pixels = info_value("picture_pixels");
    start_ns = u_stream.mark_time[second_picture_beat];
    end_ns = u_memory.last_write_time;
    cycles = longint'((end_ns - start_ns) * 1000.0) / period_ps[CORE];
    $display("second picture: %0d pixels from %0.1f to %0.1f ns", pixels, start_ns, end_ns);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE mpixel_s %0.1f", real'(pixels) / (real'(cycles) * period_ns / 1000.0));
  endtask

  // Nothing bound and the stream quiet: every regional tree stays stopped
  // from the core's release on, through the other releases and the window
  task automatic check_idle_clocks();
    int edges [4];
    string names [4];
    names = '{"decoder0", "decoder1", "parser", "output"};
    u_clocks.idle_edges(edges);
    $display("IDLE regional clock edges after reset: decoder0 %0d, decoder1 %0d, parser %0d, output %0d",
             edges[0], edges[1], edges[2], edges[3]);
    foreach (edges[i]) begin
      if (edges[i] != 0) begin
        fail($sformatf("%s clock ran %0d edges with nothing bound and the stream quiet", names[i], edges[i]));
      end
    end
  endtask

  // Nothing bound and the stream quiet, then configured over the ring
  task automatic test_idle();
    logic [31:0] status;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #5000;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_idle_clocks();
    read_register(ADDRESS_STATUS, status);
    if (status[3:0] != 4'h0) begin
      fail($sformatf("STATUS %08h: a regional clock runs with nothing bound and the stream quiet", status));
    end
    if (status[15:8] != 8'h00) begin
      fail($sformatf("STATUS %08h: bursts outstanding after reset", status));
    end
    read_and_check(ADDRESS_ID);
    read_and_check(ADDRESS_CONFIG);
    for (int address = 8'h10; address < 8'h30; address++) begin
      read_and_check(8'(address));
    end
    count_bursts = 1'b1;
    u_memory.check_bursts = 1'b1;
    run_case("small", 1'b1, 1'b0);
    check_counters();
    check_wake();
  endtask

  task automatic test_ring();
    int ops [$];
    logic [7:0] addresses [$];
    logic [7:0] targets [16];
    logic [31:0] data;

    // Sixteen writes on consecutive cycles, then read back
    targets = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h20, 8'h21,
                8'h22, 8'h23, 8'h24, 8'h25, 8'h00, 8'h07, 8'h1A, 8'h40};
    foreach (targets[i]) begin
      int op;
      logic [31:0] value;
      value = next_random();
      if (targets[i] == 8'h10 || targets[i] == 8'h20) begin
        value[0] = 1'b0;
      end
      u_ring.post(BLOCK_NODE, 1'b1, targets[i], value, op);
      ops.push_back(op);
    end
    foreach (ops[i]) begin
      u_ring.wait_op(ops[i], data);
    end
    foreach (targets[i]) begin
      register_value[targets[i]] = u_ring.taken_value[targets[i]];
    end
    $display("16 writes taken with %0d retries", u_ring.retries);
    ops.delete();
    foreach (targets[i]) begin
      int op;
      u_ring.post(BLOCK_NODE, 1'b0, targets[i], 32'h0, op);
      ops.push_back(op);
      addresses.push_back(targets[i]);
    end
    foreach (ops[i]) begin
      u_ring.wait_op(ops[i], data);
      check_read(addresses[i], data);
    end

    // Reads to this node in every cycle
    ops.delete();
    addresses.delete();
    for (int i = 0; i < 96; i++) begin
      int op;
      logic [7:0] address;
      address = 8'(pick(0, 63));
      u_ring.post(BLOCK_NODE, 1'b0, address, 32'h0, op);
      ops.push_back(op);
      addresses.push_back(address);
    end
    foreach (ops[i]) begin
      u_ring.wait_op(ops[i], data);
      check_read(addresses[i], data);
    end

    // Mixed with the other nodes, then the block decodes
    start_chatter(2);
    repeat (200) @(posedge clk_cfg);
    stop_chatter();
    $display("ring: %0d retries, %0d packets taken by the node", u_ring.retries, u_ring_checker.taken);
    for (int address = 8'h10; address < 8'h30; address++) begin
      if (writable_bits(8'(address)) != 0) begin
        write_register(8'(address), 32'h0);
      end
    end
    run_case("small", 1'b0, 1'b0);
  endtask

  // Bursts whose responses the slave holds back are outstanding
  task automatic check_outstanding();
    logic [31:0] status;
    int held;
    held = u_memory.response_queue.size();
    read_register(ADDRESS_STATUS, status);
    if (int'(status[15:8]) < held) begin
      fail($sformatf("STATUS shows %0d bursts outstanding with %0d responses held back", status[15:8], held));
    end
  endtask

  // Port samples from a reset pin's edges on, one per edge of the port's clock
  bit edge_record;
  bit ready_samples [$];
  byte ring_samples [$];
  logic ring_sampled_valid;
  logic [47:0] ring_sampled;

  always @(posedge clk_rx) begin
    if (edge_record) begin
      ready_samples.push_back(s_axis_tready);
    end
  end

  // A ring entry tells whether the write for node 10 sampled one edge earlier
  // was taken (T) or passed on (R), or that there was none (-).
  always @(posedge clk_cfg) begin
    if (edge_record) begin
      byte outcome;
      outcome = "-";
      if (ring_sampled_valid && ring_sampled[45:42] == BLOCK_NODE && ring_sampled[41] && !ring_sampled[47]) begin
        outcome = ring_out_data[47] ? "T" : "R";
      end
      ring_samples.push_back(outcome);
    end
    ring_sampled_valid <= ring_in_valid;
    ring_sampled <= ring_in_data;
  end

  // Expected state of a port at edge n after the pin fell (from_rise 0) or
  // rose (from_rise 1): 1 open, 0 closed, -1 free. A port closes at the edge
  // where its flag or its own synchronizer asserts (k in the reset timing
  // table), stays closed until that flag releases at its third edge, and
  // opens within one more edge. Ports that the reset does not reach stay open.
  function automatic int port_expected(int domain, bit ring, bit from_rise, int n);
    int close_edge;
    int open_edge;
    if (ring) begin
      if (domain != CORE && domain != CFG) begin
        return 1;
      end
      close_edge = 2;
      open_edge = domain == CORE ? 4 : 5;
    end else begin
      if (domain != CORE && domain != RX) begin
        return 1;
      end
      close_edge = domain == CORE ? 3 : 2;
      open_edge = 5;
    end
    if (!from_rise) begin
      if (n <= close_edge) begin
        return 1;
      end
      return n == close_edge + 1 && !ring && domain == CORE ? -1 : 0;
    end
    if (n <= 3) begin
      return 0;
    end
    return n >= open_edge ? 1 : -1;
  endfunction

  function automatic void check_port_samples(int domain, bit ring, int fall_index, int rise_index);
    string pattern;
    string port;
    int count;
    pattern = "";
    count = ring ? ring_samples.size() : ready_samples.size();
    for (int index = 0; index < count; index++) begin
      bit from_rise;
      int n;
      int expected;
      int seen;
      string sample;
      from_rise = index >= rise_index;
      n = index - (from_rise ? rise_index : fall_index) + (ring ? 0 : 1);
      if (ring) begin
        sample = string'(ring_samples[index]);
        seen = ring_samples[index] == "T" ? 1 : ring_samples[index] == "R" ? 0 : -1;
      end else begin
        sample = ready_samples[index] ? "1" : "0";
        seen = int'(ready_samples[index]);
      end
      if (n < -1 || (from_rise && n > 8)) begin
        continue;
      end
      if (n == 1) begin
        pattern = {pattern, "|"};
      end
      pattern = {pattern, sample};
      expected = n < 1 && !from_rise ? 1 : port_expected(domain, ring, from_rise, n);
      if (expected >= 0 && seen != expected) begin
        fail($sformatf("%s: %s at the %0d%s %s edge after the pin %s, expected %s", domain_name(domain),
                       ring ? (seen < 0 ? "no write for node 10" : seen == 1 ? "a write for node 10 taken"
                                                                                : "a write for node 10 passed on")
                            : $sformatf("s_axis_tready %0d", seen),
                       n, n == 1 ? "st" : n == 2 ? "nd" : n == 3 ? "rd" : "th", ring ? "clk_cfg" : "clk_rx",
                       from_rise ? "rose" : "fell",
                       ring ? (expected == 1 ? "taken" : "passed on") : $sformatf("%0d", expected)));
      end
    end
    port = ring ? "ring writes" : "s_axis_tready";
    $display("%s edges, %s: %s", domain_name(domain), port, pattern);
  endfunction

  // One reset pin at its minimum length, with a write for node 10 on the
  // ring in every cycle and the stream quiet, so that both ports are open
  // wherever the reset leaves them alone.
  task automatic check_reset_edges(int domain);
    int ops [$];
    int ready_fall;
    int ready_rise;
    int ring_fall;
    int ring_rise;
    logic [31:0] ignored;
    while (!u_stream.empty()) begin
      @(posedge clk_rx);
    end
    repeat (40) @(posedge clk_core);
    ready_samples.delete();
    ring_samples.delete();
    edge_record = 1'b1;
    for (int i = 0; i < 48; i++) begin
      int op;
      u_ring.post(BLOCK_NODE, 1'b1, 8'(8'h40 + i), next_random(), op);
      ops.push_back(op);
    end
    repeat (pick(4, 8)) @(posedge clk_cfg);
    #(real'(pick(1, 39)));
    wait_clear_of_edges();
    ready_fall = ready_samples.size();
    ring_fall = ring_samples.size();
    set_pin(domain, 1'b0);
    #(minimum_reset_ns(domain));
    wait_clear_of_edges();
    ready_rise = ready_samples.size();
    ring_rise = ring_samples.size();
    set_pin(domain, 1'b1);
    foreach (ops[i]) begin
      u_ring.wait_op(ops[i], ignored);
    end
    repeat (6) @(posedge clk_cfg);
    edge_record = 1'b0;
    check_port_samples(domain, 1'b1, ring_fall, ring_rise);
    check_port_samples(domain, 1'b0, ready_fall, ready_rise);
    if (domain == CORE) begin
      forget_registers();
    end
  endtask

  // One held response let out after the given clk_mem edge from the fall of
  // rst_core_n, so that it is answered as the write master's clk_mem half
  // enters its reset
  task automatic release_in_core_reset(int edge_number);
    @(negedge rst_core_n);
    repeat (edge_number) @(posedge clk_mem);
    #1;
    u_memory.response_limit = u_memory.responses_taken + 1;
    u_memory.hold_responses = 1'b0;
  endtask

  // Responses of bursts from before the reset arrive after it, all of them
  // errors that the master must drop, and one of them in round r is given
  // after the r-th clk_mem edge of the reset. The first round runs under the
  // workload, so the stream is busy as well, and sets the error flag first.
  task automatic test_reset_core();
    u_axi_checker.allow_empty_beats = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int errors_before;
      load_case(round == 0 ? "workload" : "small");
      u_memory.clear_frame();
      u_memory.check_bytes = 1'b1;
      u_memory.hold_responses = round != 0;
      errors_before = u_memory.error_responses;
      if (round == 0) begin
        u_memory.response_code[u_memory.bursts_accepted] = 2'b11;
      end
      start_play(1'b0);
      if (round == 0) begin
        wait_error_reached(errors_before);
        u_memory.hold_responses = 1'b1;
      end
      while (u_memory.response_queue.size() < (round == 0 ? 2 : 1)) begin
        @(posedge clk_mem);
      end
      #(real'(pick(0, 1500)));
      check_outstanding();
      if (round == 0) begin
        expect_error_flag(ADDRESS_STATUS, 1'b1, "after a DECERR response");
      end
      start_chatter(0);
      $display("core reset with %0d responses held", u_memory.response_queue.size());
      foreach (u_memory.response_queue[i]) begin
        u_memory.response_code[u_memory.response_queue[i].number] = 2'b10;
      end
      foreach (u_memory.address_queue[i]) begin
        u_memory.response_code[u_memory.address_queue[i].number] = 2'b10;
      end
      fork
        release_in_core_reset(round);
      join_none
      pulse_reset(CORE);
      forget_registers();
      #(real'(pick(0, 400)));
      u_memory.hold_responses = 1'b0;
      u_memory.response_limit = -1;
      u_stream.flush_after_packet();
      stop_chatter();
      wait_play();
      forget_registers();
      read_and_check(8'h10);
      read_and_check(8'h20);
      expect_error_flag(ADDRESS_STATUS, 1'b0, "after rst_core_n and the SLVERR responses of the bursts that it cut");
      expect_error_flag(ADDRESS_ERROR_RC, 1'b0, "after rst_core_n and the SLVERR responses of the bursts that it cut");
      load_case("small");
      replay();
    end
    for (int round = 0; round < 3; round++) begin
      check_reset_edges(CORE);
    end
  endtask

  // The error flag is set in the first round and kept through every reset
  task automatic test_reset_rx();
    for (int round = 0; round < 8; round++) begin
      int cut;
      load_case("small");
      if (round == 0) begin
        u_memory.response_code[u_memory.bursts_accepted] = 2'b10;
      end
      u_memory.clear_frame();
      u_memory.check_bytes = 1'b1;
      u_stream.gap_percent = pick(0, 40);
      cut = u_stream.cut_packets;
      start_play(1'b0);
      // Packets are a few beats long, so the pin falls in the cycle where the
      // packet is seen open.
      begin
        int start_beat;
        start_beat = u_stream.accepted + pick(2, 100);
        do begin
          @(posedge clk_rx);
          #1;
        end while (u_stream.accepted < start_beat || !u_stream.mid_packet);
      end
      // A cut first chunk leaves its decoder in the previous picture, whose
      // window lies outside this case, until the replay restarts it.
      u_stream.gap_percent = 0;
      u_memory.check_bytes = 1'b0;
      start_chatter(0);
      pulse_reset(RX);
      if (u_stream.cut_packets == cut) begin
        fail("the rx reset cut no packet");
      end
      stop_chatter();
      wait_play();
      u_memory.check_bytes = 1'b1;
      replay();
      expect_error_flag(ADDRESS_STATUS, 1'b1, $sformatf("after rx reset %0d", round));
    end
    for (int round = 0; round < 2; round++) begin
      check_reset_edges(RX);
    end
    take_error_flag("after rst_rx_n alone");
  endtask

  // Beat 5 of a burst waits on WREADY when the first reset falls, later
  // rounds stop at other beats. The first burst of each round is answered
  // with SLVERR, and the error flag must be kept through the reset.
  //
  // In the last six rounds the ring is otherwise quiet, the pin falls 4 ns
  // later each round after a clk_cfg edge, and a read of STATUS is posted
  // two clk_cfg edges later, so that over the rounds it is performed in the
  // cycles around the release of the core's flag. The core
  // drops its count of outstanding bursts in the reset, so only bursts issued
  // since can be outstanding, and the command FIFO, the address register and
  // the two length slots hold seven at most.
  task automatic test_reset_mem();
    for (int round = 0; round < 12; round++) begin
      int errors_before;
      load_case("small");
      u_memory.clear_frame();
      u_memory.check_bytes = 1'b1;
      u_memory.response_code[u_memory.bursts_accepted] = 2'b10;
      u_memory.stall_burst = u_memory.bursts_accepted + pick(1, 8);
      u_memory.stall_beat = round == 0 ? 5 : pick(1, 6);
      errors_before = u_memory.error_responses;
      start_play(1'b0);
      while (!u_memory.stalled) begin
        @(posedge clk_mem);
      end
      u_memory.stall_burst = -1;
      wait_error_reached(errors_before);
      #(real'(pick(0, 100)));
      $display("mem reset at beat %0d of burst %0d", u_memory.stall_beat, u_memory.bursts_accepted - 1);
      if (round < 6) begin
        start_chatter(0);
        pulse_reset(MEM);
        stop_chatter();
      end else begin
        logic [31:0] status;
        ring_reads_held = 1'b1;
        @(posedge clk_cfg);
        #(8.0 + 4.0 * real'(round - 6));
        fork
          pulse_reset(MEM);
          begin
            repeat (2) @(posedge clk_cfg);
            #1;
            read_register(ADDRESS_STATUS, status);
          end
        join
        ring_reads_held = 1'b0;
        if (verbose) begin
          $display("STATUS %08h at the release", status);
        end
        if (status[15:8] > 8'd7) begin
          fail($sformatf("STATUS %08h after rst_mem_n alone: %0d bursts outstanding", status, status[15:8]));
        end
      end
      wait_play();
      take_error_flag($sformatf("after mem reset %0d", round));
      replay();
    end
  endtask

  // Ring packets in the first cycles after a ring reset, for node 10 and the node after it
  int cfg_edges_since_release;
  bit [15:0] seen_after_release [1:3];

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_since_release <= 0;
    end else if (cfg_edges_since_release < 1000) begin
      if (cfg_edges_since_release >= 0 && cfg_edges_since_release < 3 && ring_in_valid && !ring_in_data[47]) begin
        seen_after_release[cfg_edges_since_release + 1][ring_in_data[45:42]] <= 1'b1;
      end
      cfg_edges_since_release <= cfg_edges_since_release + 1;
    end
  end

  task automatic test_reset_cfg();
    logic [7:0] targets [8];
    int errors_before;

    // Writes taken before the node stopped are kept
    targets = '{8'h12, 8'h13, 8'h14, 8'h15, 8'h22, 8'h23, 8'h24, 8'h25};
    chatter_targets = targets;
    for (int round = 0; round < 2; round++) begin
      start_chatter(3);
      repeat (pick(4, 12)) @(posedge clk_cfg);
      pulse_reset(CFG);
      repeat (12) @(posedge clk_cfg);
      stop_chatter();
    end
    foreach (targets[i]) begin
      if (u_ring.taken_value.exists(targets[i])) begin
        register_value[targets[i]] = u_ring.taken_value[targets[i]];
      end
      read_and_check(targets[i]);
    end

    // Resets under traffic, with node 10, then the node after it, then a
    // mix in every slot, once the error flag is set
    load_case("small");
    u_memory.clear_frame();
    u_memory.check_bytes = 1'b1;
    u_memory.response_code[u_memory.bursts_accepted] = 2'b11;
    errors_before = u_memory.error_responses;
    count_bursts = 1'b1;
    start_play(1'b1);
    while (u_stream.accepted < 4) begin
      @(posedge clk_rx);
    end
    wait_error_reached(errors_before);
    for (int round = 0; round < 3; round++) begin
      start_chatter(round);
      repeat (pick(2, 9)) @(posedge clk_cfg);
      pulse_reset(CFG);
      repeat (12) @(posedge clk_cfg);
      stop_chatter();
    end
    wait_play();
    for (int address = 8'h10; address < 8'h30; address++) begin
      read_and_check(8'(address));
    end
    check_frame();
    check_counters();
    if (u_ring_checker.refused_in_reset == 0) begin
      fail("no packet for node 10 met the node in reset");
    end
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      if (!seen_after_release[edge_number][BLOCK_NODE] || !seen_after_release[edge_number][NODE_AFTER]) begin
        fail($sformatf("no packet for node 10 and node 11 in cycle %0d after a ring reset", edge_number));
      end
    end
    for (int round = 0; round < 2; round++) begin
      check_reset_edges(CFG);
    end
    take_error_flag("after rst_cfg_n alone");
  endtask

  // All four resets at their minimum lengths from a random moment, with the
  // releases moved by half a clk_core cycle per round across a crossing.
  task automatic test_reset_all();
    u_axi_checker.allow_empty_beats = 1'b1;
    for (int round = 0; round < 16; round++) begin
      real start_ns [4];
      real skew;
      real earliest;
      load_case(round % 2 == 1 ? "workload" : "small");
      u_memory.clear_frame();
      u_memory.check_bytes = 1'b1;
      u_stream.gap_percent = pick(0, 40);
      u_memory.w_stall_percent = pick(0, 30);
      start_play(1'b0);
      begin
        int start_beat;
        start_beat = u_stream.accepted + pick(1, 200);
        while (u_stream.accepted < start_beat) begin
          @(posedge clk_rx);
        end
      end
      #(real'(pick(0, 200)));
      skew = (round - 8) * period_ps[CORE] / 2000.0;
      start_ns[CORE] = 0.0;
      start_ns[RX] = minimum_reset_ns(CORE) - minimum_reset_ns(RX) + skew;
      start_ns[MEM] = minimum_reset_ns(CORE) - minimum_reset_ns(MEM) - skew;
      start_ns[CFG] = minimum_reset_ns(CORE) - minimum_reset_ns(CFG) + skew / 2.0;
      earliest = 0.0;
      for (int domain = 0; domain < 4; domain++) begin
        earliest = start_ns[domain] < earliest ? start_ns[domain] : earliest;
      end
      for (int domain = 0; domain < 4; domain++) begin
        start_ns[domain] -= earliest;
      end
      start_chatter(0);
      pulse_resets(4'hF, start_ns);
      forget_registers();
      u_stream.flush_after_packet();
      while (!u_stream.empty()) begin
        @(posedge clk_rx);
      end
      stop_chatter();
      wait_play();
      forget_registers();
      u_stream.gap_percent = 0;
      u_memory.w_stall_percent = 0;
      load_case("small");
      replay();
    end
  endtask

  task automatic test_axi_backpressure();
    logic [31:0] status;
    logic [7:0] neighbours [9];
    u_memory.aw_stall_percent = 60;
    u_memory.w_stall_percent = 40;
    u_memory.b_delay_max = 24;
    u_memory.long_stall_percent = 1;
    u_memory.check_bursts = 1'b1;
    count_bursts = 1'b1;
    run_case("widths", 1'b0, 1'b0);
    read_register(ADDRESS_STATUS, status);
    if (status[4]) begin
      fail("STATUS.axi_error set with every response OKAY");
    end

    // A read of 0x06 or a write to it leaves a clear flag clear
    expect_error_flag(ADDRESS_ERROR_RC, 1'b0, "with every response OKAY");
    write_register(ADDRESS_ERROR_RC, 32'hFFFF_FFFF);
    expect_error_flag(ADDRESS_STATUS, 1'b0, "after a read of 0x06 and a write of all ones to it");
    expect_error_flag(ADDRESS_ERROR_RC, 1'b0, "after a write of all ones to 0x06");

    u_memory.error_burst = u_memory.bursts_accepted + 3;
    run_case("lines", 1'b0, 1'b0);
    read_register(ADDRESS_STATUS, status);
    if (!status[4]) begin
      fail("STATUS.axi_error not set after a SLVERR response");
    end

    // No write and no read of another address clears the flag, those one
    // bit away from 0x06 among them
    write_register(ADDRESS_ERROR_RC, 32'hFFFF_FFFF);
    write_register(ADDRESS_ERROR_RC, 32'h0000_0000);
    write_register(ADDRESS_STATUS, 32'h0000_0000);
    neighbours = '{8'h02, 8'h07, 8'h04, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h86, 8'h05};
    foreach (neighbours[i]) begin
      read_and_check(neighbours[i]);
    end
    take_error_flag("after a SLVERR response");

    test_error_train("narrow");
    test_error_sweep("narrow", 16.0, 64.0);

    // AXI4 lets a slave wait for WVALID before it asserts AWREADY, so the
    // master must not wait for AWREADY before it asserts WVALID
    u_memory.aw_waits_for_w = 1'b1;
    run_case("widths", 1'b0, 1'b0);
    u_memory.aw_waits_for_w = 1'b0;
  endtask

  // AXI error flag

  // An error response reaches the flag after the clk_mem pulse and the
  // two-flop synchronizer, and the synchronized pulse can last two clk_core
  // cycles, so the flag may be set by it until four core cycles after the
  // pulse. The earliest bound keeps one core cycle of margin.
  function automatic real error_reach_ns(bit latest);
    real mem_ns;
    real core_ns;
    mem_ns = period_ps[MEM] / 1000.0;
    core_ns = period_ps[CORE] / 1000.0;
    return latest ? mem_ns + 4.0 * core_ns + 1.0 : mem_ns + core_ns;
  endfunction

  task automatic expect_error_flag(logic [7:0] address, bit expected, string when);
    logic [31:0] data;
    read_register(address, data);
    if (data[4] != expected) begin
      fail($sformatf("%s reads %08h %s, expected axi_error %0d", address == ADDRESS_STATUS ? "STATUS" : "ERROR_RC",
                     data, when, expected));
    end
    if ((data & reserved_bits(address)) != 0) begin
      fail($sformatf("register %02h read %08h with reserved bits set %s", address, data, when));
    end
  endtask

  // The flag is set, a plain read keeps it, the read of 0x06 returns it and
  // clears it, and the next read of 0x06 returns 0
  task automatic take_error_flag(string when);
    expect_error_flag(ADDRESS_STATUS, 1'b1, when);
    expect_error_flag(ADDRESS_ERROR_RC, 1'b1, when);
    expect_error_flag(ADDRESS_STATUS, 1'b0, {when, ", after a read of 0x06"});
    expect_error_flag(ADDRESS_ERROR_RC, 1'b0, {when, ", after a read of 0x06"});
  endtask

  // Until the next error response has certainly reached the flag
  task automatic wait_error_reached(int errors_before);
    while (u_memory.error_responses == errors_before) begin
      @(posedge clk_mem);
    end
    #(error_reach_ns(1'b1));
  endtask

  // Reads of 0x02 and 0x06 with the window in which each was performed: from
  // the first time the node saw a read of that address to the reply. Error
  // responses come from the frame buffer's record.
  typedef struct {
    logic [7:0] address;
    real        first_ns;
    real        last_ns;
    bit         value;
  } flag_read_t;

  flag_read_t flag_reads [$];
  int flag_first_error;
  bit flag_watching;
  logic [7:0] flag_watch_address;
  real flag_sighted_ns;

  always @(posedge clk_cfg) begin
    if (flag_watching && flag_sighted_ns < 0.0 && ring_in_valid && ring_in_data[45:42] == BLOCK_NODE
        && !ring_in_data[47] && !ring_in_data[41] && ring_in_data[39:32] == flag_watch_address) begin
      flag_sighted_ns = now_ns();
    end
  end

  task automatic read_flag(logic [7:0] address, output logic [31:0] data);
    flag_read_t entry;
    flag_watch_address = address;
    flag_sighted_ns = -1.0;
    flag_watching = 1'b1;
    entry.first_ns = now_ns();
    read_register(address, data);
    flag_watching = 1'b0;
    entry.address = address;
    entry.first_ns = flag_sighted_ns >= 0.0 ? flag_sighted_ns : entry.first_ns;
    entry.last_ns = now_ns();
    entry.value = data[4];
    flag_reads.push_back(entry);
    if ((data & reserved_bits(address)) != 0) begin
      fail($sformatf("register %02h read %08h with reserved bits set", address, data));
    end
  endtask

  // The record starts with the flag cleared and no response in flight
  task automatic start_flag_record();
    logic [31:0] data;
    wait_idle();
    read_register(ADDRESS_ERROR_RC, data);
    flag_reads.delete();
    flag_first_error = u_memory.error_times.size();
  endtask

  // Every error must be returned by a read of 0x06 that can have been
  // performed after it reached the flag, at the latest by the first one
  // performed after the latest time it can reach it. A read of 0x06 may
  // return 1 only for an error that can have reached the flag since the
  // previous read of 0x06, and so may a read of STATUS, which must return 1
  // after an error that reached the flag since that read.
  function automatic void check_flag_record(string what);
    real early;
    real late;
    int error_reads [$];
    int racing;
    int returned;
    int status_reads;
    int previous;
    returned = 0;
    status_reads = 0;
    early = error_reach_ns(1'b0);
    late = error_reach_ns(1'b1);
    foreach (flag_reads[i]) begin
      if (flag_reads[i].address == ADDRESS_ERROR_RC) begin
        error_reads.push_back(i);
        returned += int'(flag_reads[i].value);
      end else begin
        status_reads++;
      end
    end
    racing = 0;
    for (int error = flag_first_error; error < u_memory.error_times.size(); error++) begin
      real at;
      int first;
      int last;
      bit seen;
      at = u_memory.error_times[error];
      first = -1;
      last = -1;
      foreach (error_reads[k]) begin
        if (first < 0 && flag_reads[error_reads[k]].last_ns >= at + early) begin
          first = k;
        end
        if (last < 0 && flag_reads[error_reads[k]].first_ns > at + late) begin
          last = k;
        end
      end
      if (last < 0) begin
        fail($sformatf("%s: no read of 0x06 after the error response at %0.1f ns", what, at));
        continue;
      end
      seen = 1'b0;
      for (int k = first; k <= last; k++) begin
        seen |= flag_reads[error_reads[k]].value;
      end
      if (!seen) begin
        fail($sformatf("%s: the error response at %0.1f ns is lost, every read of 0x06 from %0.1f to %0.1f ns returned 0",
                       what, at, flag_reads[error_reads[first]].first_ns, flag_reads[error_reads[last]].last_ns));
      end
      racing += int'(last != first);
    end
    previous = -1;
    foreach (flag_reads[i]) begin
      real after_ns;
      real before_ns;
      bit must;
      bit may;
      after_ns = previous < 0 ? -1.0e9 : flag_reads[previous].first_ns;
      before_ns = previous < 0 ? -1.0e9 : flag_reads[previous].last_ns;
      must = 1'b0;
      may = 1'b0;
      for (int error = flag_first_error; error < u_memory.error_times.size(); error++) begin
        real at;
        at = u_memory.error_times[error];
        if (at + early <= flag_reads[i].last_ns && at + late >= after_ns) begin
          may = 1'b1;
        end
        if (at + late < flag_reads[i].first_ns && at + early > before_ns) begin
          must = 1'b1;
        end
      end
      if (flag_reads[i].value && !may) begin
        fail($sformatf("%s: %s returned axi_error 1 between %0.1f and %0.1f ns with no error since the read of 0x06 before",
                       what, flag_reads[i].address == ADDRESS_STATUS ? "STATUS" : "ERROR_RC",
                       flag_reads[i].first_ns, flag_reads[i].last_ns));
      end
      if (!flag_reads[i].value && must && flag_reads[i].address == ADDRESS_STATUS) begin
        fail($sformatf("%s: STATUS returned axi_error 0 between %0.1f and %0.1f ns after an error that no read of 0x06 took",
                       what, flag_reads[i].first_ns, flag_reads[i].last_ns));
      end
      if (flag_reads[i].address == ADDRESS_ERROR_RC) begin
        previous = i;
      end
    end
    $display("%s: %0d error responses, %0d reads of 0x06 (%0d returned the flag), %0d reads of STATUS, %0d errors raced a read",
             what, u_memory.error_times.size() - flag_first_error, error_reads.size(), returned, status_reads, racing);
  endfunction

  // Reads of 0x02 and 0x06 at random gaps in the background
  bit flag_reading;
  bit flag_reader_done;

  task automatic keep_reading_flag(int longest_gap);
    while (flag_reading) begin
      logic [31:0] data;
      read_flag(pick(0, 2) == 0 ? ADDRESS_STATUS : ADDRESS_ERROR_RC, data);
      repeat (pick(0, longest_gap)) @(posedge clk_cfg);
    end
    flag_reader_done = 1'b1;
  endtask

  // A train of error responses of both kinds among OKAY and EXOKAY ones,
  // some in consecutive bursts, under the run's back-pressure
  task automatic test_error_train(string name);
    logic [31:0] data;
    int first_burst;
    load_case(name);
    first_burst = u_memory.bursts_accepted;
    for (int burst = 0; burst < u_memory.bursts_left(); burst++) begin
      int draw;
      draw = pick(0, 99);
      u_memory.response_code[first_burst + burst] = draw < 20 ? 2'b10 : draw < 40 ? 2'b11 : draw < 50 ? 2'b01 : 2'b00;
    end
    start_flag_record();
    flag_reading = 1'b1;
    flag_reader_done = 1'b0;
    fork
      keep_reading_flag(12);
    join_none
    u_memory.clear_frame();
    u_memory.check_bytes = 1'b1;
    play_case(1'b0, 1'b0);
    check_frame();
    flag_reading = 1'b0;
    while (!flag_reader_done) begin
      @(posedge clk_cfg);
    end
    read_flag(ADDRESS_ERROR_RC, data);
    read_flag(ADDRESS_ERROR_RC, data);
    read_flag(ADDRESS_STATUS, data);
    check_flag_record({"error train on ", name});
  endtask

  // Single errors released one at a time against a read of 0x06 posted just
  // after a clk_cfg edge, each a little later than the last, so that some
  // reach the flag before the read is performed, some after it and some in
  // its cycle. The STATUS polls of the play wait meanwhile, so that no other
  // read holds up the node. Each burst of the case's first section gives one
  // step, since the play goes on to the next section only when they are all
  // answered.
  task automatic test_error_sweep(string name, real start_ns, real span_ns);
    int outcome [4];
    int steps;
    int held_delay;
    int held_stalls;
    logic [31:0] data;
    held_delay = u_memory.b_delay_max;
    held_stalls = u_memory.long_stall_percent;
    u_memory.b_delay_max = 0;
    u_memory.long_stall_percent = 0;
    load_case(name);
    steps = int'(info_value("section_bursts", 0));
    start_flag_record();
    u_memory.clear_frame();
    u_memory.check_bytes = 1'b1;
    u_memory.response_limit = u_memory.responses_taken;
    ring_reads_held = 1'b1;
    start_play(1'b0);
    outcome = '{0, 0, 0, 0};
    for (int step = 0; step < steps; step++) begin
      logic [31:0] first;
      logic [31:0] second;
      int errors_before;
      real offset;
      while (u_memory.response_queue.size() == 0) begin
        @(posedge clk_mem);
      end
      u_memory.response_code[u_memory.response_queue[0].number] = step % 2 == 0 ? 2'b10 : 2'b11;
      errors_before = u_memory.error_responses;
      offset = start_ns + real'(step) * span_ns / real'(steps);
      @(posedge clk_cfg);
      #1;
      fork
        read_flag(ADDRESS_ERROR_RC, first);
        begin
          #(offset);
          u_memory.response_limit++;
        end
      join
      wait_error_reached(errors_before);
      read_flag(ADDRESS_ERROR_RC, second);
      read_flag(ADDRESS_ERROR_RC, data);
      outcome[{first[4], second[4]}]++;
      if (verbose) begin
        $display("sweep step %0d, release %0.1f ns after the post: reads of 0x06 return %0d then %0d", step, offset,
                 first[4], second[4]);
      end
    end
    u_memory.response_limit = -1;
    ring_reads_held = 1'b0;
    wait_play();
    check_frame();
    u_memory.b_delay_max = held_delay;
    u_memory.long_stall_percent = held_stalls;
    check_flag_record({"error sweep on ", name});
    $display("error sweep: %0d errors taken by the racing read, %0d by the next, %0d by both, %0d lost", outcome[2],
             outcome[1], outcome[3], outcome[0]);
    if (outcome[2] == 0 || outcome[1] == 0) begin
      fail("the error sweep never put an error on both sides of a read of 0x06");
    end
  endtask

  task automatic test_rebind();
    count_bursts = 1'b1;
    u_memory.check_bursts = 1'b1;
    run_case("rebind", 1'b1, 1'b0);
    check_counters();
    check_wake();
  endtask

  // A second pass adds dropped packets between the case's own
  task automatic test_malformed();
    logic [31:0] drops;
    logic [31:0] lines;
    logic [31:0] data;
    count_bursts = 1'b1;
    u_memory.check_bursts = 1'b1;
    run_case("malformed", 1'b0, 1'b0);
    check_counters();
    check_wake();

    count_bursts = 1'b0;
    u_memory.check_bursts = 1'b0;
    inject_percent = 30;
    injected = 0;
    replay();
    inject_percent = 0;
    drops = 32'(info_value("status_drops"));
    drops = {drops[31:16] * 16'd2, drops[15:0] * 16'd2 + 16'(injected)};
    read_register(ADDRESS_DROPS, data);
    if (data != drops) begin
      fail($sformatf("STATUS_DROPS reads %08h after %0d more dropped packets, expected %08h", data, injected, drops));
    end
    lines = 32'(info_value("lines0"));
    lines[31:16] = lines[31:16] * 16'd2;
    read_register(8'h16, data);
    if (data != lines) begin
      fail($sformatf("LINES of decoder 0 reads %08h after the second pass, expected %08h", data, lines));
    end
    test_read_clear(drops);
  endtask

  // Read-to-clear of the status counts

  int drops_taken;
  int tags_taken;
  bit taking;
  bit taker_done;

  task automatic take_counts();
    logic [31:0] data;
    read_register(ADDRESS_DROPS_RC, data);
    drops_taken += int'(data[15:0]);
    tags_taken += int'(data[31:16]);
  endtask

  task automatic keep_taking(int longest_gap);
    while (taking) begin
      take_counts();
      repeat (pick(0, longest_gap)) @(posedge clk_cfg);
    end
    taker_done = 1'b1;
  endtask

  task automatic start_taking(int longest_gap);
    taking = 1'b1;
    taker_done = 1'b0;
    fork
      keep_taking(longest_gap);
    join_none
  endtask

  task automatic stop_taking();
    taking = 1'b0;
    while (!taker_done) begin
      @(posedge clk_cfg);
    end
    take_counts();
  endtask

  task automatic expect_counts(logic [7:0] address, logic [31:0] expected, string when);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s reads %08h %s, expected %08h", address == ADDRESS_DROPS ? "STATUS_DROPS" : "STATUS_DROPS_RC",
                     data, when, expected));
    end
  endtask

  function automatic void check_taken(int drops_made, int tags_made, string what);
    $display("%s: %0d drops and %0d tag errors made, %0d and %0d taken by reads of 0x05", what, drops_made,
             tags_made, drops_taken, tags_taken);
    if (drops_taken != drops_made || tags_taken != tags_made) begin
      fail($sformatf("%s: reads of 0x05 took %0d drops and %0d tag errors, expected %0d and %0d", what,
                     drops_taken, tags_taken, drops_made, tags_made));
    end
  endfunction

  // One-beat chunks of a source that no decoder is bound to. The parser
  // drops each in two clk_core cycles, the fastest that a legal chunk goes.
  function automatic void push_short_drops(int count);
    logic [31:0] bind0;
    logic [31:0] bind1;
    bind0 = register_value.exists(8'h10) ? register_value[8'h10] : 32'h0;
    bind1 = register_value.exists(8'h20) ? register_value[8'h20] : 32'h0;
    for (int chunk = 0; chunk < count; chunk++) begin
      logic [3:0] id;
      logic [127:0] data;
      id = 4'(next_random());
      while ((bind0[0] && bind0[4:1] == id) || (bind1[0] && bind1[4:1] == id)) begin
        id = id + 4'd1;
      end
      data = '0;
      data[31:27] = 5'(next_random());
      void'(u_stream.push(id, 1'b0, 1'b1, 16'h000F, data));
    end
  endfunction

  // counts is what STATUS_DROPS holds when the test starts
  task automatic test_read_clear(logic [31:0] counts);
    int ops [$];
    logic [31:0] data;
    int case_drops;
    int case_tags;

    // No write clears, and no read of another address, those one bit away
    // from 0x05 among them
    write_register(ADDRESS_DROPS, 32'hFFFF_FFFF);
    write_register(ADDRESS_DROPS_RC, 32'hFFFF_FFFF);
    expect_counts(ADDRESS_DROPS, counts, "after writes of all ones to 0x03 and 0x05");
    for (int address = 0; address < 8'h40; address++) begin
      if (address != ADDRESS_DROPS_RC) begin
        read_and_check(8'(address));
      end
    end
    read_and_check(8'h45);
    read_and_check(8'h85);
    expect_counts(ADDRESS_DROPS, counts, "after reads of the other addresses");

    // One read returns both counts and zeroes them
    expect_counts(ADDRESS_DROPS_RC, counts, "at the first read-to-clear");
    expect_counts(ADDRESS_DROPS, 32'h0, "after a read of 0x05");
    expect_counts(ADDRESS_DROPS_RC, 32'h0, "at a second read-to-clear");

    // Reads at random moments while the case plays three times more, with
    // dropped chunks between its own
    case_drops = int'(info_value("drops"));
    case_tags = int'(info_value("tag_errors"));
    drops_taken = 0;
    tags_taken = 0;
    injected = 0;
    for (int pass = 0; pass < 3; pass++) begin
      inject_percent = pick(10, 50);
      start_taking(24);
      replay();
      stop_taking();
    end
    inject_percent = 0;
    check_taken(3 * case_drops + injected, 3 * case_tags, "replays");

    // Reads of 0x05 queued on the ring across trains of one-beat dropped
    // chunks. The node performs one read at a time, so they reach the core
    // at the pace of its round trip while a drop comes every second clk_core
    // cycle, and each train starts an eighth of a core period later against
    // clk_cfg.
    drops_taken = 0;
    tags_taken = 0;
    for (int step = 0; step < 8; step++) begin
      @(posedge clk_cfg);
      #(real'(step) * period_ns / 8.0);
      push_short_drops(64);
      repeat (2) @(posedge clk_cfg);
      ops.delete();
      for (int i = 0; i < 16; i++) begin
        int op;
        u_ring.post(BLOCK_NODE, 1'b0, ADDRESS_DROPS_RC, 32'h0, op);
        ops.push_back(op);
      end
      foreach (ops[i]) begin
        u_ring.wait_op(ops[i], data);
        drops_taken += int'(data[15:0]);
        tags_taken += int'(data[31:16]);
      end
      wait_idle();
      take_counts();
    end
    check_taken(8 * 64, 0, "sweep");

    // The same across a picture of short chunks, each with a wrong line tag
    drops_taken = 0;
    tags_taken = 0;
    start_taking(1);
    run_case("tags", 1'b0, 1'b0);
    stop_taking();
    check_taken(int'(info_value("drops")), int'(info_value("tag_errors")), "line-tag train");

    // A saturated drop count, cleared, with the ring quiet meanwhile. The
    // line-tag count is saturated only in the unit testbench, because each
    // tag error costs a decoded chunk.
    push_short_drops(65535 + 40);
    wait_idle();
    expect_counts(ADDRESS_DROPS, 32'h0000_FFFF, "after 65,575 dropped chunks");
    expect_counts(ADDRESS_DROPS_RC, 32'h0000_FFFF, "after 65,575 dropped chunks");
    expect_counts(ADDRESS_DROPS, 32'h0, "after the clear of a saturated count");
    push_short_drops(3);
    wait_idle();
    expect_counts(ADDRESS_DROPS_RC, 32'h0000_0003, "after three drops that follow the clear");
  endtask

  // Line stores and colour histories, then the cases again with the
  // decoders swapped, under stream gaps and long stalls, and last narrow
  // lines under write stalls
  task automatic test_lines();
    count_bursts = 1'b1;
    u_memory.check_bursts = 1'b1;
    run_case("lines", 1'b0, 1'b0);
    check_counters();
    run_case("history", 1'b0, 1'b0);
    u_stream.gap_percent = 20;
    run_case("widths", 1'b0, 1'b0);
    swap_decoders = 1'b1;
    u_stream.gap_percent = 50;
    run_case("widths", 1'b0, 1'b0);
    run_case("history", 1'b0, 1'b0);
    u_stream.gap_percent = 0;
    u_memory.long_stall_percent = 2;
    run_case("lines", 1'b0, 1'b0);
    swap_decoders = 1'b0;

    // The last group of a narrow line often parses a cycle late, when its
    // funnel waits for the segment's last word. A refused output then holds
    // it in the second stage while the next line starts, and the next line
    // must not read its line-store word before it is written.
    u_memory.w_stall_percent = 90;
    u_memory.long_stall_percent = 8;
    u_memory.b_delay_max = 40;
    run_case("narrow", 1'b0, 1'b0);
    u_memory.w_stall_percent = 0;
    u_memory.long_stall_percent = 0;
    u_memory.b_delay_max = 0;
  endtask

  initial begin
    $assertoff;
    judging = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.698;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0100_0193);
    void'(next_random());
    local_errors = 0;
    finished = 1'b0;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    node_before_present = 1'b0;
    node_after_present = 1'b0;
    node_last_present = 1'b0;
    chatter_on = 1'b0;
    chatter_mode = 0;
    play_done = 1'b1;
    second_picture_beat = -1;
    verbose = $test$plusargs("verbose");
    last_status = '0;
    count_bursts = 1'b0;
    swap_decoders = 1'b0;
    inject_percent = 0;
    injected = 0;
    ring_reads_held = 1'b0;
    flag_watching = 1'b0;
    flag_reading = 1'b0;
    flag_reader_done = 1'b1;
    flag_first_error = 0;
    cfg_edges_since_release = 1000;
    edge_record = 1'b0;
    power_up_window = 1'b1;
    ring_sampled_valid = 1'b0;
    ring_sampled = '0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      seen_after_release[edge_number] = '0;
    end
    u_stream.random_state = next_random() | 1;
    u_memory.random_state = next_random() | 1;
    start_clocks();
    fork
      watch_first_resets();
    join_none
    case (test_name)
      "ring": ring_shape(1'b1, 1'b1, 1'b1);
      "reset_cfg": ring_shape(1'b1, 1'b1, 1'b0);
      default: ring_shape(1'b0, 1'b0, 1'b0);
    endcase
    start_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_mem": test_reset_mem();
      "reset_cfg": test_reset_cfg();
      "reset_all": test_reset_all();
      "axi_backpressure": test_axi_backpressure();
      "rebind": test_rebind();
      "malformed": test_malformed();
      "lines": test_lines();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!u_axi_checker.quiet()) begin
      fail("a burst is still open at the end of the run");
    end
    finish_run();
  end

endmodule
