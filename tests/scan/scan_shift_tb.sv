// Scan shift through the stitched netlist: a random pattern on each chain must come out after exactly its length
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;

  logic       clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_bits;
  int shift_cycles;
  bit pattern [CHAINS][];
  int early [CHAINS];
  int unknown [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int compared [CHAINS];

  // Every clock at the shift period, in phase, resets inactive
  dscd dut (
    .clk_core       (clock),
    .clk_rx         (clock),
    .clk_mem        (clock),
    .clk_cfg        (clock),
    .rst_core_n     (1'b1),
    .rst_rx_n       (1'b1),
    .rst_mem_n      (1'b1),
    .rst_cfg_n      (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .s_axis_tid     (4'd0),
    .s_axis_tuser   (1'b0),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_bresp    (2'b00),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    int unsigned seed;
    int longest;
    int passed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      name = $sformatf("invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(name, value) && value != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Each chain takes as many pattern bits as the longest chain holds, so
    // that every flop passes ones and zeros
    pattern_bits = longest;
    shift_cycles = longest + pattern_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_bits];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
      early[chain] = 0;
      unknown[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      compared[chain] = 0;
    end

    // Bit j goes in before rising edge j + 1 and must leave after edge j + length
    clock = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS / 2.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int arriving;
        arriving = cycle + 1 - length[chain];
        if (arriving < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (arriving < pattern_bits) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][arriving] ^ invert[chain])) begin
            wrong[chain]++;
          end
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== (pattern[chain][arriving] ^ invert[chain])) begin
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = arriving;
            end
          end
        end
      end
    end

    // A known value before the pattern arrives means a shorter path
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = early[chain] == 0 && unknown[chain] == 0 && wrong[chain] == 0 && compared[chain] == pattern_bits;
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown, %0d known before arrival, first bad bit %0d: %s",
               chain, length[chain], compared[chain], wrong[chain], unknown[chain], early[chain], first_wrong[chain],
               good ? "pass" : "FAIL");
      if (good) begin
        passed++;
      end
    end
    $display("FIGURE scan_chains_passed %0d", passed);
    $display("FIGURE scan_shift_cycles %0d", shift_cycles);
    if (passed == CHAINS) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", CHAINS - passed, CHAINS);
    end
    $finish;
  end

endmodule
