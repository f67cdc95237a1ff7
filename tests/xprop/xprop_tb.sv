// Four-state run of the block from power-on: no control output may be unknown after reset
`timescale 1ns/1ps
module xprop_tb;

  localparam real RX_NS = 20.0;
  localparam real MEM_NS = 16.0;
  localparam real CFG_NS = 40.0;

  // Minimum reset lengths of the specification. The core's is 16 clk_core
  // periods, which follow the speed grade.
  localparam int CORE_RESET_CYCLES = 16;
  localparam real RX_RESET_NS = 8 * RX_NS;
  localparam real MEM_RESET_NS = 8 * MEM_NS;
  localparam real CFG_RESET_NS = 8 * CFG_NS;
  localparam real RESET_FALL_NS = 1.0;

  localparam int CHECK_CYCLES = 400;
  localparam logic [3:0] BLOCK_NODE = 4'd10;
  localparam logic [3:0] OTHER_NODE = 4'd3;

  // clk_core's period at the speed grade, given as +core_ns=PERIOD
  real core_ns;

  logic clk_core;
  logic clk_rx;
  logic clk_mem;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_rx_n;
  logic rst_mem_n;
  logic rst_cfg_n;

  logic         s_axis_tready;
  logic         m_axi_awvalid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_out;

  bit checking;
  int errors;
  int checks;
  int done_seen;

  dscd dut (
    .clk_core       (clk_core),
    .clk_rx         (clk_rx),
    .clk_mem        (clk_mem),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_rx_n       (rst_rx_n),
    .rst_mem_n      (rst_mem_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tid     (4'd0),
    .s_axis_tuser   (1'b0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'b00),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks at their own periods, first edges apart so that no reset pin moves on an edge
  initial begin
    if (!$value$plusargs("core_ns=%f", core_ns)) begin
      $fatal(1, "no clk_core period: give +core_ns=PERIOD");
    end
    $display("clk_core period %.3f", core_ns);
    clk_core = 1'b0;
    #3.1;
    forever begin
      clk_core = 1'b1;
      #(core_ns / 2.0);
      clk_core = 1'b0;
      #(core_ns / 2.0);
    end
  end

  initial begin
    clk_rx = 1'b0;
    #7.3;
    forever begin
      clk_rx = 1'b1;
      #(RX_NS / 2.0);
      clk_rx = 1'b0;
      #(RX_NS / 2.0);
    end
  end

  initial begin
    clk_mem = 1'b0;
    #5.9;
    forever begin
      clk_mem = 1'b1;
      #(MEM_NS / 2.0);
      clk_mem = 1'b0;
      #(MEM_NS / 2.0);
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #11.7;
    forever begin
      clk_cfg = 1'b1;
      #(CFG_NS / 2.0);
      clk_cfg = 1'b0;
      #(CFG_NS / 2.0);
    end
  end

  // Every pin low together, each released after its own minimum length
  initial begin
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    #RESET_FALL_NS;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  // The period is read at time 0, so the length is taken after the fall
  initial begin
    #RESET_FALL_NS;
    #(CORE_RESET_CYCLES * core_ns);
    rst_core_n = 1'b1;
  end

  initial begin
    #(RESET_FALL_NS + RX_RESET_NS);
    rst_rx_n = 1'b1;
  end

  initial begin
    #(RESET_FALL_NS + MEM_RESET_NS);
    rst_mem_n = 1'b1;
  end

  initial begin
    #(RESET_FALL_NS + CFG_RESET_NS);
    rst_cfg_n = 1'b1;
  end

  function automatic void fail(string name);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s is unknown", $realtime, name);
    end
  endfunction

  // Checks, sampled at falling edges once every pin has risen
  always @(negedge clk_rx) begin
    if (checking) begin
      checks++;
      if ($isunknown(s_axis_tready)) fail("s_axis_tready");
    end
  end

  always @(negedge clk_mem) begin
    if (checking) begin
      checks++;
      if ($isunknown(m_axi_awvalid)) fail("m_axi_awvalid");
      if ($isunknown(m_axi_wvalid)) fail("m_axi_wvalid");
      if ($isunknown(m_axi_wlast)) fail("m_axi_wlast");
      if ($isunknown(m_axi_bready)) fail("m_axi_bready");
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid");
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data[47])) fail("the ring packet's done bit");
        if (ring_out_data[47] === 1'b1) done_seen++;
      end
    end
  end

  // Ring traffic: reads of ID, writes of decoder 0's BIND and packets for
  // another node, so that the done bit is judged on taken and passed packets
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait (rst_cfg_n === 1'b1 && rst_core_n === 1'b1);
    for (int cycle = 0; ; cycle++) begin
      @(negedge clk_cfg);
      ring_in_valid = cycle % 4 != 3;
      case (cycle % 4)
        0: ring_in_data = {1'b0, 1'b0, BLOCK_NODE, 1'b0, 1'b0, 8'h00, 32'h0};
        1: ring_in_data = {1'b0, 1'b0, BLOCK_NODE, 1'b1, 1'b0, 8'h10, 32'h0};
        default: ring_in_data = {1'b0, 1'b0, OTHER_NODE, 1'b1, 1'b0, 8'h05, 32'h1234_5678};
      endcase
    end
  end

  initial begin
    errors = 0;
    checks = 0;
    done_seen = 0;
    checking = 1'b0;

    // The design's assertions are judged from the release on, because before
    // the reset has reached a flop its disable condition can itself be unknown
    $assertoff(0, dut);
    #(RESET_FALL_NS + CFG_RESET_NS + 1.0);
    $asserton(0, dut);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_cfg);
    $display("FIGURE xprop_checks %0d", checks);
    $display("FIGURE xprop_unknown %0d", errors);
    $display("FIGURE xprop_done_set %0d", done_seen);
    if (done_seen == 0) begin
      $error("no ring packet came back with the done bit set");
    end else if (errors != 0) begin
      $error("%0d unknown control outputs after reset", errors);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
